#!/usr/bin/env bash
# ==============================================================================
# ci.sh : the checks of every landing, counted
# ==============================================================================
set -u
cd "$(dirname "$0")/.."

config=signoff/ventoux_mac.toml
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# A sign-off run passes here with PASS, OPEN or PARTIAL as its verdict
signoff_step() {
  local name=$1
  shift
  signoff run "$config" "$@" > "$logs/$name.verdict" 2>&1
  local code=$?
  cat "$logs/$name.verdict"
  [ $code -eq 0 ] && tail -n 1 "$logs/$name.verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Model and function
step model-selftest python3 model/test_model.py
step cases make check-cases
step cordic-compare make cordic-compare
step signoff-function signoff_step function --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step sp-bench make LAYOUT=sp bench
step line-periods make line-periods
step sp-line-periods make LAYOUT=sp line-periods

# Resets at a frame mark, and release 1.4's mutant survivors
step reset-cases make reset-cases
step reset-cases-verilator make reset-cases-verilator
step mutant-tests make mutant-tests
step mutant-proofs make mutant-proofs

# Memory self-test against faulty SRAMs, and its check seen to fail
step mbist-faults make mbist-faults
step mbist-faults-verilator make mbist-faults-verilator
step mbist-faults-selftest make mbist-faults-selftest
step mbist-faults-mutants make mbist-faults-mutants

# The same on the single-port derivative, with its forced collision
step sp-mbist-faults make LAYOUT=sp mbist-faults
step sp-mbist-faults-verilator make LAYOUT=sp mbist-faults-verilator
step sp-mbist-faults-collision make LAYOUT=sp mbist-faults-collision
step sp-mbist-faults-mutants make LAYOUT=sp mbist-faults-mutants
step sp-mbist-faults-synth make LAYOUT=sp mbist-faults-synth

# Flow through placement, then its netlist
step flow make ci-flow
step equivalence make equivalence
step constant-flops make check-constant-flops
step reset-xcheck-netlist make reset-xcheck
step mbist-faults-synth make mbist-faults-synth
step scan-shift make scan-shift
step signoff-early signoff_step early --early build/ventoux_mac/place.def
step floorplan-rules make check-floorplan
step floorplan-rules-selftest make check-floorplan-selftest
step floorplan-targets-selftest make check-floorplan-target-selftest

# The compact layout through placement, from the same netlist
config=signoff/ventoux_mac_compact.toml
step compact-flow make LAYOUT=compact ci-flow
step compact-equivalence make LAYOUT=compact equivalence
step compact-scan-shift make LAYOUT=compact scan-shift
step compact-signoff-early signoff_step compact-early --early build/ventoux_mac-compact/place.def
step compact-floorplan-rules make LAYOUT=compact check-floorplan
step compact-floorplan-targets-selftest make LAYOUT=compact check-floorplan-target-selftest

# The single-port derivative through placement, from its own netlist
config=signoff/ventoux_mac_sp.toml
step sp-signoff-function signoff_step sp-function --only lock,design,bench,coverage,mutants --out build/signoff/ci-sp-function
step sp-flow make LAYOUT=sp ci-flow
step sp-equivalence make LAYOUT=sp equivalence
step sp-scan-shift make LAYOUT=sp scan-shift
step sp-signoff-early signoff_step sp-early --early build/ventoux_mac-sp/place.def
step sp-floorplan-rules make LAYOUT=sp check-floorplan
step sp-floorplan-targets-selftest make LAYOUT=sp check-floorplan-target-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
