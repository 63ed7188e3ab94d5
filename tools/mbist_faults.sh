#!/usr/bin/env bash
# =============================================================================
# mbist_faults.sh   Memory self-test against faulty SRAM cores
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--design FILE] [--work DIR] [--seed N] [--synth FILE] [--final FILE] [--case NAME]"
  echo "          [--rtl-dir DIR] [--verilator] [rtl] [synth] [final] [selftest] [collision] [mutants]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

design=${DESIGN_FILE:-design.json}
work=build/simchecks/mbist_faults
seed=1
synth=build/ventoux_mac/synth.v
final=build/ventoux_mac/final.v
only=""
rtl_dir=rtl
simulator=poppy
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --design)  design=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --synth)   synth=$2; shift 2 ;;
    --final)   final=$2; shift 2 ;;
    --case)    only=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --verilator) simulator=verilator; shift ;;
    rtl|synth|final|selftest|collision|mutants) targets+=("$1"); shift ;;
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
[ -f "$design" ] || fail "no design file $design"
command -v poppy > /dev/null || fail "poppy not found"
command -v verilator > /dev/null || fail "verilator not found"

# ------------------------------------------------------------------------------
# Design: clock, RTL files and the line buffer's macro
# ------------------------------------------------------------------------------

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mapfile -t cells < <(python3 scripts/design_sources.py "$design" --cells) || fail "no cell models"
period_ns=$(python3 -c 'import json, sys
print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' "$design") \
  || fail "no clk period in $design"
mapfile -t rtl_files < <(python3 scripts/design_sources.py "$design" --rtl --rtl-dir "$rtl_dir") \
  || fail "no RTL files in $design"
mapfile -t macro_names < <(python3 scripts/design_sources.py "$design" --macro-names) || fail "no macros in $design"
[ ${#macro_names[@]} -eq 1 ] || fail "$design must name one macro"
macro_name=${macro_names[0]}

# The fault core takes the place of the kit's core under the kit's macro
# model, so each variant brings its own pair.
case $macro_name in
  RM_IHPSG13_2P_256x32_c2_bm_bist)
    variant=two_port
    variant_args=()
    kit_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    fault_core=tb/sram_fault_core.sv
    ;;
  RM_IHPSG13_1P_256x32_c2_bm_bist)
    variant=single_port
    variant_args=(+single_port)
    kit_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    fault_core=tb/sram_1p_fault_core.sv
    ;;
  *)
    fail "no fault core for the macro $macro_name"
    ;;
esac
macro=$kit/sg13g2_sram/verilog/$macro_name.v

# ------------------------------------------------------------------------------
# Cases: name, core model, plusargs
# ------------------------------------------------------------------------------

# follow_fault finds a real fault before the injection's address, so the
# injection must move to the fault's macro and leave the injected macro's FAIL
# bit at 0. held_injection rewrites the injection fields during the test,
# which the test must ignore.
if [ $variant = two_port ]; then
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
    "follow_fault     fault  +fault=stuck +fault_value=1 +fault_macro=3 +fault_address=10 +fault_bit=4 +inject_macro=4 +inject_address=100"
    "held_injection   kit    +inject_macro=3 +inject_address=60 +retarget_macro=1 +retarget_address=20"
    "test_mode        fault  +fault=none +test_mode"
  )
