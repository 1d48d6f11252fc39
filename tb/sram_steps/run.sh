#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

BUILD=${SRAM_STEPS_BUILD:-build/sram_steps}
THREADS=${THREADS:-4}
mkdir -p "$BUILD"

# RTL FILES
# BENCH_RTL replaces the list from design.json, as in tb/run_bench.sh.
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=($BENCH_RTL)
elif [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/dpc_pkg.sv $(ls rtl/*.sv | grep -v dpc_pkg.sv))
fi

# SRAM MODELS
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "$THREADS" \
  --top-module talus_dpc_tb --Mdir "$BUILD/obj" -o talus_dpc_tb \
  "${models[@]}" "${rtl[@]}" tb/talus_dpc_tb.sv tb/sram_steps/bind.sv > "$BUILD/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$BUILD/build.log"
  echo "bench build failed, see $BUILD/build.log"
  exit 1
fi

# RUNS
# Every run of tb/runs.txt whose test list holds sram_steps.
failed=0
selected=0
while read -r name plusargs; do
  case "$name" in ''|\#*) continue ;; esac
  [[ " $plusargs " =~ [[:space:]]\+test=([^[:space:]]*,)?sram_steps(,|[[:space:]]) ]] || continue
  selected=$((selected + 1))
  log="$BUILD/$name.log"
  timeout 300 "$BUILD/obj/talus_dpc_tb" $plusargs +period_ns=7.5 > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^[[:space:]]*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log" \
     && grep -q "control-step checker bound to 18 SRAM macros" "$log"; then
    echo "$name pass ($log)"
  else
    echo "$name FAIL ($log)"
    grep -e "BENCH FAIL" -e "%Error" "$log"
    grep -q "control-step checker bound to 18 SRAM macros" "$log" || echo "no line of the checker bound to 18 SRAM macros"
    [ $status -ne 0 ] && echo "exit status $status"
    failed=$((failed + 1))
  fi
done < tb/runs.txt
if [ $selected -eq 0 ]; then
  echo "no run of tb/runs.txt carries sram_steps"
  exit 1
fi
[ $failed -eq 0 ]
