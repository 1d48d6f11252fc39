#!/usr/bin/env bash
# Lints dpc_beam and runs its unit testbench at each given width (default
# 14) with Verilator and Icarus.
# Usage: tb/unit/run_beam.sh [--simulator verilator|icarus|both|none] [WIDTH ...]
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build="$root/build/unit/beam"
python=${PYTHON:-python3}
simulator=both
widths=()

while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=$2; shift 2 ;;
    *) widths+=("$1"); shift ;;
  esac
done
[ ${#widths[@]} -gt 0 ] || widths=(14)

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "FAIL: missing SRAM model $model"; exit 1; }
done

rtl=("$root/rtl/dpc_sram_2p.sv")
for source in "$root"/rtl/dpc_fft_*.sv; do
  rtl+=("$source")
done
own=(dpc_fft dpc_block_control dpc_config_rx dpc_framer dpc_ramp dpc_reorder dpc_reorder_ram dpc_beam)
for name in "${own[@]}"; do
  [ -f "$root/rtl/$name.sv" ] || { echo "FAIL: missing rtl/$name.sv"; exit 1; }
  rtl+=("$root/rtl/$name.sv")
done

status=0
for width in "${widths[@]}"; do
  work="$build/w$width"
  rm -rf "$work"
  mkdir -p "$work"

  # The package is copied with the width under test.
  sed -E "s/(parameter int DATAPATH_WIDTH = )[0-9]+;/\1$width;/" "$root/rtl/dpc_pkg.sv" > "$work/dpc_pkg.sv"
  grep -q "parameter int DATAPATH_WIDTH = $width;" "$work/dpc_pkg.sv" || { echo "FAIL: cannot set DATAPATH_WIDTH"; exit 1; }

  # LINT
  # Warnings from the kit's SRAM models and other units are left to them.
  verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module dpc_beam "$root/tb/unit/dpc_beam.vlt" \
    "$work/dpc_pkg.sv" "${rtl[@]}" "${models[@]}" > "$work/lint.log" 2>&1 \
    || { echo "FAIL: lint at width $width, see $work/lint.log"; status=1; }
  own_warnings=0
  for name in "${own[@]:1}"; do
    count=$(grep -c "^%Warning.*rtl/$name\.sv:" "$work/lint.log" || true)
    own_warnings=$((own_warnings + count))
  done
  if [ "$own_warnings" -eq 0 ] && ! grep -q "^%Error" "$work/lint.log"; then
    echo "PASS lint width $width"
  else
    echo "FAIL: lint width $width, $own_warnings warnings, see $work/lint.log"
    status=1
  fi

  # SIMULATION
  sources=("$work/dpc_pkg.sv" "${rtl[@]}" "${models[@]}" "$root/tb/unit/dpc_beam_tb.sv")
  "$python" "$root/tests/cases/beam/make_vectors.py" --width "$width" --out "$work/vectors"

  if [ "$simulator" = verilator ] || [ "$simulator" = both ]; then
    verilator --binary --timing --assert -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      --top-module dpc_beam_tb -Mdir "$work/verilator" -o dpc_beam_tb "${sources[@]}" > "$work/verilator_build.log" 2>&1 \
      || { echo "FAIL: Verilator build at width $width, see $work/verilator_build.log"; status=1; }
    if [ -x "$work/verilator/dpc_beam_tb" ]; then
      "$work/verilator/dpc_beam_tb" +cases="$work/vectors" > "$work/verilator.log" 2>&1 || true
      grep "^run \|ERROR\|%Error" "$work/verilator.log" | head -40 || true
      if grep -q "^PASS" "$work/verilator.log" && ! grep -q "ERROR\|%Error" "$work/verilator.log"; then
        echo "PASS verilator width $width"
      else
        echo "FAIL: verilator width $width, see $work/verilator.log"
        status=1
      fi
    fi
  fi

  if [ "$simulator" = icarus ] || [ "$simulator" = both ]; then
    iverilog -g2012 -DFUNCTIONAL -s dpc_beam_tb -o "$work/dpc_beam_tb.vvp" "${sources[@]}" > "$work/icarus_build.log" 2>&1 \
      || { echo "FAIL: Icarus build at width $width, see $work/icarus_build.log"; status=1; }
    if [ -f "$work/dpc_beam_tb.vvp" ]; then
      vvp -n "$work/dpc_beam_tb.vvp" +cases="$work/vectors" > "$work/icarus.log" 2>&1 || true
      # Icarus reports a failed assertion as an ERROR line and goes on.
      grep "^run \|ERROR" "$work/icarus.log" | head -40 || true
      if grep -q "^PASS" "$work/icarus.log" && ! grep -q "ERROR" "$work/icarus.log"; then
        echo "PASS icarus width $width"
      else
        echo "FAIL: icarus width $width, see $work/icarus.log"
        status=1
      fi
    fi
  fi
done
exit $status