else
  # every fault kind at each of the six macros, each kind at addresses 0 and
  # 255, where element 0's last write meets element 1's first read
  cases=(
    "clean            kit    +fault=none"
    "clean_fault_core fault  +fault=none"
    "injection_5      kit    +inject_macro=5 +inject_address=255"
    "injection_0      kit    +inject_macro=0 +inject_address=0"
    "stuck_at_0_m0    fault  +fault=stuck +fault_value=0 +fault_macro=0 +fault_address=0 +fault_bit=0"
    "stuck_at_0_m1    fault  +fault=stuck +fault_value=0 +fault_macro=1 +fault_address=255 +fault_bit=31"
    "stuck_at_0_m2    fault  +fault=stuck +fault_value=0 +fault_macro=2 +fault_address=90 +fault_bit=7"
    "stuck_at_0_m3    fault  +fault=stuck +fault_value=0 +fault_macro=3 +fault_address=1 +fault_bit=16"
    "stuck_at_0_m4    fault  +fault=stuck +fault_value=0 +fault_macro=4 +fault_address=254 +fault_bit=9"
    "stuck_at_0_m5    fault  +fault=stuck +fault_value=0 +fault_macro=5 +fault_address=128 +fault_bit=19"
    "stuck_at_1_m0    fault  +fault=stuck +fault_value=1 +fault_macro=0 +fault_address=255 +fault_bit=30"
    "stuck_at_1_m1    fault  +fault=stuck +fault_value=1 +fault_macro=1 +fault_address=0 +fault_bit=1"
    "stuck_at_1_m2    fault  +fault=stuck +fault_value=1 +fault_macro=2 +fault_address=195 +fault_bit=14"
    "stuck_at_1_m3    fault  +fault=stuck +fault_value=1 +fault_macro=3 +fault_address=37 +fault_bit=23"
    "stuck_at_1_m4    fault  +fault=stuck +fault_value=1 +fault_macro=4 +fault_address=128 +fault_bit=2"
    "stuck_at_1_m5    fault  +fault=stuck +fault_value=1 +fault_macro=5 +fault_address=0 +fault_bit=31"
    "alias_m0         fault  +fault=alias +fault_macro=0 +fault_address=240 +fault_partner=15"
    "alias_m1         fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158"
    "alias_m2         fault  +fault=alias +fault_macro=2 +fault_address=0 +fault_partner=255"
    "alias_m3         fault  +fault=alias +fault_macro=3 +fault_address=255 +fault_partner=0"
    "alias_m4         fault  +fault=alias +fault_macro=4 +fault_address=127 +fault_partner=128"
    "alias_m5         fault  +fault=alias +fault_macro=5 +fault_address=1 +fault_partner=0"
    "coupling_m0      fault  +fault=coupling +fault_edge=rise +fault_effect=flip +fault_macro=0 +fault_address=64 +fault_bit=12"
    "coupling_m1      fault  +fault=coupling +fault_edge=rise +fault_effect=force1 +fault_macro=1 +fault_address=255 +fault_bit=0"
    "coupling_m2      fault  +fault=coupling +fault_edge=fall +fault_effect=force0 +fault_macro=2 +fault_address=0 +fault_bit=30"
    "coupling_m3      fault  +fault=coupling +fault_edge=rise +fault_effect=force1 +fault_macro=3 +fault_address=129 +fault_bit=5"
    "coupling_m4      fault  +fault=coupling +fault_edge=fall +fault_effect=force0 +fault_macro=4 +fault_address=18 +fault_bit=20"
    "coupling_m5      fault  +fault=coupling +fault_edge=fall +fault_effect=flip +fault_macro=5 +fault_address=255 +fault_bit=18"
    "transition_m0    fault  +fault=transition +fault_edge=rise +fault_macro=0 +fault_address=255 +fault_bit=0"
    "transition_m1    fault  +fault=transition +fault_edge=fall +fault_macro=1 +fault_address=0 +fault_bit=31"
    "transition_m2    fault  +fault=transition +fault_edge=rise +fault_macro=2 +fault_address=100 +fault_bit=7"
    "transition_m3    fault  +fault=transition +fault_edge=fall +fault_macro=3 +fault_address=255 +fault_bit=15"
    "transition_m4    fault  +fault=transition +fault_edge=rise +fault_macro=4 +fault_address=0 +fault_bit=16"
    "transition_m5    fault  +fault=transition +fault_edge=fall +fault_macro=5 +fault_address=201 +fault_bit=3"
    "read_stuck_m0    fault  +fault=read_stuck +fault_value=1 +fault_macro=0 +fault_bit=0"
    "read_stuck_m1    fault  +fault=read_stuck +fault_value=0 +fault_macro=1 +fault_bit=31"
    "read_stuck_m2    fault  +fault=read_stuck +fault_value=1 +fault_macro=2 +fault_bit=8"
    "read_stuck_m3    fault  +fault=read_stuck +fault_value=0 +fault_macro=3 +fault_bit=17"
    "read_stuck_m4    fault  +fault=read_stuck +fault_value=1 +fault_macro=4 +fault_bit=3"
    "read_stuck_m5    fault  +fault=read_stuck +fault_value=0 +fault_macro=5 +fault_bit=19"
    "injection_first  fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158 +inject_macro=5 +inject_address=64"
    "fault_first      fault  +fault=alias +fault_macro=5 +fault_address=33 +fault_partner=158 +inject_macro=0 +inject_address=200"
    "same_compare     fault  +fault=alias +fault_macro=2 +fault_address=33 +fault_partner=158 +inject_macro=5 +inject_address=158"
    "follow_fault     fault  +fault=stuck +fault_value=1 +fault_macro=3 +fault_address=10 +fault_bit=4 +inject_macro=5 +inject_address=100"
    "held_injection   kit    +inject_macro=5 +inject_address=60 +retarget_macro=1 +retarget_address=20"
    "test_mode        fault  +fault=none +test_mode"
  )
