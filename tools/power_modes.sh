#!/usr/bin/env bash
# =============================================================================
# power_modes.sh   Activity windows of the routed netlist by mode
# =============================================================================
set -u

usage() {
  echo "usage: $0 [--netlist FILE.v] [--cases DIR] [--work DIR] [--seed N] [--period NS] [--lines N]"
  echo "          [--row N] [MODE ...]"
  echo "modes: workload blanking disabled disabled_pixels reset selftest"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

netlist=build/ventoux_mac/final.v
cases=tests/cases
work=build/power
seed=1
period_ns=${CLK_PERIOD_NS:-}
lines=20
row=200
modes=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --cases)   cases=$2; shift 2 ;;
    --work)    work=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --period)  period_ns=$2; shift 2 ;;
    --lines)   lines=$2; shift 2 ;;
    --row)     row=$2; shift 2 ;;
    -*)        usage ;;
    *)         modes+=("$1"); shift ;;
  esac
done
[ ${#modes[@]} -gt 0 ] || modes=(workload blanking disabled disabled_pixels reset selftest)
[ -n "$period_ns" ] || { echo "no clock period: give --period or set CLK_PERIOD_NS"; exit 2; }

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v poppy > /dev/null || fail "poppy not found"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stim=$cases/workload.stim
expected=$cases/workload.exp
sources=(
  "$netlist"
  $(python3 scripts/design_sources.py "${DESIGN_FILE:-design.json}" --cells --macros)
  tb/ventoux_mac_tb.sv
  tb/power_modes_tb.sv
)
for file in "${sources[@]}" "$stim" "$expected"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work/cases"
printf '%s\n' "${sources[@]}" > "$work/files.f"

# ------------------------------------------------------------------------------
# Windows, in whole line periods of the workload case
# ------------------------------------------------------------------------------

first_line=$(awk '$2 == "P" && $4 == 1 { print $1; exit }' "$stim")
second_line=$(awk '$2 == "P" && $4 == 1 { if (seen) { print $1; exit } seen = 1 }' "$stim")
workload_end=$(awk '$2 == "END" { print $1 }' "$stim")
[ -n "$first_line" ] && [ -n "$second_line" ] && [ -n "$workload_end" ] \
  || fail "$stim: no two line starts or no END record"
line_period=$((second_line - first_line))
length=$((lines * line_period))
[ $((length % 2)) -eq 0 ] || length=$((length + line_period))

grep -q -E '^[0-9]+ W 000 00000001 ' "$stim" || fail "$stim: no write of CTRL.ENABLE"

# The frame from the given row on, then the idle stretch after its tail rows
# and the final register reads; the idle modes start once the configuration
# is written.
frame_rows=$(awk '$2 == "P" && $4 == 1' "$stim" | wc -l)
[ $((row + lines)) -le "$frame_rows" ] || fail "rows $row to $((row + lines - 1)) are not all in the frame"
frame_start=$((first_line + row * line_period))
idle_start=$(( (workload_end + 256) & ~1 ))
setup_start=400

# The memory self-test starts after the configuration writes, with the block
# disabled, and runs over the whole window. START at an aclk edge, and a read
# inside the window that expects BUSY.
selftest_start=200
selftest_busy_read=$((setup_start + 200))

window_start() {
  case $1 in
    workload|disabled_pixels) echo $frame_start ;;
    blanking)                 echo $idle_start ;;
    disabled|reset|selftest)  echo $setup_start ;;
  esac
}

# ------------------------------------------------------------------------------
# Cases of each mode, derived from the workload case
# ------------------------------------------------------------------------------

# A mode without results expects nothing, so the testbench still fails on any
# result or exchange word that leaks out of a disabled or reset block.
write_case() {
  local mode=$1 end=$2
  local case_stim=$work/cases/power_$mode.stim case_exp=$work/cases/power_$mode.exp
  local header="# $mode: derived from $stim"
  case $mode in
    workload)
      cp "$stim" "$case_stim"
      cp "$expected" "$case_exp"
      ;;
    blanking)
      awk -v end="$end" -v header="$header" 'NR == 1 { print header; next }
        $2 == "END" { print end " END"; next } { print }' "$stim" > "$case_stim"
      cp "$expected" "$case_exp"
      ;;
    disabled)
      awk -v end="$end" -v header="$header" 'NR == 1 { print header; next }
        /^#/ || $2 == "RST" || $2 == "ARST" { print; next }
        $2 == "W" && $3 == "000" { $4 = "00000000"; print; next }
        $2 == "W" { print } END { print end " END" }' "$stim" > "$case_stim"
      printf '%s\n' "$header" > "$case_exp"
      ;;
    disabled_pixels)
      awk -v header="$header" 'NR == 1 { print header; next }
        $2 == "W" && $3 == "000" { $4 = "00000000"; print; next }
        $2 != "R" { print }' "$stim" > "$case_stim"
      printf '%s\n' "$header" > "$case_exp"
      ;;
    reset)
      printf '%s\n' "$header" "0 RST 0" "0 ARST 0" "$end END" > "$case_stim"
      printf '%s\n' "$header" > "$case_exp"
      ;;
    selftest)
      { awk -v header="$header" 'NR == 1 { print header; next } /^#/ { print }' "$stim"
        { awk '/^#/ { next } $2 == "RST" || $2 == "ARST" { print; next }
            $2 == "W" && $3 == "000" { $4 = "00000000"; print; next }
            $2 == "W" { print }' "$stim"
          echo "$selftest_start W 024 00000001 f 0"
          echo "$selftest_busy_read R 024 00000001 0"
          echo "$end END"; } | sort -s -n -k 1,1; } > "$case_stim"
      printf '%s\n' "$header" > "$case_exp"
      ;;
    *)
      fail "unknown mode $mode"
      ;;
  esac
}

