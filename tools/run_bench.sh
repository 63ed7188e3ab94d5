#!/usr/bin/env bash
# =============================================================================
# run_bench.sh   Build the testbench once and run its cases
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# The design file of the variant, as the Makefile exports it for LAYOUT;
# the two-port drop-in's otherwise. Each has a build folder of its own.
design=${DESIGN_FILE:-design.json}
stem=$(basename "$design" .json)
build=build/bench${stem#design}

exec bash tools/run_bench_design.sh "$design" "$build" "$@"
