#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

BUILD=build/four_state
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

# --inject-x drives one ingress sample with X; the run must then fail.
plusargs=()
if [ "${1:-}" = "--inject-x" ]; then
  plusargs+=(+inject_x)
fi

# RTL FILES
# BENCH_RTL replaces the list from design.json.
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=($BENCH_RTL)
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/dpc_pkg.sv $(ls rtl/*.sv | grep -v dpc_pkg.sv))
fi

# BUILD
iverilog -g2012 -DFUNCTIONAL -o "$BUILD/talus_dpc_x_tb.vvp" -s talus_dpc_x_tb \
  -y "$SRAM" -Y .v \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "${rtl[@]}" tb/four_state/talus_dpc_x_tb.sv > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$BUILD/build.log"
  echo "FOUR STATE FAIL: build"
  exit 1
fi

# RUN
log="$BUILD/run${plusargs:+_inject_x}.log"
timeout 900 vvp -n "$BUILD/talus_dpc_x_tb.vvp" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -m 10 "^X at" "$log"
tail -2 "$log"
if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$log" || grep -q -e "^X at" -e "FOUR STATE FAIL" "$log"; then
  echo "four-state run failed, see $log"
  exit 1
fi
echo "four-state run passed"
