#!/bin/sh
# Sign-off run of the final layout and the project's own checks on it
# Usage: sh flow/signoff.sh   (SIGNOFF_CONFIG, SIGNOFF_OUT and BUILD_DIR as the Makefile sets them)
set -u

config=${SIGNOFF_CONFIG:-signoff/ccalf_stats.toml}
out=${SIGNOFF_OUT:-build/signoff/ccalf_stats}
flow=${BUILD_DIR:-build}/flow
database=$flow/final.odb
pending=signoff/pending
failed=""

# Each check runs under its key in signoff/pending, a key without a colon
check() {
  key=$1
  shift
  echo "== $key"
  if "$@"; then
    echo "$key: passed"
  else
    echo "$key: FAILED (exit $?)"
    failed="$failed $key"
  fi
}

# The signoff command
# It exits 0 on PASS and on OPEN, where every failure is on the pending list.
check signoff signoff run "$config" --out "$out"

# Own checks
check rules env CHECK_DB="$database" timeout 1800 openroad -no_init -exit scripts/check_rules.tcl
check scan_flush env CHECK_DB="$database" scripts/scan_flush.sh
check four_state scripts/four_state.sh
check slvt env CHECK_DB="$database" timeout 600 openroad -no_init -exit scripts/check_slvt.tcl
check utilization env CHECK_DB="$database" timeout 600 openroad -no_init -exit scripts/check_utilization.tcl

# Verdict
# A failing own check may stand only under its own row in signoff/pending. The signoff command
# has judged its pending rows itself.
unlisted=""
for key in $failed; do
  if [ "$key" != signoff ] && [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    echo "pending: $key"
  else
    unlisted="$unlisted $key"
  fi
done
if [ -n "$unlisted" ]; then
  echo "make signoff: FAIL ($unlisted )"
  exit 1
fi
echo "make signoff: passed, pending:${failed:- none}"