fi

# The bench is told to expect FIRST_ADDRESS one too high, so it must fail.
selftest_case="alias_up         fault  +fault=alias +fault_macro=1 +fault_address=33 +fault_partner=158 +wrong_expectation"

mkdir -p "$work"

# ------------------------------------------------------------------------------
# One run: file list, simulation, verdict
# ------------------------------------------------------------------------------

# build_verilator LIST OBJ TOP: the kit's cells are read as libraries, so
# only the cells in use are built
build_verilator() {
  local list=$1
  local obj=$2
  local top=$3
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
    --top-module "$top" --Mdir "$obj" -o "$top" "${options[@]}" > "$obj.build.log" 2>&1
}

# run_case LEVEL ENTRY INDEX DESIGN_FILES...: prints one line and returns the
# verdict. In Verilator each case starts from a random state of its own seed.
declare -A built
top=mbist_fault_tb
bench_files=(tb/mbist_fault_tb.sv)
run_case() {
  local level=$1
  local entry=$2
  local index=$3
  shift 3
  local name model rest core log list code seconds last start obj case_seed
  local -a plusargs

  read -r name model rest <<< "$entry"
  read -r -a plusargs <<< "$rest"
  if [ "$model" = kit ]; then core=$kit_core; else core=$fault_core; fi
  list=$work/$level.$model.f
  log=$work/$level.$name.log
  case_seed=$((seed + index))

  printf '%s\n' "$@" "$macro" tb/sram_fault_pkg.sv "$core" "${bench_files[@]}" > "$list"

  start=$(date +%s)
  case $simulator in
    poppy)
      timeout 900 poppy sim -f "$list" --top "$top" --seed "$seed" -nospecify \
        --threads 4 --build-threads 4 +period_ns="$period_ns" +model="$model" "${variant_args[@]}" \
        "${plusargs[@]}" > "$log" 2>&1
      code=$?
      ;;
    verilator)
      # Built afresh once a call for each level and core model
      obj=$work/$level.$model.obj
      if [ -z "${built[$level.$model]:-}" ]; then
        rm -rf "$obj"
        if ! build_verilator "$list" "$obj" "$top"; then
          grep -m 5 '%Error' "$obj.build.log"
          printf '%-9s %-17s FAIL  build failed, see %s\n' "$level" "$name" "$obj.build.log"
          return 1
        fi
        built[$level.$model]=1
      fi
      echo "random start, seed $case_seed" > "$log"
      timeout 600 "$obj/$top" +verilator+seed+"$case_seed" +verilator+rand+reset+2 \
        +period_ns="$period_ns" +model="$model" "${variant_args[@]}" "${plusargs[@]}" >> "$log" 2>&1
      code=$?
      ;;
  esac
  seconds=$(( $(date +%s) - start ))

  last=$(grep -E '^(BENCH PASS|BENCH FAIL)$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-9s %-17s PASS  %4d s  %s\n' "$level" "$name" "$seconds" \
      "$(grep -m 1 -E '^test 2 at START' "$log" | sed 's/^[^:]*: //')"
    return 0
  fi
  printf '%-9s %-17s FAIL  %4d s  exit %d, see %s\n' "$level" "$name" "$seconds" "$code" "$log"
  grep -m 5 -E '^MISMATCH|^watchdog|[Ee]rror' "$log" | sed 's/^/    /'
  return 1
}

