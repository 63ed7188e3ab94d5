#!/usr/bin/env bash
# =============================================================================
# mutant_proofs.sh   Equivalence proofs of unobservable mutant survivors
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root" || exit 1

work=${1:-build/mutant_proofs}
wall=${PROOF_WALL_S:-300}
threads=${NUM_THREADS:-4}

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

for name in LIB_FILES TECH_LEF SC_LEF DONT_USE_CELLS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT CLOCK_GATE_CELL; do
  [ -n "${!name:-}" ] || fail "$name is not set, run the proofs through make"
done
command -v gatesyn > /dev/null || fail "gatesyn not found"
command -v eqcheck > /dev/null || fail "eqcheck not found"
[ -f "$LIB_FILES" ] || fail "missing $LIB_FILES"
library=$(realpath "$LIB_FILES")

mkdir -p "$work"
work=$(realpath "$work")

# ------------------------------------------------------------------------------
# Copies of a unit's sources, each with its Perl edits made once
# ------------------------------------------------------------------------------

# make_copy NAME FILE EDIT...: the RTL with each edit made in FILE
make_copy() {
  local name=$1
  local file=$2
  shift 2
  local copy=$work/copies/$name
  local edit
  local count
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  for edit in "$@"; do
    count=$(EDIT=$edit perl -0 -i -pe '$count += eval $ENV{EDIT}; die $@ if $@; END { print STDERR "$count\n" }' \
      "$copy/$file" 2>&1 | tail -n 1)
    [ "$count" = 1 ] || fail "$name: the edit '$edit' matched ${count:-0} times in $file"
  done
}

# sources_of COPY UNIT...: the packages first, then the units
sources_of() {
  local copy=$work/copies/$1
  shift
  python3 "$root/scripts/design_sources.py" "$root/${DESIGN_FILE:-design.json}" --rtl --rtl-dir "$copy" \
    | grep -E '/(variant_[a-z_]+|ventoux_pkg)\.sv$'
  local unit
  for unit in "$@"; do
    echo "$copy/$unit"
  done
}

# ------------------------------------------------------------------------------
# One proof: the reference of the golden copy against the synthesized candidate
# ------------------------------------------------------------------------------

# prove LABEL TOP GOLDEN CANDIDATE MODE CLOCKS UNITS...: exit status of the checker
prove() {
  local label=$1
  local top=$2
  local golden=$3
  local candidate=$4
  local mode=$5
  local clocks=$6
  shift 6
  local job=$work/$label
  rm -rf "$job"
  mkdir -p "$job/in"

  mapfile -t golden_sources < <(sources_of "$golden" "$@")
  gatesyn ref --top "$top" --lib "$library" --threads "$threads" \
    -o "$job/in/ref.v" --findings "$job/in/ref.findings" "${golden_sources[@]}" \
    > "$job/reference.log" 2>&1 || { echo "$label: reference failed, see $job/reference.log"; return 5; }

  PROOF_TOP=$top PROOF_SOURCES="$(sources_of "$candidate" "$@" | tr '\n' ' ')" \
    PROOF_STAGES=$job/in/stages PROOF_NETLIST=$job/in/$top.v \
    gatesyn tools/unit_synth.tcl > "$job/synth.log" 2>&1 \
    || { echo "$label: synthesis failed, see $job/synth.log"; return 5; }
  [ -f "$job/in/$top.v" ] || { echo "$label: no netlist, see $job/synth.log"; return 5; }

  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/$top.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$library']"
    echo "mode: $mode"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    if [ -n "${PROOF_RESET:-}" ]; then
      echo "reset: {$PROOF_RESET: 0}"
      echo "reset_cycles: 2"
    fi
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $wall"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$job/job.yaml"

  local started=$SECONDS
  (cd "$job" && eqcheck --config job.yaml) > "$job/eqcheck.out" 2>&1
  local code=$?
  grep -E 'Verdict:' "$job/eqcheck.out" | sed -E 's/^(\[[^]]*\] ){3}//' | cut -c 1-160 | sed "s/^/$label: /"
  grep -E 'Found difference for' "$job/eqcheck.out" | sed -E 's/^(\[[^]]*\] ){3}//' | head -n 2 | sed "s/^/$label: /"
  echo "$label: $((SECONDS - started)) s"
  return $code
}

