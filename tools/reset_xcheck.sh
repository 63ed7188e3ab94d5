#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh   Four-state reset check on RTL and netlist
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--seed N] [--rtl-dir DIR] [--netlist FILE] [rtl] [netlist]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

seed=1
rtl_dir=rtl
netlist=build/ventoux_mac/synth.v
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed)    seed=$2; shift 2 ;;
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    rtl|netlist) targets+=("$1"); shift ;;
    *) usage ;;
  esac
done
[ ${#targets[@]} -gt 0 ] || targets=(rtl netlist)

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

# kit models: clock gate cell and SRAM macro
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

work=build/simchecks/reset_xcheck
mkdir -p "$work"

# ------------------------------------------------------------------------------
# One run of the bench: file list, simulation, verdict
# ------------------------------------------------------------------------------

run_target() {
  local target=$1
  shift
  local list=$work/$target.f
  local log=$work/$target.log
  local file

  printf '%s\n' "$@" "${models[@]}" tb/reset_xcheck_tb.sv > "$list"
  while read -r file; do
    if [ ! -f "$file" ]; then
      echo "$target: missing $file"
      return 1
    fi
  done < "$list"

  poppy sim -f "$list" --top reset_xcheck_tb --seed "$seed" -nospecify \
    --threads 4 --build-threads 4 > "$log" 2>&1
  local code=$?

  grep -E '^failure at ' "$log" | head -n 10
  grep -E '^checked ' "$log"
  if [ $code -eq 0 ] && grep -q '^RESET XCHECK PASS$' "$log" && ! grep -q 'RESET XCHECK FAIL' "$log"; then
    echo "$target: PASS (seed $seed)"
    return 0
  fi
  grep -m 5 -i -E 'error|fatal' "$log"
  echo "$target: FAIL (seed $seed, exit $code, see $log)"
  return 1
}

failed=0
for target in "${targets[@]}"; do
  case $target in
    rtl)
      sources=("$rtl_dir/ventoux_pkg.sv")
      for file in "$rtl_dir"/*.sv; do
        [ "$file" = "$rtl_dir/ventoux_pkg.sv" ] || sources+=("$file")
      done
      run_target rtl "${sources[@]}" || failed=1
      ;;
    netlist)
      run_target netlist "$netlist" || failed=1
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