# run_level LEVEL DESIGN_FILES...
run_level() {
  local level=$1
  shift
  local file entry name
  local index=0
  local failed=0
  for file in "$@"; do
    [ -f "$file" ] || { echo "$level: missing $file"; return 1; }
  done
  for entry in "${cases[@]}"; do
    read -r name _ <<< "$entry"
    index=$((index + 1))
    if [ -n "$only" ] && [ "$name" != "$only" ]; then
      continue
    fi
    run_case "$level" "$entry" "$index" "$@" || failed=1
  done
  return $failed
}

# case_entry NAME: the entry of one case
case_entry() {
  local entry name
  for entry in "${cases[@]}"; do
    read -r name _ <<< "$entry"
    if [ "$name" = "$1" ]; then
      echo "$entry"
      return 0
    fi
  done
  return 1
}

# ------------------------------------------------------------------------------
# Self-test: a wrong expectation must fail on FIRST_ADDRESS
# ------------------------------------------------------------------------------

run_selftest() {
  local log=$work/selftest.alias_up.log
  local expected=158
  # the single-port list has the alias at macro 1 too
  run_case selftest "$selftest_case" 0 "${rtl_files[@]}" "${cells[@]}" > "$work/selftest.line"
  if grep -q '^BENCH FAIL$' "$log" && grep -q "^MISMATCH .*FIRST_ADDRESS $expected .*expected .*FIRST_ADDRESS $((expected + 1)) " "$log"; then
    echo "selftest: a FIRST_ADDRESS expected one too high failed as it must:"
    grep -m 1 '^MISMATCH' "$log" | sed 's/^/    /'
    return 0
  fi
  echo "selftest: the wrong expectation did not fail on FIRST_ADDRESS, see $log"
  return 1
}

# ------------------------------------------------------------------------------
# Collision: one forced read-and-write edge on a single-port bank
# ------------------------------------------------------------------------------

# The wrapper's assertion must fire on it after a random start, so the run
# must fail with the wrapper's message and with no other.
run_collision() {
  local log=$work/$simulator.collision.log
  local message='sram_1p_256x32: read and write in one cycle'
  [ $variant = single_port ] || { echo "collision: only the single-port variant has it"; return 1; }
  top=mbist_collision_tb
  bench_files=(tb/mbist_fault_tb.sv tb/mbist_collision_tb.sv)
  run_case "$simulator" "collision        kit    +fault=none" 0 "${rtl_files[@]}" "${cells[@]}" \
    > "$work/collision.line"
  top=mbist_fault_tb
  bench_files=(tb/mbist_fault_tb.sv)
  if ! grep -q '^forced read and write' "$log"; then
    echo "collision: the forced edge was never reached, see $log"
    return 1
  fi
  if grep -q '^BENCH PASS$' "$log" || ! grep -q "$message" "$log"; then
    echo "collision: the forced read-and-write edge did not fire the wrapper's assertion, see $log"
    return 1
  fi
  if grep -i 'error' "$log" | grep -v -e "$message" -e 'Verilog \$stop' | grep -q .; then
    echo "collision: errors other than the wrapper's assertion, see $log"
    return 1
  fi
  echo "collision: the forced read-and-write edge failed the run as it must:"
  grep -m 1 "$message" "$log" | sed 's/^/    /'
  return 0
}

# ------------------------------------------------------------------------------
# Mutants: the injection target and the single-port gap edge
# ------------------------------------------------------------------------------

