#!/usr/bin/env bash
# =============================================================================
# reset_cases.sh   Reset and clock-gate cases in poppy or Verilator
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--rtl-dir DIR] [--work DIR] [--case NAME] [--seed N] [poppy|verilator]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

rtl_dir=rtl
work=build/reset_cases
case_name=all
seed=1
simulator=poppy
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --case)    case_name=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    poppy|verilator) simulator=$1; shift ;;
    *) usage ;;
  esac
done

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v "$simulator" > /dev/null || fail "$simulator not found"

# sources of the design file, then the kit's models and the bench
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
design=${DESIGN_FILE:-design.json}
mapfile -t sources < <(python3 scripts/design_sources.py "$design" --rtl --rtl-dir "$rtl_dir" --cells --macros) \
  || fail "no sources from $design"
sources+=(tb/reset_cases_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

mkdir -p "$work"
log=$work/$simulator.log
period_ns=$(python3 -c 'import json, sys
print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' "$design") || fail "no clk period in design.json"

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

start=$(date +%s)
case $simulator in
  poppy)
    printf '%s\n' "${sources[@]}" > "$work/sources.f"
    timeout 900 poppy sim -f "$work/sources.f" --top reset_cases_tb --seed "$seed" -nospecify \
      --threads 4 --build-threads 4 +period_ns="$period_ns" +case="$case_name" > "$log" 2>&1
    code=$?
    ;;
  verilator)
    # The kit's files are read as libraries, so only the cells in use are built.
    library_options=()
    design_sources=()
    for file in "${sources[@]}"; do
      case $file in
        "$kit"/*) library_options+=(-v "$file") ;;
        *)        design_sources+=("$file") ;;
      esac
    done
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module reset_cases_tb --Mdir "$work/obj" -o reset_cases_tb \
        "${library_options[@]}" "${design_sources[@]}" > "$work/build.log" 2>&1; then
      grep -m 5 '%Error' "$work/build.log"
      fail "Verilator build failed, see $work/build.log"
    fi
    timeout 600 "$work/obj/reset_cases_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      +period_ns="$period_ns" +case="$case_name" > "$log" 2>&1
    code=$?
    ;;
esac
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

grep -E '^(CASE|MISMATCH|summary:|watchdog:)' "$log"
if [ $code -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
  echo "PASS ($simulator, $seconds s)"
  exit 0
fi
grep -m 5 -E '%Error|%Fatal|[Ee]rror:' "$log"
echo "FAIL ($simulator, exit $code, $seconds s, see $log)"
exit 1
