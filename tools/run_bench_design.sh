#!/usr/bin/env bash
# =============================================================================
# run_bench_design.sh   Testbench runs of one design description
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

if [ $# -lt 2 ]; then
  echo "usage: $0 DESIGN_JSON BUILD_DIR [TEST ...]"
  exit 1
fi
design=$1
build=$2
shift 2

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  exit 1
fi
if [ ! -f "$design" ]; then
  echo "missing design description $design"
  exit 1
fi

# sources, top and runs from the description
listing=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
for path in design["files"] + bench["files"]:
    print("file", path)
for entry in bench["plusargs"]:
    print("run", entry)' "$design") || { echo "cannot read $design"; exit 1; }

top=$(sed -n 's/^top //p' <<< "$listing")
mapfile -t sources < <(sed -n 's/^file //p' <<< "$listing")
mapfile -t runs < <(sed -n 's/^run //p' <<< "$listing")
if [ -z "$top" ] || [ ${#sources[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "no bench top, sources or runs in $design"
  exit 1
fi

# the kit's models of the description's SRAMs and of the cells
models=$(python3 scripts/design_sources.py "$design" --macros --cells) || exit 1
mapfile -t -O ${#sources[@]} sources <<< "$models"
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    exit 1
  fi
done

# build
mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --top-module "$top" --Mdir "$build/obj" -o "$top" \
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

# runs, each entry's words as plusargs, optionally only the named tests
period_ns=$(python3 -c 'import json, sys
print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' "$design") || exit 1
passed=0
failed=0
for entry in "${runs[@]}"; do
  read -r -a arguments <<< "$entry"
  test=""
  for argument in "${arguments[@]}"; do
    case "$argument" in
      +test=*) test=${argument#+test=} ;;
    esac
  done
  if [ -z "$test" ]; then
    echo "no +test= in the run '$entry'"
    failed=$((failed + 1))
    continue
  fi
  if [ $# -gt 0 ] && [[ " $* " != *" $test "* ]]; then
    continue
  fi

  log=$build/$test.log
  timeout 300 "$build/obj/$top" "${arguments[@]}" +period_ns="$period_ns" > "$log" 2>&1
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
  printf '%-11s %s%s\n' "$test" "$last" "${figure:+, $figure}"
done

echo "$passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
