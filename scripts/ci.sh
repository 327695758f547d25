#!/bin/bash
# Landing checks: the sign-off function checks with coverage and mutants on the top's
# configuration, which holds the whole testbench, the slice's design check, the slice flow
# through global placement, its equivalence proof, the early sign-off runs, the floorplan
# check and the B1 patches. Every step runs; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED after $((SECONDS - start)) s"
  fi
}

# A verdict of PASS, PARTIAL or OPEN with exit 0 passes; FAIL and ERROR do not.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "build/signoff/$out" 2>&1 | tail -40
  return "${PIPESTATUS[0]}"
}

mkdir -p build

step "function checks, top" signoff_step ci_top signoff/fle_top.toml --only lock,design,bench,coverage,mutants
step "design check, slice" signoff_step ci_slice signoff/fle_slice.toml --only lock,design
step "slice flow through global placement" make slice-place
step "slice equivalence after placement" make equiv-slice
step "floorplan and scan check, slice" make check-floorplan
step "floorplan check fails on a bad floorplan" make check-floorplan-bad
step "early sign-off, slice" signoff_step ci_slice_early signoff/fle_slice.toml --early build/layout/fle_slice/3_place.def
step "synthesis of the top" make synth-top
step "early sign-off, top" signoff_step ci_top_early signoff/fle_top.toml --early build/synth/fle_top.v
step "B1 patches apply to a copy" make b1-sources
step "B1 patch check fails on a stale patch" make b1-sources-bad

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
