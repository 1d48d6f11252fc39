#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

BUILD=build/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

FILES=(
  rtl/dpc_pkg.sv $(ls rtl/*.sv | grep -v -e rtl/dpc_pkg.sv -e rtl/talus_dpc.sv) rtl/talus_dpc.sv
  tb/unit/smoke_tb.sv
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module smoke_tb --Mdir "$BUILD/smoke" "${FILES[@]}" > "$BUILD/smoke_build.log" 2>&1 \
  || { tail -30 "$BUILD/smoke_build.log"; exit 1; }

# PATTERNS
# The 3-in-8 strobe, the 16-cycle pattern and bursts at two phases
PATTERNS=(
  $(python3 -c "print('%064x' % sum(1 << i for i in range(256) if i % 8 in (0, 3, 5)))")
  $(python3 -c "print('%064x' % sum(1 << i for i in range(256) if i % 16 in (0, 2, 4, 6, 9, 13)))")
  $(python3 -c "print('%064x' % sum(1 << ((30 + i) % 256) for i in range(96)))")
  $(python3 -c "print('%064x' % sum(1 << ((200 + i) % 256) for i in range(96)))")
)

failed=0
for case in unity short_dwells saturation saturation_clear; do
  for pattern in "${PATTERNS[@]}"; do
    log="$BUILD/smoke_${case}_${pattern:0:8}.log"
    "$BUILD/smoke/Vsmoke_tb" +case=$case +pattern=$pattern > "$log" 2>&1 || true
    if grep -q "^PASS smoke_tb" "$log"; then
      echo "pass  $case  $(grep 'checked against' "$log")"
    else
      echo "FAIL  $case  pattern $pattern  ($log)"
      failed=$((failed + 1))
    fi
  done
done
[ $failed -eq 0 ]

# FOUR-STATE RUN
# With --four-state the unity case also runs in Icarus from X-filled SRAMs,
# which takes several minutes.
if [ "${1:-}" = "--four-state" ]; then
  iverilog -g2012 -DFUNCTIONAL -s smoke_tb -o "$BUILD/smoke.vvp" "${FILES[@]}"
  vvp -n "$BUILD/smoke.vvp" +case=unity | tee "$BUILD/smoke_4state.log"
  grep -q "^PASS smoke_tb" "$BUILD/smoke_4state.log"
fi
