#!/usr/bin/env bash
# =============================================================================
# mbist_faults.sh   Memory self-test against faulty SRAM cores
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--work DIR] [--seed N] [--synth FILE] [--final FILE] [--case NAME] [--verilator]"
  echo "          [rtl] [synth] [final] [selftest]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

work=build/simchecks/mbist_faults
seed=1
synth=build/ventoux_mac/synth.v
final=build/ventoux_mac/final.v
only=""
simulator=poppy
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --work)  work=$2; shift 2 ;;
    --seed)  seed=$2; shift 2 ;;
    --synth) synth=$2; shift 2 ;;
    --final) final=$2; shift 2 ;;
    --case)  only=$2; shift 2 ;;
    --verilator) simulator=verilator; shift ;;
    rtl|synth|final|selftest) targets+=("$1"); shift ;;
    *) usage ;;
  esac
done
[ ${#targets[@]} -gt 0 ] || usage

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v "$simulator" > /dev/null || fail "$simulator not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
macro=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
kit_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
period_ns=$(python3 -c 'import json
print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])') \
  || fail "no clk period in design.json"
mapfile -t rtl_files < <(python3 -c 'import json
print("\n".join(json.load(open("design.json"))["files"]))') || fail "no RTL files in design.json"

# ------------------------------------------------------------------------------
# Cases: name, core model, plusargs
# ------------------------------------------------------------------------------

cases=(
  "clean            kit    +fault=none"
  "clean_fault_core fault  +fault=none"
  "injection        kit    +inject_macro=3 +inject_address=119"
  "stuck_at_0       fault  +fault=stuck +fault_value=0 +fault_macro=2 +fault_address=90 +fault_bit=7"
  "stuck_at_1       fault  +fault=stuck +fault_value=1 +fault_macro=4 +fault_address=195 +fault_bit=30"
  "alias_up         fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158"
  "alias_down       fault  +fault=alias +fault_macro=0 +fault_address=240 +fault_partner=15"
  "coupling_flip    fault  +fault=coupling +fault_edge=rise +fault_effect=flip +fault_macro=0 +fault_address=64 +fault_bit=12"
  "coupling_set     fault  +fault=coupling +fault_edge=rise +fault_effect=force1 +fault_macro=3 +fault_address=129 +fault_bit=5"
  "coupling_clear   fault  +fault=coupling +fault_edge=fall +fault_effect=force0 +fault_macro=4 +fault_address=18 +fault_bit=20"
  "transition_rise  fault  +fault=transition +fault_edge=rise +fault_macro=2 +fault_address=255 +fault_bit=0"
  "transition_fall  fault  +fault=transition +fault_edge=fall +fault_macro=1 +fault_address=0 +fault_bit=31"
  "read_stuck_0     fault  +fault=read_stuck +fault_value=0 +fault_macro=3 +fault_bit=17"
  "read_stuck_1     fault  +fault=read_stuck +fault_value=1 +fault_macro=4 +fault_bit=3"
  "injection_first  fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158 +inject_macro=3 +inject_address=64"
  "fault_first      fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158 +inject_macro=0 +inject_address=200"
  "same_compare     fault  +fault=alias +fault_macro=2 +fault_address=33 +fault_partner=158 +inject_macro=4 +inject_address=158"
)

# The bench is told to expect FIRST_ADDRESS one too high, so it must fail.
selftest_case="alias_up         fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158 +wrong_expectation"

mkdir -p "$work"

# ------------------------------------------------------------------------------
# One run: file list, simulation, verdict
# ------------------------------------------------------------------------------

# build_verilator LIST OBJ: the kit's cells are read as libraries, so only
# the cells in use are built
build_verilator() {
  local list=$1
  local obj=$2
  local file
  local -a options=()
  while read -r file; do
    case $file in
      "$kit"/sg13g2_stdcell/*) options+=(-v "$file") ;;
      *)                       options+=("$file") ;;
    esac
  done < "$list"
  verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module mbist_fault_tb --Mdir "$obj" -o mbist_fault_tb "${options[@]}" > "$obj.build.log" 2>&1
}

# run_case LEVEL ENTRY DESIGN_FILES...: prints one line and returns the verdict
declare -A built
run_case() {
  local level=$1
  local entry=$2
  shift 2
  local name model rest core log list code seconds last start obj
  local -a plusargs

  read -r name model rest <<< "$entry"
  read -r -a plusargs <<< "$rest"
  if [ "$model" = kit ]; then core=$kit_core; else core=tb/sram_fault_core.sv; fi
  list=$work/$level.$model.f
  log=$work/$level.$name.log

  printf '%s\n' "$@" "$macro" tb/sram_fault_pkg.sv "$core" tb/mbist_fault_tb.sv > "$list"

  start=$(date +%s)
  case $simulator in
    poppy)
      timeout 900 poppy sim -f "$list" --top mbist_fault_tb --seed "$seed" -nospecify \
        --threads 4 --build-threads 4 +period_ns="$period_ns" +model="$model" "${plusargs[@]}" > "$log" 2>&1
      code=$?
      ;;
    verilator)
      # Built afresh once a call for each level and core model
      obj=$work/$level.$model.obj
      if [ -z "${built[$level.$model]:-}" ]; then
        rm -rf "$obj"
        if ! build_verilator "$list" "$obj"; then
          grep -m 5 '%Error' "$obj.build.log"
          printf '%-6s %-17s FAIL  build failed, see %s\n' "$level" "$name" "$obj.build.log"
          return 1
        fi
        built[$level.$model]=1
      fi
      timeout 600 "$obj/mbist_fault_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        +period_ns="$period_ns" +model="$model" "${plusargs[@]}" > "$log" 2>&1
      code=$?
      ;;
  esac
  seconds=$(( $(date +%s) - start ))

  last=$(grep -E '^(BENCH PASS|BENCH FAIL)$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-6s %-17s PASS  %4d s  %s\n' "$level" "$name" "$seconds" \
      "$(grep -m 1 -E '^test 2 at START' "$log" | sed 's/^[^:]*: //')"
    return 0
  fi
  printf '%-6s %-17s FAIL  %4d s  exit %d, see %s\n' "$level" "$name" "$seconds" "$code" "$log"
  grep -m 5 -E '^MISMATCH|^watchdog|[Ee]rror' "$log" | sed 's/^/    /'
  return 1
}

# run_level LEVEL DESIGN_FILES...
run_level() {
  local level=$1
  shift
  local file entry name
  local failed=0
  for file in "$@"; do
    [ -f "$file" ] || { echo "$level: missing $file"; return 1; }
  done
  for entry in "${cases[@]}"; do
    read -r name _ <<< "$entry"
    if [ -n "$only" ] && [ "$name" != "$only" ]; then
      continue
    fi
    run_case "$level" "$entry" "$@" || failed=1
  done
  return $failed
}

# ------------------------------------------------------------------------------
# Self-test: a wrong expectation must fail on FIRST_ADDRESS
# ------------------------------------------------------------------------------

run_selftest() {
  local log=$work/selftest.alias_up.log
  run_case selftest "$selftest_case" "${rtl_files[@]}" "${cells[@]}" > "$work/selftest.line"
  if grep -q '^BENCH FAIL$' "$log" && grep -q '^MISMATCH .*FIRST_ADDRESS 158 .*expected .*FIRST_ADDRESS 159 ' "$log"; then
    echo "selftest: a FIRST_ADDRESS expected one too high failed as it must:"
    grep -m 1 '^MISMATCH' "$log" | sed 's/^/    /'
    return 0
  fi
  echo "selftest: the wrong expectation did not fail on FIRST_ADDRESS, see $log"
  return 1
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

failed=0
for target in "${targets[@]}"; do
  case $target in
    rtl)      run_level rtl "${rtl_files[@]}" "${cells[@]}" || failed=1 ;;
    synth)    run_level synth "$synth" "${cells[@]}" || failed=1 ;;
    final)    run_level final "$final" "${cells[@]}" || failed=1 ;;
    selftest) run_selftest || failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
