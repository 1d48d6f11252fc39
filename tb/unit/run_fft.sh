#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build="$root/build/unit/fft"
python=${PYTHON:-python3}
simulator=both
widths=()

while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulator=$2; shift 2 ;;
    -*) echo "usage: $0 [--simulator verilator|icarus|both] [WIDTH ...]"; exit 1 ;;
    *) widths+=("$1"); shift ;;
  esac
done
[ ${#widths[@]} -gt 0 ] || widths=(14 16)
case "$simulator" in
  verilator|icarus|both) ;;
  *) echo "FAIL: unknown simulator $simulator"; exit 1 ;;
esac

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for model in "${models[@]}"; do
  [ -f "$model" ] || { echo "FAIL: missing SRAM model $model"; exit 1; }
done

rtl=("$root/rtl/dpc_sram_2p.sv")
for source in "$root"/rtl/dpc_fft_*.sv; do
  rtl+=("$source")
done
rtl+=("$root/rtl/dpc_fft.sv")

status=0
for width in "${widths[@]}"; do
  work="$build/w$width"
  rm -rf "$work"
  mkdir -p "$work"

  # The package is copied with the width under test.
  sed -E "s/(parameter int DATAPATH_WIDTH = )[0-9]+;/\1$width;/" "$root/rtl/dpc_pkg.sv" > "$work/dpc_pkg.sv"
  grep -q "parameter int DATAPATH_WIDTH = $width;" "$work/dpc_pkg.sv" || { echo "FAIL: cannot set DATAPATH_WIDTH"; exit 1; }
  sources=("$work/dpc_pkg.sv" "${rtl[@]}" "${models[@]}" "$root/tb/unit/dpc_fft_tb.sv")

  "$python" "$root/tests/cases/fft/make_vectors.py" --width "$width" --out "$work/vectors"

  if [ "$simulator" = verilator ] || [ "$simulator" = both ]; then
    verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
      --top-module dpc_fft_tb -Mdir "$work/verilator" -o dpc_fft_tb "${sources[@]}" > "$work/verilator_build.log" 2>&1 \
      || { echo "FAIL: Verilator build at width $width, see $work/verilator_build.log"; status=1; }
    if [ -x "$work/verilator/dpc_fft_tb" ]; then
      "$work/verilator/dpc_fft_tb" +vectors="$work/vectors" > "$work/verilator.log" 2>&1 || true
      grep "dpc_fft_tb:" "$work/verilator.log" || true
      grep -q "^PASS" "$work/verilator.log" && echo "PASS verilator width $width" \
        || { echo "FAIL: verilator width $width, see $work/verilator.log"; status=1; }
    fi
  fi

  if [ "$simulator" = icarus ] || [ "$simulator" = both ]; then
    iverilog -g2012 -DFUNCTIONAL -s dpc_fft_tb -o "$work/dpc_fft_tb.vvp" "${sources[@]}" > "$work/icarus_build.log" 2>&1 \
      || { echo "FAIL: Icarus build at width $width, see $work/icarus_build.log"; status=1; }
    if [ -f "$work/dpc_fft_tb.vvp" ]; then
      vvp -n "$work/dpc_fft_tb.vvp" +vectors="$work/vectors" > "$work/icarus.log" 2>&1 || true
      grep "dpc_fft_tb:" "$work/icarus.log" || true
      grep -q "^PASS" "$work/icarus.log" && echo "PASS icarus width $width" \
        || { echo "FAIL: icarus width $width, see $work/icarus.log"; status=1; }
    fi
  fi
done
exit $status
