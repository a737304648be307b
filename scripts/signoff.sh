#!/usr/bin/env bash
# Builds every level to GDS, runs the sign-off command on each, then the project's own checks.
# Keeps going after a failure and ends with one summary line. Misses stand in signoff/pending.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-logs
status_dir=${log_dir}/status
rm -rf "$status_dir"
mkdir -p "$status_dir"
signoff_jobs=${SIGNOFF_JOBS:-4}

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

# A whole sign-off run passes here only with SIGNOFF PASS. Its verdict and failed items are echoed.
signoff_level() {
  local level=$1
  step "signoff_${level}" bash -c \
    'signoff run "signoff/$1.toml" -j "$2" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"' \
    _ "$level" "$signoff_jobs"
  grep -E "^(SIGNOFF|  *(FAIL|OPEN))" "${log_dir}/signoff_${level}.log" | sed 's/^/   | /' || true
}

own_checks() {
  local level=$1
  step "equivalence_${level}" make "equivalence-final-${level}"
  step "scan_flush_${level}" make "scan-flush-${level}"
  step "physical_${level}" make "physical-checks-${level}"
}

# Partition layouts side by side; each pins its own thread count.
step layout_hrw_lane make abstract-hrw_lane &
step layout_hrw_rules make abstract-hrw_rules &
wait

# The top's layout needs only the partitions' views. Its sign-off needs their sign-off reports.
signoff_level hrw_lane &
signoff_level hrw_rules &
step layout_hrw_top make final-hrw_top
wait
signoff_level hrw_top &

# The project's own checks, beside the top's sign-off
for level in hrw_lane hrw_rules hrw_top; do
  own_checks "$level"
done
step reset_unknown make reset-x
step flat_timing make flat-timing
wait

passed=$(grep -lx passed "$status_dir"/* | wc -l)
failures=$(grep -lx failed "$status_dir"/* | xargs -r -n1 basename | tr '\n' ' ')
failed=$(echo $failures | wc -w)
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
