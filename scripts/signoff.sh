#!/usr/bin/env bash
# Builds both revisions of every level to GDS: the 1.0 GHz base by the flow, and the 1.04 GHz
# revision by timing-ECO rounds on the base's routed layouts. Runs the sign-off command whole on
# all six configurations, and the project's own checks on both revisions.
# Keeps going after a failure and ends with one summary line. Misses stand in signoff/pending.
#
# RELEASE_RUN names the run in the hand-off manifests (RELEASE_RUN=release-N make signoff).
#
# Jobs: the partitions side by side, then the top's layout beside the partitions' sign-off runs
# and rounds, then the two tops' sign-off runs side by side with the own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-logs
status_dir=${log_dir}/status
rm -rf "$status_dir"
mkdir -p "$status_dir"
partition_jobs=${SIGNOFF_PARTITION_JOBS:-3}
top_jobs=${SIGNOFF_TOP_JOBS:-6}

# Each step leaves its verdict in the status folder, so that steps can run side by side.
step() {
  local name=$1
  shift
  local log="${log_dir}/${name}.log"
  local start=$SECONDS
  echo "== ${name}: $*"
  if "$@" > "$log" 2>&1; then
    echo passed > "${status_dir}/${name}"
    echo "   ${name} ok ($((SECONDS - start)) s)"
  else
    echo failed > "${status_dir}/${name}"
    {
      echo "   ${name} FAILED ($((SECONDS - start)) s), last lines of ${log}:"
      tail -15 "$log" | sed 's/^/   | /'
    }
  fi
}

# A whole sign-off run passes here only with SIGNOFF PASS; SIGNOFF OPEN (every failure on the
# pending list) is counted as open, anything else as failed. Its verdict and failed items are echoed.
signoff_config() {
  local name=$1 jobs=$2
  local log="${log_dir}/signoff_${name}.log"
  local start=$SECONDS
  echo "== signoff_${name}: signoff run signoff/${name}.toml -j ${jobs}"
  signoff run "signoff/${name}.toml" -j "$jobs" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^SIGNOFF " "$log" | tail -1)
  case "$verdict" in
    "SIGNOFF PASS"*) echo passed > "${status_dir}/signoff_${name}" ;;
    "SIGNOFF OPEN"*) echo open > "${status_dir}/signoff_${name}" ;;
    *) echo failed > "${status_dir}/signoff_${name}" ;;
  esac
  echo "   signoff_${name} $(cat "${status_dir}/signoff_${name}") ($((SECONDS - start)) s): ${verdict:-no verdict}"
  grep -E "^ *(FAIL|OPEN|ERROR) " "$log" | sed 's/^/   | /' || true
}

base_checks() {
  local level=$1
  step "equivalence_${level}" make "equivalence-final-${level}"
  step "scan_flush_${level}" make "scan-flush-${level}"
  step "physical_${level}" make "physical-checks-${level}"
}

revision_checks() {
  local level=$1
  step "eco_count_${level}" make "eco-count-${level}"
  step "eco_equivalence_${level}" make "eco-equivalence-${level}"
  step "revision_scan_flush_${level}" make "revision-scan-flush-${level}"
  step "revision_physical_${level}" make "revision-physical-checks-${level}"
}

# Partition layouts side by side; each pins its own thread count.
step layout_hrw_lane make abstract-hrw_lane &
step layout_hrw_rules make abstract-hrw_rules &
wait

# The revision's constraints and design files, once, before the rounds that read them run side by side
step revision_inputs make revision-constraints revision-designs

# The top's layout needs only the partitions' views. Beside it: the partitions' sign-off, and their
# rounds for the revision (each first times its base at the revision's clock).
step layout_hrw_top make final-hrw_top &
top_layout=$!
signoff_config hrw_lane "$partition_jobs" &
lane_signoff=$!
signoff_config hrw_rules "$partition_jobs" &
rules_signoff=$!
(
  step eco_hrw_lane make eco-hrw_lane SIGNOFF_JOBS=2 &
  step eco_hrw_rules make eco-hrw_rules SIGNOFF_JOBS=2 &
  wait
) &
partition_rounds=$!
wait "$partition_rounds"
signoff_config hrw_lane_eco "$partition_jobs" &
lane_eco_signoff=$!
signoff_config hrw_rules_eco 2 &
rules_eco_signoff=$!

# The top's round needs its base layout and the partitions' revised views. The base's own checks
# run beside it.
wait "$top_layout"
step eco_hrw_top make eco-hrw_top SIGNOFF_JOBS=4 &
top_round=$!
(
  for level in hrw_lane hrw_rules hrw_top; do
    base_checks "$level"
  done
  step reset_unknown make reset-x
  step flat_timing make flat-timing
) &
base_checks_job=$!

# A top's sign-off reads its partitions' sign-off reports.
wait "$lane_signoff" "$rules_signoff"
signoff_config hrw_top "$top_jobs" &
top_signoff=$!
wait "$top_round" "$lane_eco_signoff" "$rules_eco_signoff"
signoff_config hrw_top_eco "$top_jobs" &
top_eco_signoff=$!

# The revision's own checks beside the tops' sign-off runs
wait "$base_checks_job"
for level in hrw_lane hrw_rules hrw_top; do
  revision_checks "$level"
done
step revision_flat_timing make revision-flat-timing
wait

# The views for chip integration of both revisions, once nothing reads the layouts
step handoff make handoff HANDOFF_RUN="${RELEASE_RUN:-}"

passed=$(grep -lx passed "$status_dir"/* | wc -l)
open_steps=$(grep -lx open "$status_dir"/* | xargs -r -n1 basename | tr '\n' ' ')
failures=$(grep -lx failed "$status_dir"/* | xargs -r -n1 basename | tr '\n' ' ')
open_count=$(echo $open_steps | wc -w)
failed=$(echo $failures | wc -w)
echo
if [ "$open_count" -gt 0 ]; then
  echo "open steps (failures on the pending list only): ${open_steps}"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures}"
fi
echo "signoff: ${passed} passed, ${open_count} open, ${failed} failed"
[ "$open_count" -eq 0 ] && [ "$failed" -eq 0 ]
