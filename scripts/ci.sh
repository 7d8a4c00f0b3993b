#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=""

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local begin=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: pass ($((SECONDS - begin)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name: FAIL ($((SECONDS - begin)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A sign-off run passes on PASS, OPEN (misses all listed) or PARTIAL
signoff_step() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" -j "$JOBS" "$@" | tee "$log.verdict"
  local status=${PIPESTATUS[0]}
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log.verdict" || return 1
  return "$status"
}

# Lock, design and testbench, with mutants and coverage
step lock_design_bench signoff_step signoff/bing_olivine.toml "$OUT/function" \
  --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# The unit bench of the error monitor's count and readback, and its failing case
step monitor_unit make monitor-unit
step monitor_unit_fails make monitor-unit-fails

# The unit bench of the macro wrapper's read gate, and its planted faults
step sram_gate_unit make sram-gate-unit
step sram_gate_unit_fails make sram-gate-unit-fails

# The release steps fail on a commit that the history lacks and on a
# checksum that differs from the release note's
step release_fails make release11-fails
step release12_fails make release12-fails
step release13_fails make release13-fails

# Layout through global and detailed placement
step place make place THREADS="$JOBS"

# Floorplan and scan targets of the placed design, and the check failing a bad case
step layout_check make check
step layout_check_fails make check-fails

# Every cell on its domain's supply and every crossing through a clamp
step domain_check make check-domains-placed
step domain_check_fails make check-domains-fails

# The synthesized netlist equal to the RTL, and a changed netlist found different
step equivalence make equiv NETLIST=build/synth/bing_olivine.v
step equivalence_fails make equiv-bad NETLIST=build/synth/bing_olivine.v

# The placed netlist equal to the synthesized one, and a swapped gate and a
# clone gate on another gate's enable found different
step equivalence_placed make equiv-placed
step equivalence_placed_fails make equiv-placed-bad

# Constraints of every mode on the placed layout
step early signoff_step signoff/bing_olivine.toml "$OUT/early" \
  --early build/bing_olivine/placed.def --out build/signoff/ci-early

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