# Each mutant goes on a copy of the RTL, and each of its cases must fail on
# it with a mismatch. Mutant target_held keeps the injection at INJECT_MACRO
# and INJECT_ADDRESS after a real fault, macro_held keeps only the macro,
# and address_live takes the address from the injection fields. gap_removed
# drops the single-port test's idle edge between elements 0 and 1.
mutants=(
  "target_held  mbist.sv follow_fault held_injection"
  "macro_held   mbist.sv follow_fault held_injection"
  "address_live mbist.sv held_injection"
)
if [ $variant = single_port ]; then
  mutants+=("gap_removed  variant_single_port.sv clean")
  mutants+=("write_in_test sram_1p_256x32.sv test_mode")
else
  mutants+=("write_in_test sram_2p_256x32.sv test_mode")
fi

mutant_edits() {
  case $1 in
    target_held)
      echo 's/inject_q & \(compare_address == first_address\)/inject_q & (compare_address == inject_address)/'
      echo "s/target_address & \\(first_macro == 3'\\(bank\\)\\)/target_address & (inject_macro == 3'(bank))/"
      ;;
    macro_held)
      echo "s/target_address & \\(first_macro == 3'\\(bank\\)\\)/target_address & (inject_macro == 3'(bank))/"
      ;;
    address_live)
      echo 's/inject_q & \(compare_address == first_address\)/inject_q & (compare_address == inject_address)/'
      ;;
    gap_removed)
      echo 's/(TEST_GAP\s*=\s*)1;/${1}0;/'
      ;;
    write_in_test)
      echo "s/assign write_select = write_enable & ~test_mode;/assign write_select = write_enable \& 1'b1;/"
      ;;
  esac
}

# apply_edit FILE EDIT: prints the number of matches
apply_edit() {
  EDIT=$2 perl -0 -i -pe '$count += eval $ENV{EDIT}; die $@ if $@; END { print STDERR "$count\n" }' "$1" 2>&1 \
    | tail -n 1
}

run_mutants() {
  local entry name file kill_cases copy edit count case_name case_line failed=0
  local -a edit_list mutant_files
  for entry in "${mutants[@]}"; do
    read -r name file kill_cases <<< "$entry"
    copy=$work/mutant.$name/rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$rtl_dir"/*.sv "$copy"/
    mapfile -t edit_list < <(mutant_edits "$name")
    for edit in "${edit_list[@]}"; do
      count=$(apply_edit "$copy/$file" "$edit")
      if ! [ "${count:-0}" -ge 1 ] 2> /dev/null; then
        echo "mutant $name: an edit did not match in $file"
        failed=1
        continue 2
      fi
    done
    mapfile -t mutant_files < <(python3 scripts/design_sources.py "$design" --rtl --rtl-dir "$copy")
    for case_name in $kill_cases; do
      case_line=$(case_entry "$case_name") || { echo "mutant $name: no case $case_name"; failed=1; continue; }
      if run_case "mutant.$name" "$case_line" 0 "${mutant_files[@]}" "${cells[@]}" > "$work/mutant.$name.$case_name.line"; then
        echo "mutant $name: survives $case_name"
        failed=1
      elif grep -q '^MISMATCH' "$work/mutant.$name.$case_name.log"; then
        echo "mutant $name: caught by $case_name"
        grep -m 1 '^MISMATCH' "$work/mutant.$name.$case_name.log" | sed 's/^/    /'
      else
        echo "mutant $name: $case_name failed without a mismatch, see $work/mutant.$name.$case_name.log"
        failed=1
      fi
    done
  done
  return $failed
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

echo "$design: $variant variant, $macro_name"
failed=0
for target in "${targets[@]}"; do
  case $target in
    rtl)       run_level rtl "${rtl_files[@]}" "${cells[@]}" || failed=1 ;;
    synth)     run_level synth "$synth" "${cells[@]}" || failed=1 ;;
    final)     run_level final "$final" "${cells[@]}" || failed=1 ;;
    selftest)  run_selftest || failed=1 ;;
    collision) run_collision || failed=1 ;;
    mutants)   run_mutants || failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
