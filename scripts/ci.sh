#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with one summary line.
#
# After the quick checks, two groups run side by side, since neither reads what the other writes:
# the simulation group (the sign-off command's bench, coverage and mutants checks of the top and the
# lane, the four-state runs, the extra bench runs and the bench at two lookups per lane) and the
# implementation group (reset check, synthesis, the lane's placement and its checks, the early
# sign-off checks, then the rule partition's bench checks). Each step still runs whole and is counted
# on its own.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
status_dir=build/ci/status
rm -rf "$status_dir"
mkdir -p "$status_dir"
order=()

# A step's report is printed in one piece when it ends, so that the groups' lines do not mix.
step() {
  local name=$1
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  local report
  if "$@" > "$log" 2>&1; then
    echo passed > "${status_dir}/${name}"
    report=$(printf '== %s: %s\n   ok (%d s)' "$name" "$*" $((SECONDS - start)))
  else
    echo failed > "${status_dir}/${name}"
    report=$(printf '== %s: %s\n   FAILED (%d s), last lines of %s:\n%s' "$name" "$*" $((SECONDS - start)) \
      "$log" "$(tail -25 "$log" | sed 's/^/   | /')")
  fi
  echo "$report"
}

# Sign-off verdicts: OPEN and PARTIAL pass here, since open items stand in signoff/pending
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# The sign-off command's lock, design, bench, coverage and mutants checks of one level
bench_level() {
  signoff_step "bench_$1" run "signoff/$1.toml" --only lock,design,bench,coverage,mutants -j 8 \
    --out "build/signoff/ci_$1"
}

# Every step's name, in the order of the summary; a step that leaves no status fails.
order=(lock model lint lint_two_lookups bench_hrw_top bench_hrw_lane bench_hrw_rules bench_four_state bench_extra
  bench_two_lookups reset_unknown reset_unknown_case synth_rules synth_top flow_lane physical_checks_case eco_count_case
  early_lane early_rules early_top)

# Locked limits
step lock signoff lock

# Reference model against its own cases
step model make model-check

# Elaboration at both sizes
step lint make lint-hrw_top
step lint_two_lookups make lint-rl2

# Simulation group: design rules, bench, coverage and mutants at every level (coverage since the RTL
# freeze), the same runs in four-state simulation, the bench runs beyond the sign-off command's list, and
# the lookup order at two lookups per lane
(
  for level in hrw_top hrw_lane; do
    bench_level "$level"
  done
  step bench_four_state make bench-four-state
  step bench_extra make bench-extra
  step bench_two_lookups make bench-rl2
) &
simulation=$!

# Implementation group
(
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

  # The rule partition's bench, coverage and mutants checks, here since this group ends first
  bench_level hrw_rules
) &
implementation=$!
wait "$simulation" "$implementation"

passed=0
failures=()
for name in "${order[@]}"; do
  if [ "$(cat "${status_dir}/${name}" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
extra=$(comm -13 <(printf '%s\n' "${order[@]}" | sort) <(ls "$status_dir" | sort))
if [ -n "$extra" ]; then
  echo "steps missing from the summary's list: ${extra}"
  failures+=($extra)
fi
failed=${#failures[@]}
echo
open_runs=$(grep -h "^OPEN " build/ci/*.log 2>/dev/null)
if [ -n "$open_runs" ]; then
  echo "open misses, each with its row in signoff/pending:"
  echo "$open_runs" | sed 's/^/  /'
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
