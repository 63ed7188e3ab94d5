#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh   Shift simulation through every scan chain
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--seed N] [--netlist FILE.v | --def FILE.def] [--log PLACE.log]"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

seed=1
netlist=
def=
flow_log=
while [ $# -gt 0 ]; do
  case $1 in
    --seed)    seed=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --def)     def=$2; shift 2 ;;
    --log)     flow_log=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v poppy > /dev/null || fail "poppy not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=${BUILD_DIR:-build/ventoux_mac}
work=$build/simchecks/scan_shift
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Stitched netlist: the latest stage of the layout, as Verilog
# ------------------------------------------------------------------------------

# Chains exist from placement on. A stage that left only a DEF is written out
# as Verilog by OpenROAD.
if [ -z "$netlist" ] && [ -z "$def" ]; then
  for stage in final route cts place; do
    if [ -f "$build/$stage.v" ] && ! [ "$build/$stage.def" -nt "$build/$stage.v" ]; then
      netlist=$build/$stage.v
    elif [ -f "$build/$stage.def" ]; then
      def=$build/$stage.def
    else
      continue
    fi
    [ -n "$flow_log" ] || flow_log=$build/logs/place.log
    break
  done
  [ -n "$netlist$def" ] || fail "no stitched netlist under $build (placement not run)"
fi

if [ -n "$def" ]; then
  [ -f "$def" ] || fail "missing $def"
  netlist=$work/$(basename "$def" .def).v
  if [ ! "$netlist" -nt "$def" ]; then
    command -v openroad > /dev/null || fail "openroad not found"
    cat > "$work/write_verilog.tcl" <<EOF
read_lef ${TECH_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
read_lef ${SC_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef}
read_lef ${MACRO_LEF_FILES:-$kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef}
read_def $def
write_verilog $netlist
EOF
    if ! openroad -no_init -no_splash -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1; then
      rm -f "$netlist"
      fail "writing $def as Verilog failed, see $work/write_verilog.log"
    fi
  fi
fi
[ -f "$netlist" ] || fail "missing $netlist"
echo "netlist $netlist"

# Every chain is shorter than the netlist's count of scan flops.
flops=$(grep -c -E '^ *sg13g2_sdf' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
max_length=$((flops + 64))

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

list=$work/files.f
log=$work/scan_shift.log
{
  echo "$netlist"
  python3 scripts/design_sources.py "${DESIGN_FILE:-design.json}" --cells --macros || fail "no kit models"
  echo tb/scan_shift_tb.sv
} > "$list"

poppy sim -f "$list" --top scan_shift_tb --seed "$seed" -nospecify +max_length="$max_length" \
  --threads 4 --build-threads 4 > "$log" 2>&1
code=$?

# ------------------------------------------------------------------------------
# Lengths against the stitching report of the layout flow
# ------------------------------------------------------------------------------

failed=0
if [ $code -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$log"; then
  failed=1
fi
grep -E '^chain [0-9]+: ' "$log" | head -n 20

printf '%-6s %-6s %-8s %-9s %s\n' chain clock length expected result
for chain in 0 1 2 3 4 5 6 7; do
  line=$(grep -E "^chain $chain length " "$log")
  if [ -z "$line" ]; then
    printf '%-6s %-6s %-8s %-9s %s\n' "$chain" - - - "no result"
    failed=1
    continue
  fi
  length=$(echo "$line" | awk '{print $4}')
  [ "$length" != -1 ] || length=none
  result=$(echo "$line" | awk '{print $5}')
  clock=-
  expected=-
  if [ -n "$flow_log" ] && [ -f "$flow_log" ]; then
    stitched=$(grep -E "^Scan chain $chain: " "$flow_log" | tail -n 1)
    if [ -n "$stitched" ]; then
      clock=$(echo "$stitched" | sed -E 's/^Scan chain [0-9]+: ([^,]+),.*/\1/')
      expected=$(echo "$stitched" | sed -E 's/.*, ([0-9]+) flops.*/\1/')
      if [ "$result" = ok ] && [ "$length" != "$expected" ]; then
        result="FAIL (stitched $expected)"
      fi
    fi
  fi
  [ "$result" = ok ] || failed=1
  printf '%-6s %-6s %-8s %-9s %s\n' "$chain" "$clock" "$length" "$expected" "$result"
done

if [ $failed -ne 0 ]; then
  grep -m 5 -i -E 'error|fatal' "$log"
  echo "see $log (seed $seed)"
  echo "FAIL"
  exit 1
fi
echo "PASS (seed $seed)"
