#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command on each, then the project's own checks.
# Keeps going after a failure and ends with one summary line. Misses stand in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="${log_dir}/${name}.log"
  local start=$SECONDS
  echo "== ${name}: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s), last lines of ${log}:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

# A whole sign-off run passes here only with SIGNOFF PASS. Its verdict and failed items are echoed.
signoff_level() {
  local level=$1
  step "signoff_${level}" bash -c \
    'signoff run "signoff/$1.toml" -j 4 | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"' _ "$level"
  grep -E "^(SIGNOFF|  *(FAIL|OPEN))" "${log_dir}/signoff_${level}.log" | sed 's/^/   | /' || true
}

# Partitions first: the top reads their views, their GDS and their sign-off reports.
for level in hrw_lane hrw_rules; do
  step "layout_${level}" make "abstract-${level}"
  signoff_level "$level"
done
step layout_hrw_top make final-hrw_top
signoff_level hrw_top

# The project's own checks
for level in hrw_lane hrw_rules hrw_top; do
  step "equivalence_${level}" make "equivalence-final-${level}"
  step "scan_flush_${level}" make "scan-flush-${level}"
  step "physical_${level}" make "physical-checks-${level}"
done
step reset_unknown make reset-x
step flat_timing make flat-timing

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
