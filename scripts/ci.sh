#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "== ${name}: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s), last lines of ${log}:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# Sign-off verdicts: OPEN and PARTIAL pass here, since open items stand in signoff/pending
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# Locked limits
step lock signoff lock

# Reference model against its own cases
step model make model-check

# Elaboration at both sizes
step lint make lint-hrw_top
step lint_two_lookups make lint-rl2

# Design rules, bench, coverage and mutants at every level (coverage since the RTL freeze)
for level in hrw_top hrw_lane hrw_rules; do
  signoff_step "bench_${level}" run "signoff/${level}.toml" --only lock,design,bench,coverage,mutants -j 8 \
    --out "build/signoff/ci_${level}"
done

# The same runs in four-state simulation
step bench_four_state make bench-four-state

# Bench runs beyond the sign-off command's list
step bench_extra make bench-extra

# No control output unknown after reset, at every level, and the check failing on a lane without one reset
step reset_unknown make reset-x
step reset_unknown_case make reset-x-case

# Synthesis of every level, the lane placed and proved equal to its RTL
step synth_rules make synth-hrw_rules
step synth_top make synth-hrw_top
step flow_lane make ci-flow
step physical_checks_case make physical-checks-case
step eco_count_case make eco-count-case ECO_COUNT_BASE=build/pnr/hrw_lane/3_2_stitch.def

# Constraints and taps before routing at every level
signoff_step early_lane run signoff/hrw_lane.toml --early build/pnr/hrw_lane/3_2_stitch.def -j 8
signoff_step early_rules run signoff/hrw_rules.toml --early build/syn/hrw_rules/hrw_rules.v -j 8
signoff_step early_top run signoff/hrw_top.toml --early build/syn/hrw_top/hrw_top.v -j 8

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
