#!/usr/bin/env bash
# ==============================================================================
# cordic_compare.sh : CORDIC against release 1.3.1's, every input
# ==============================================================================

# The reference is rtl/cordic.sv of release 1.3.1 (8 stages), taken from git
# and renamed; the design under test is the working tree's, 13 stages.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

reference_commit=20d1b7e
work=${1:-build/cordic_compare}
design=${2:-rtl/cordic.sv}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"
if ! git show "$reference_commit:rtl/cordic.sv" > "$work/cordic_reference.sv"; then
  echo "FAIL cordic-compare: no reference at commit $reference_commit"
  exit 1
fi
sed -i 's/^module cordic (/module cordic_reference (/' "$work/cordic_reference.sv"
grep -q '^module cordic_reference (' "$work/cordic_reference.sv" || {
  echo "FAIL cordic-compare: reference module not renamed"; exit 1; }

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cordic_compare_tb --Mdir "$work/obj" -o cordic_compare_tb \
    rtl/variant_two_port.sv rtl/ventoux_pkg.sv rtl/clock_gate.sv "$design" "$work/cordic_reference.sv" \
    tb/cordic_compare_tb.sv "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" > "$work/build.log" 2>&1; then
  grep -m 5 '%Error' "$work/build.log"
  echo "FAIL cordic-compare: build failed, see $work/build.log"
  exit 1
fi

status=0
for run in exhaustive random; do
  plusargs=()
  [ "$run" = exhaustive ] && plusargs=(+exhaustive)
  timeout 600 "$work/obj/cordic_compare_tb" "${plusargs[@]}" > "$work/$run.log" 2>&1
  if grep -q '^CORDIC COMPARE PASS' "$work/$run.log"; then
    echo "PASS cordic-compare $run: $(grep '^compared' "$work/$run.log")"
  else
    echo "FAIL cordic-compare $run: $(grep '^compared' "$work/$run.log" || echo 'no summary'), see $work/$run.log"
    status=1
  fi
done
exit $status
