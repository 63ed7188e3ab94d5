#!/usr/bin/env bash
# =============================================================================
# run_bench.sh   Build the testbench once and run its cases
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi

# sources, package first
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(rtl/ventoux_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ventoux_pkg.sv ] || sources+=("$file")
done
sources+=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  tb/ventoux_mac_tb.sv
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

# build
build=build/bench
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module ventoux_mac_tb --Mdir "$build/obj" -o ventoux_mac_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# -Wno-fatal turns the RTL's elaboration errors into warnings, so they stop the run here.
if grep -E '%Warning-USER(ERROR|FATAL)' "$build/build.log"; then
  echo "elaboration errors, see $build/build.log"
  exit 1
fi

# runs
# the cases of the sign-off's bench runs, from the design description
mapfile -t tests < <(python3 -c 'import json
for arg in json.load(open("design.json"))["bench"]["plusargs"]:
    if arg.startswith("+test="):
        print(arg[len("+test="):])')
if [ ${#tests[@]} -eq 0 ]; then
  echo "no +test= plusargs in design.json"
  exit 1
fi
if [ $# -gt 0 ]; then
  tests=("$@")
fi
# the pixel clock of design.json, as the sign-off's runs take it
period_ns=$(python3 -c 'import json
print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])') || exit 1
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  timeout 300 "$build/obj/ventoux_mac_tb" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  code=$?

  # The simulator's own report and its error stop follow the verdict, so they are skipped.
  last=$(grep -v -E '^- |^FIGURE |^(\[[0-9]+\] )?%Error|^Aborting|^\s*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  stop=$(grep -m 1 -E '%Error|%Fatal' "$log")
  if [ "$last" != "BENCH PASS" ] && [ "$last" != "BENCH FAIL" ] && [ -n "$stop" ]; then
    last=$stop
  fi
  figure=$(grep -m 1 '^FIGURE ' "$log")
  printf '%-10s %s%s\n' "$test" "$last" "${figure:+, $figure}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
