#!/usr/bin/env bash
# ==============================================================================
# equivalence.sh : netlist proved equal to the RTL
# ==============================================================================
set -u

usage() {
  echo "usage: $0 --clock NAME... [--constant NAME=VALUE]... [--remove-port NAME]..."
  echo "       [--design FILE.json] [--stages DIR] [--work DIR] [--wall SECONDS] [--threads N]"
  echo "       NETLIST.v|LAYOUT.odb"
  exit 2
}

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root" || exit 1

clocks=()
constants=()
scan_outputs=()
design=design.json
stages=
work=build/equivalence
wall=900
threads=${NUM_THREADS:-4}
candidate=
while [ $# -gt 0 ]; do
  case $1 in
    --clock)       clocks+=("$2"); shift 2 ;;
    --constant)    constants+=("$2"); shift 2 ;;
    --remove-port) scan_outputs+=("$2"); shift 2 ;;
    --design)      design=$2; shift 2 ;;
    --stages)      stages=$2; shift 2 ;;
    --work)        work=$2; shift 2 ;;
    --wall)        wall=$2; shift 2 ;;
    --threads)     threads=$2; shift 2 ;;
    -*)            usage ;;
    *)             [ -z "$candidate" ] || usage; candidate=$1; shift ;;
  esac
done
[ -n "$candidate" ] && [ ${#clocks[@]} -gt 0 ] || usage

# ------------------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------------------

for name in LIB_FILES MACRO_LIB_FILES TECH_LEF SC_LEF MACRO_LEF_FILES; do
  [ -n "${!name:-}" ] || fail "$name is not set, run the check through make"
done
[ -f "$candidate" ] || fail "missing $candidate"
[ -n "$stages" ] && [ -d "$stages" ] || fail "no synthesis stages at '$stages'"
command -v gatesyn > /dev/null || fail "gatesyn not found"
command -v eqcheck > /dev/null || fail "eqcheck not found"

[ -f "$design" ] || fail "missing $design"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || fail "$design unreadable"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")

libraries=()
for library in $LIB_FILES $MACRO_LIB_FILES; do
  [ -f "$library" ] || fail "missing $library"
  libraries+=("$(realpath "$library")")
done

# ------------------------------------------------------------------------------
# Working folder
# ------------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input in in/.
label=$(basename "$candidate")
label=${label%.*}
mkdir -p "$work/$label"
work=$(realpath "$work/$label")
find "$work" -mindepth 1 -delete
mkdir -p "$work/in"
echo "work $work"

newer=()
for source in "${sources[@]}"; do
  [ "$source" -nt "$candidate" ] && newer+=("$source")
done
if [ ${#newer[@]} -gt 0 ]; then
  echo "note: RTL newer than the netlist: ${newer[*]}"
fi

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------

reference_options=()
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for port in "${scan_outputs[@]}"; do
  reference_options+=(--remove-port "$port")
done

gatesyn ref --top "$top" "${reference_options[@]}" --threads "$threads" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
  > "$work/reference.log" 2>&1 || fail "reference failed, see $work/reference.log"
[ -f "$work/in/ref.v" ] || fail "no reference written, see $work/reference.log"
if grep -q '^stop' "$work/in/ref.findings"; then
  fail "reference stopped, see $work/in/ref.findings"
fi

# ------------------------------------------------------------------------------
# Candidate netlist
# ------------------------------------------------------------------------------

netlist=$candidate
if [ "${candidate##*.}" = odb ]; then
  command -v laypnr > /dev/null || fail "laypnr not found"
  netlist=$work/$label.v
  cat > "$work/write_netlist.tcl" <<'EOF'
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEF_FILES) {
    read_lef $lef
}
read_db $::env(LAYOUT_DB)

# Fill, decap and antenna cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
EOF
  LAYOUT_DB=$(realpath "$candidate") LAYOUT_NETLIST=$netlist \
    laypnr -no_init -no_splash -exit -threads "$threads" "$work/write_netlist.tcl" \
    > "$work/write_netlist.log" 2>&1 || fail "writing $candidate as Verilog failed, see $work/write_netlist.log"
  [ -f "$netlist" ] || fail "no netlist written, see $work/write_netlist.log"
fi

# Scan outputs carry the chains in the netlist and a constant in the RTL: the
# copy keeps their nets as plain wires.
python3 - "$netlist" "$work/in/$label.v" "$top" "${scan_outputs[@]}" <<'EOF' || fail "scan outputs not found in $netlist"
import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
if not start:
    sys.exit("no module %s" % top)
header_end = text.index(");", start.end())
header = text[start.start():header_end]
body = text[header_end:]
for port in ports:
    header, count = re.subn(r"\s*,\s*\b%s\b" % port, "", header, count=1)
    if count == 0:
        header, count = re.subn(r"\b%s\b\s*,?" % port, "", header, count=1)
    declaration = r"\boutput(\s+(?:\[[^\]]*\]\s*)?)(%s)\s*;" % port
    body, declared = re.subn(declaration, r"wire\1\2;", body, count=1)
    if count == 0 or declared == 0:
        sys.exit("no output port %s" % port)
open(target, "w").write(text[:start.start()] + header + body)
EOF

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

cp -r "$stages" "$work/in/stages"

quoted() {
  local list=
  for item in "$@"; do list+="${list:+, }'$item'"; done
  echo "$list"
}

constant_map=
for constant in "${constants[@]}"; do
  constant_map+="${constant_map:+, }${constant%%=*}: ${constant#*=}"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$label.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted "${libraries[@]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$constant_map" ]; then
    echo "constants: {$constant_map}"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $wall"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

grep -E 'Verdict:' "$work/eqcheck.out" | sed -E 's/^(\[[^]]*\] ){3}//'
grep -E 'diagnosis:|Found difference for' "$work/eqcheck.out" \
  | sed -E 's/^(\[[^]]*\] ){3}//' | head -n 6

# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
case $code in
  0) echo "PASS ($label against the RTL, $seconds s)"; exit 0 ;;
  1) reason="not equivalent" ;;
  2) reason="no answer" ;;
  3) reason="netlist refused" ;;
  4) reason="job, library or reference refused" ;;
  *) reason="checker could not run" ;;
esac
echo "$reason (exit $code, $seconds s), see $work/eqcheck.out"
echo "FAIL"
exit 1
