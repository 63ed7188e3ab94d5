#!/usr/bin/env bash
# =============================================================================
# mutant_tests.sh   Release 1.4 mutant survivors against the reset cases
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

work=${1:-build/mutant_tests}
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Mutants: number, expected outcome, file and edits
# ------------------------------------------------------------------------------

# Each edit reproduces the sign-off's mutant on a copy of the RTL and must
# match. The mutants that no output or legitimate check can see are run
# too, and must survive, because their proofs rest on that. Two planted
# faults show the reset cases' own checks failing: event pulses that a
# pixel reset does not clear, and an active set that the AXI reset keeps.
mutants=(
  "27 caught line_buffer.sv"
  "104 caught line_buffer.sv"
  "105 caught line_buffer.sv"
  "14 survives register_file.sv"
  "18 survives fill.sv"
  "95 survives line_timing.sv"
  "pulse_reset caught pixel_input.sv"
  "active_reset caught register_file.sv"
  "halo_late caught line_buffer.sv"
)

# mutant_edits NUMBER: one Perl substitution a line
mutant_edits() {
  case $1 in
    27)
      echo "s/\.enable    \(control_open_q \| ~reset_n\)/.enable    (1'b1 | ~reset_n)/"
      ;;
    104)
      echo "s/\(halo_phase_q >= 4'd3 && halo_phase_q < 4'\(HALO_LAST\)\)/(1'b1 \&\& halo_phase_q < 4'(HALO_LAST))/"
      ;;
    105)
      # every reader of the register takes its complement, the hold path too
      echo "s/(logic\s+timer_next_q;\n)/\$1  logic timer_next_seen;\n  assign timer_next_seen = ~timer_next_q;\n/"
      echo "s/start_q && \(timer_next_q == 1'\(t\)\)/start_q \&\& (timer_next_seen == 1'(t))/g"
      echo "s/timer_next_q <= ~timer_next_q;\n(\s*)end/timer_next_q <= ~timer_next_seen;\n\$1end else begin\n      timer_next_q <= timer_next_seen;\n\$1end/"
      ;;
    14)
      echo "s/u_revision_3 \(\.select\(revision_read_q\)/u_revision_3 (.select(1'b0)/"
      ;;
    18)
      echo "s/win_valid \| \(\|valid_pipe\[LATENCY-1:1\]\)/win_valid | (|{valid_pipe[LATENCY-1:8], 1'b0, valid_pipe[6:1]})/"
      ;;
    95)
      echo "s/assign frame_checked = line_start && frame_start/assign frame_checked = 1'b1 \&\& frame_start/"
      ;;
    pulse_reset)
      echo "s/if \(!reset_n\) begin\n\s*event_first_q <= '0;\n\s*event_held_q  <= '0;\n\s*end else begin/begin/"
      ;;
    halo_late)
      # two-port halo words two phases late, which the row-order check must see
      echo "s/HALO_FIRST  = SINGLE_PORT \? 1 : 4;/HALO_FIRST  = SINGLE_PORT ? 1 : 6;/"
      ;;
    active_reset)
      echo "s/if \(!reset_n\) begin\n\s*active_q <= CONFIG_RESET;\n\s*end else if \(apply_pulse\)/if (apply_pulse)/"
      ;;
  esac
}

# apply_edit FILE EDIT: prints the number of matches
apply_edit() {
  EDIT=$2 perl -0 -i -pe '$count += eval $ENV{EDIT}; die $@ if $@; END { print STDERR "$count\n" }' "$1" 2>&1 \
    | tail -n 1
}

failed=0

# ------------------------------------------------------------------------------
# Unmutated RTL
# ------------------------------------------------------------------------------

if tools/reset_cases.sh --work "$work/design" poppy > "$work/design.out" 2>&1; then
  echo "design: PASS"
else
  cat "$work/design.out"
  echo "design: FAIL, the cases must pass on the RTL"
  failed=1
fi

# ------------------------------------------------------------------------------
# Each mutant on a copy
# ------------------------------------------------------------------------------

for entry in "${mutants[@]}"; do
  read -r number expected file <<< "$entry"
  copy=$work/$number/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy"/

  applied=1
  mapfile -t edit_list < <(mutant_edits "$number")
  for edit in "${edit_list[@]}"; do
    count=$(apply_edit "$copy/$file" "$edit")
    [ "${count:-0}" -ge 1 ] 2>/dev/null || applied=0
  done
  if [ $applied -eq 0 ]; then
    echo "mutant $number: an edit did not match in $file"
    failed=1
    continue
  fi

  tools/reset_cases.sh --rtl-dir "$copy" --work "$work/$number" poppy > "$work/$number.out" 2>&1
  code=$?
  first=$(grep -E '^CASE .* FAIL' "$work/$number.out" | awk '{print $2}' | paste -s -d ' ')
  detail=$(grep -m 1 '^MISMATCH' "$work/$number.out")
  label="mutant $number"
  case $number in
    *[a-z]*) label="planted $number" ;;
  esac

  # Only a failing case catches; a run that stops short proves nothing.
  if [ $code -ne 0 ] && [ -n "$first" ]; then
    outcome=caught
  elif [ $code -eq 0 ]; then
    outcome=survives
  else
    echo "$label: the run failed without a failing case, see $work/$number.out"
    failed=1
    continue
  fi

  # A planted fault aimed at a simulation-only check must show that check's message.
  if [ "$number" = halo_late ] && [ "$outcome" = caught ] \
      && ! grep -q "before its row's word is written" "$work/$number"/*.log; then
    echo "$label: caught, but the row-order check did not fire"
    failed=1
    continue
  fi

  if [ "$outcome" = "$expected" ] && [ "$outcome" = caught ]; then
    echo "$label: caught by $first"
    echo "    $detail"
  elif [ "$outcome" = "$expected" ]; then
    echo "$label: survives every case"
  else
    echo "$label: $outcome, expected $expected"
    tail -n 5 "$work/$number.out" | sed 's/^/    /'
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
