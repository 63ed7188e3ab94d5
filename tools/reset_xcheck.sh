#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh   Four-state reset check on RTL and netlists
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--seed N] [--rtl-dir DIR] [--synth FILE] [--final FILE] [--work DIR]"
  echo "          [rtl] [synth] [final] [selftest]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

seed=1
rtl_dir=rtl
synth=build/ventoux_mac/synth.v
final=build/ventoux_mac/final.v
work=build/simchecks/reset_xcheck
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed)    seed=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --synth)   synth=$2; shift 2 ;;
    --final)   final=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    rtl|synth|final|selftest) targets+=("$1"); shift ;;
    *) usage ;;
  esac
done
[ ${#targets[@]} -gt 0 ] || targets=(rtl synth final)

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  echo "FAIL"
  exit 1
fi
if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  echo "FAIL"
  exit 1
fi

# kit models: cells, clock gate cell and SRAM macro
design=${DESIGN_FILE:-design.json}
mapfile -t models < <(python3 scripts/design_sources.py "$design" --cells --macros)
[ ${#models[@]} -gt 0 ] || { echo "no kit models for $design"; echo "FAIL"; exit 1; }

mkdir -p "$work"

# ------------------------------------------------------------------------------
# One run of the bench: file list, simulation, verdict
# ------------------------------------------------------------------------------

# run_target NAME PLUSARGS FILES...
run_target() {
  local target=$1
  local plusargs=$2
  shift 2
  local list=$work/$target.f
  local log=$work/$target.log
  local file

  printf '%s\n' "$@" "${models[@]}" tb/reset_xcheck_tb.sv > "$list"
  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "$target: missing $file"
      echo "$target: FAIL"
      return 1
    fi
  done < "$list"

  # shellcheck disable=SC2086
  poppy sim -f "$list" --top reset_xcheck_tb --seed "$seed" -nospecify $plusargs \
    --threads 4 --build-threads 4 > "$log" 2>&1
  local code=$?

  grep -E '^not checked: ' "$log"
  grep -E '^failure at ' "$log" | head -n 10
  sed -n '/^output /,/^checked /p' "$log"
  if [ $code -eq 0 ] && grep -q '^RESET XCHECK PASS$' "$log" && ! grep -q 'RESET XCHECK FAIL' "$log"; then
    echo "$target: PASS (seed $seed)"
    return 0
  fi
  grep -m 5 -i -E 'error|fatal' "$log"
  echo "$target: FAIL (seed $seed, exit $code, see $log)"
  return 1
}

rtl_sources() {
  python3 scripts/design_sources.py "$design" --rtl --rtl-dir "$1"
}

# ------------------------------------------------------------------------------
# Planted faults, each of which must fail on the output it names
# ------------------------------------------------------------------------------

# expect_failure NAME OUTPUT: the run failed and counted OUTPUT unknown
expect_failure() {
  local name=$1
  local output=$2
  local log=$work/$name.log
  local unknown
  unknown=$(awk -v name="$output" '$1 == name {print $3}' "$log" 2>/dev/null)
  if grep -q 'RESET XCHECK FAIL' "$log" 2>/dev/null && [ "${unknown:-0}" -gt 0 ]; then
    echo "$name: failed as planted, $output unknown in $unknown checks"
    return 0
  fi
  echo "$name: FAIL, the check did not find $output unknown (see $log)"
  return 1
}

run_selftest() {
  local failed=0
  local libraries="${LIB_FILES:-} ${MACRO_LIB_FILES:-}"
  local broken
  local case_name port fault
  local sources

  if [ -z "${LIB_FILES:-}" ]; then
    echo "selftest: LIB_FILES is not set"
    return 1
  fi

  # RTL copy without the reset of rvalid_q
  broken=$work/selftest_rtl
  rm -rf "$broken"
  mkdir -p "$broken"
  cp "$rtl_dir"/*.sv "$broken"/
  if ! perl -0 -i -pe '$n += s/(if \(!reset_n\) begin\n)\s*rvalid_q\s*<= 1.b0;\n/$1/; END { exit($n == 1 ? 0 : 1) }' \
      "$broken/register_file.sv"; then
    echo "selftest: the reset of rvalid_q was not found in register_file.sv"
    failed=1
  else
    echo "selftest_rtl: RTL copy with the reset of rvalid_q removed"
    mapfile -t sources < <(rtl_sources "$broken")
    run_target selftest_rtl "" "${sources[@]}" > /dev/null
    expect_failure selftest_rtl s_axi_rvalid || failed=1
  fi

  # routed netlist copies: reset terms of one flop tied off, or a port undriven
  for planted in final_rvalid_reset:s_axi_rvalid:reset final_res_sol_reset:res_sol:reset \
                 'final_xe_out_open:xe_out[32]:undriven'; do
    IFS=: read -r case_name port fault <<< "$planted"
    broken=$work/selftest_$case_name.v
    # shellcheck disable=SC2086
    if ! python3 scripts/reset_fault.py --netlist "$final" --output "$broken" --port "$port" \
        --fault "$fault" --liberty $libraries; then
      failed=1
      continue
    fi
    run_target "selftest_$case_name" +stitched "$broken" > /dev/null
    expect_failure "selftest_$case_name" "$port" || failed=1
  done
  return $failed
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

failed=0
for target in "${targets[@]}"; do
  case $target in
    rtl)
      echo "rtl: $rtl_dir"
      mapfile -t sources < <(rtl_sources "$rtl_dir")
      run_target rtl "" "${sources[@]}" || failed=1
      ;;
    synth)
      echo "synth: $synth"
      run_target synth "" "$synth" || failed=1
      ;;
    final)
      echo "final: $final"
      run_target final +stitched "$final" || failed=1
      ;;
    selftest)
      run_selftest || failed=1
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
