#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

BUILD=build/unit
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

FILES=(
  rtl/dpc_pkg.sv rtl/dpc_sync.sv rtl/dpc_reset_sync.sv rtl/dpc_sram_1p.sv
  rtl/dpc_top_*.sv rtl/talus_dpc.sv
  tb/unit/dpc_beam_stub.sv tb/unit/regport_tb.sv
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# VERILATOR
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module regport_tb --Mdir "$BUILD/regport" "${FILES[@]}" > "$BUILD/regport_build.log" 2>&1 \
  || { tail -30 "$BUILD/regport_build.log"; exit 1; }
"$BUILD/regport/Vregport_tb" | tee "$BUILD/regport.log"
grep -q "^PASS regport_tb" "$BUILD/regport.log"

# RANDOM START
# Every register and variable starts from a random value before the resets.
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-assign unique --x-initial unique \
  --top-module regport_tb --Mdir "$BUILD/regport_random" "${FILES[@]}" > "$BUILD/regport_random_build.log" 2>&1 \
  || { tail -30 "$BUILD/regport_random_build.log"; exit 1; }
for seed in 1 2 3 4 5 6 7 8; do
  "$BUILD/regport_random/Vregport_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$BUILD/regport_random.log"
  grep -q "^PASS regport_tb" "$BUILD/regport_random.log" || { cat "$BUILD/regport_random.log"; exit 1; }
done
echo "PASS regport_tb from 8 random starts"

# ICARUS
# Four-state run: the SRAM models start X, so an X reaching a control
# output or the egress shows here and not under Verilator.
iverilog -g2012 -DFUNCTIONAL -s regport_tb -o "$BUILD/regport.vvp" "${FILES[@]}"
vvp -n "$BUILD/regport.vvp" | tee "$BUILD/regport_4state.log"
grep -q "^PASS regport_tb" "$BUILD/regport_4state.log"
