#!/usr/bin/env bash
# Writes a revision's SDC from a base SDC, with the core_clk period of the functional mode changed.
# Usage: eco/revision_sdc.sh BASE.sdc PERIOD_PS REVISION > OUT.sdc
set -euo pipefail
base=$1
period=$2
revision=$3

# The test modes keep their 10 ns, so only a base period of 1000 ps is replaced. Every other line,
# the port budgets among them, follows the new value through $core_period.
lines=$(grep -c '^set core_period ' "$base")
if [ "$lines" -ne 1 ]; then
  echo "$base: expected one 'set core_period' line, found $lines" >&2
  exit 1
fi

awk -v period="$period" -v revision="$revision" -v base="$base" '
  NR == 1 {
    sub(/ \(times/, " at the " revision " revision (times")
    print
    print "# Written by eco/revision_sdc.sh from " base "; edit the base, then run make revision-constraints."
    next
  }
  /^set core_period 1000\.0$/ { print "set core_period " period; next }
  /^set core_period / && $3 != "10000.0" { print base ": unexpected period " $3 > "/dev/stderr"; failed = 1 }
  { print }
  END { exit failed }
' "$base"