failed=0

# expect LABEL WANTED CODE: a proof must give exit 0, a bad input exit 1
expect() {
  local label=$1
  local wanted=$2
  local code=$3
  if [ "$wanted" = equivalent ] && [ "$code" -eq 0 ]; then
    echo "$label: PASS, proved equivalent"
  elif [ "$wanted" = different ] && [ "$code" -eq 1 ]; then
    echo "$label: PASS, the difference is found"
  else
    echo "$label: FAIL, exit $code where the result should be $wanted, see $work/$label/eqcheck.out"
    failed=1
  fi
}

# ------------------------------------------------------------------------------
# Mutant 14: the select of the fourth REVISION read gate stuck at 0
# ------------------------------------------------------------------------------

# The register file with its tie pairs as in the base (every METAL bit 0).
# With METAL bit 3 tied to 1 the same mutant must show on s_axi_rdata[3].
revision_units=(clock_gate.sv revision_bit.sv register_file.sv)
revision_mutant="s/u_revision_3 \(\.select\(revision_read_q\)/u_revision_3 (.select(1'b0)/"
metal_one="s/METAL_REVISION = 4'd0;/METAL_REVISION = 4'd8;/"

make_copy base register_file.sv
make_copy mutant_14 register_file.sv "$revision_mutant"
make_copy metal_one register_file.sv "$metal_one"
make_copy mutant_14_metal_one register_file.sv "$revision_mutant" "$metal_one"

prove mutant_14 register_file base mutant_14 replace "'clk', 'pixel_clk'" "${revision_units[@]}"
expect mutant_14 equivalent $?
prove mutant_14_metal_one register_file metal_one mutant_14_metal_one replace "'clk', 'pixel_clk'" \
  "${revision_units[@]}"
expect mutant_14_metal_one different $?

# ------------------------------------------------------------------------------
# Mutant 95: the line-start term of the frame check stuck at 1
# ------------------------------------------------------------------------------

# frame_start_q is the registered line mark with pix_sof, so after a reset
# it is never 1 without line_start_q. The unit runs with core_clk on clk, so
# that the reset counts in ticks of one clock; a closed root gate only holds
# the same registers in both. The frame-start term stuck at 1 in the same
# expression must show.
input_units=(clock_gate.sv line_timing.sv pixel_input.sv pixel_input_one_clock.sv)
line_term="s/assign frame_checked = line_start && frame_start/assign frame_checked = 1'b1 \&\& frame_start/"
frame_term="s/assign frame_checked = line_start && frame_start/assign frame_checked = line_start \&\& 1'b1/"

make_copy mutant_95 line_timing.sv "$line_term"
make_copy frame_term line_timing.sv "$frame_term"

# pixel_input with core_clk taken from clk, in each copy
for copy in base mutant_95 frame_term; do
  {
    echo "module pixel_input_one_clock"
    echo "  import ventoux_pkg::*;"
    echo "("
    sed -n '/^module pixel_input/,/^);/p' "$work/copies/$copy/pixel_input.sv" \
      | grep -E '^\s*(input|output)' | grep -v core_clk | sed '$ s/,\s*$//'
    echo ");"
    echo "  pixel_input u_unit (.core_clk (clk), .*);"
    echo "endmodule"
  } > "$work/copies/$copy/pixel_input_one_clock.sv"
done

export PROOF_RESET=reset_n
prove mutant_95 pixel_input_one_clock base mutant_95 reset "'clk'" "${input_units[@]}"
expect mutant_95 equivalent $?
prove mutant_95_frame_term pixel_input_one_clock base frame_term reset "'clk'" "${input_units[@]}"
expect mutant_95_frame_term different $?
unset PROOF_RESET

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