# What each mode's window must show, from the counts of the wrapper bench
mode_rule() {
  local mode=$1 cycles=$2 pixels=$3 results=$4 pixel_reset=$5 axi_reset=$6
  case $mode in
    workload)
      [ "$pixels" -gt 0 ] && [ "$results" -gt 0 ] && [ "$pixel_reset" -eq 0 ] && [ "$axi_reset" -eq 0 ] ;;
    blanking|disabled|selftest)
      [ "$pixels" -eq 0 ] && [ "$results" -eq 0 ] && [ "$pixel_reset" -eq 0 ] && [ "$axi_reset" -eq 0 ] ;;
    disabled_pixels)
      [ "$pixels" -gt 0 ] && [ "$results" -eq 0 ] && [ "$pixel_reset" -eq 0 ] && [ "$axi_reset" -eq 0 ] ;;
    reset)
      [ "$pixel_reset" -eq "$cycles" ] && [ "$axi_reset" -eq "$cycles" ] ;;
  esac
}

# ------------------------------------------------------------------------------
# Simulation of each mode
# ------------------------------------------------------------------------------

period_ps=$(awk -v ns="$period_ns" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
failed=0
printf '%-16s %-7s %-7s %-7s %-7s %-8s %-7s %s\n' mode start end pixels results links axi result
for mode in "${modes[@]}"; do
  start=$(window_start "$mode")
  [ -n "$start" ] || fail "unknown mode $mode"
  end=$((start + length))
  write_case "$mode" $((end + 64))

  vcd=$work/$mode.vcd
  log=$work/$mode.log
  rm -f "$vcd" "$work/$mode.window"
  poppy sim -f "$work/files.f" --top power_modes_tb --seed "$seed" -nospecify -initreg "random:$seed" \
    +test="power_$mode" +cases="$work/cases" +period_ns="$period_ns" \
    +window_start="$start" +window_end="$end" +vcd="$vcd" \
    --threads 4 --build-threads 4 > "$log" 2>&1
  code=$?

  window=$(grep -m 1 '^WINDOW ' "$log")
  verdict=ok
  if [ $code -ne 0 ] || ! grep -q '^POWER WINDOW PASS$' "$log" || [ -z "$window" ]; then
    verdict="simulation failed, see $log"
  fi

  read -r cycles pixels results links axi pixel_reset axi_reset < <(echo "$window" | awk '{
    for (i = 2; i < NF; i += 2) value[$i] = $(i + 1)
    print value["cycles"] + 0, value["pixels"] + 0, value["results"] + 0, value["links"] + 0,
          value["axi"] + 0, value["pixel_reset"] + 0, value["axi_reset"] + 0 }')

  # The dump must span the window, else the mode's activity is empty.
  clk_mhz=0
  aclk_mhz=0
  if [ "$verdict" = ok ]; then
    first=$(grep -m 1 -E '^#[0-9]+' "$vcd" 2>/dev/null | tr -d '#')
    last=$(tail -c 65536 "$vcd" 2>/dev/null | grep -E '^#[0-9]+' | tail -n 1 | tr -d '#')
    span=$(( ${last:-0} - ${first:-0} ))

    # Clock edges at the block's pins, less the initial value of each
    while read -r name code; do
      edges=$(LC_ALL=C grep -c -x -F -e "0$code" -e "1$code" "$vcd")
      rate=$(awk -v edges="$edges" -v span="$span" 'BEGIN { printf "%.3f", (span > 0 ? (edges - 1) / 2 / span * 1e6 : 0) }')
      [ "$name" = clk ] && clk_mhz=$rate
      [ "$name" = aclk ] && aclk_mhz=$rate
    done < <(awk '/^\$scope/ { depth++ } /^\$upscope/ { depth-- }
      /^\$var/ && depth == 3 && ($5 == "clk" || $5 == "aclk") { print $5, $4 }
      /^\$enddefinitions/ { exit }' "$vcd")
    if [ "$cycles" -ne $((end - start)) ]; then
      verdict="window holds $cycles cycles, not $((end - start))"
    elif [ "$span" -lt $(( (cycles - 1) * period_ps )) ]; then
      verdict="dump spans $span ps, less than the window of $cycles cycles"
    elif ! mode_rule "$mode" "$cycles" "$pixels" "$results" "$pixel_reset" "$axi_reset"; then
      verdict="window is not in mode $mode"
    fi
  fi

  if [ "$verdict" = ok ]; then
    {
      echo "mode        $mode"
      echo "scope       power_modes_tb/bench/dut"
      echo "period_ns   $period_ns"
      echo "seed        $seed"
      echo "start       $start"
      echo "end         $end"
      echo "cycles      $cycles"
      echo "span_ps     $span"
      echo "clk_mhz     $clk_mhz"
      echo "aclk_mhz    $aclk_mhz"
      echo "pixels      $pixels"
      echo "results     $results"
      echo "links       $links"
      echo "axi         $axi"
      echo "pixel_reset $pixel_reset"
      echo "axi_reset   $axi_reset"
    } > "$work/$mode.window"
  else
    failed=1
  fi
  printf '%-16s %-7s %-7s %-7s %-7s %-8s %-7s %s\n' "$mode" "$start" "$end" "$pixels" "$results" "$links" "$axi" "$verdict"
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS (seed $seed, $length cycles a window)"
