#!/bin/sh
# Sign-off run of the final layout and the project's own checks on it
# Usage: sh flow/signoff.sh [KEY...]   (SIGNOFF_CONFIG, SIGNOFF_OUT and BUILD_DIR as the Makefile sets them,
#        SIGNOFF_JOBS the cores, SIGNOFF_FLAGS more flags such as --record; with keys, only those
#        own checks run, and any failure fails; OWN_CHECKS_EXTRA adds the spare-cell check on a
#        base that has spares)
set -u

config=${SIGNOFF_CONFIG:-signoff/ccalf_stats.toml}
out=${SIGNOFF_OUT:-build/signoff/ccalf_stats}
pending=signoff/pending
own_keys="check_rules scan_flush four_state slvt utilization clock_slew spares"
failed=""

if [ $# -gt 0 ]; then
  keys=$*
  for key in $keys; do
    case " $own_keys " in
      *" $key "*) ;;
      *) echo "signoff.sh: $key is not an own check ($own_keys)"; exit 1 ;;
    esac
  done
else
  keys="signoff check_rules scan_flush four_state slvt utilization clock_slew ${OWN_CHECKS_EXTRA:-}"
fi

# Each check runs under its key in signoff/pending, a key without a colon. The checks read the
# final layout under BUILD_DIR by default, build/eco1 for the ECO's level.
check() {
  key=$1
  shift
  case " $keys " in *" $key "*) ;; *) return 0 ;; esac
  echo "== $key"
  if "$@"; then
    echo "$key: passed"
  else
    echo "$key: FAILED (exit $?)"
    failed="$failed $key"
  fi
}

# The three rule reports, kept beside the sign-off folder, which every signoff run empties
rules_report=${BUILD_DIR:-build}/signoff/rules.rpt
rules() {
  mkdir -p "$(dirname "$rules_report")"
  timeout 1800 openroad -no_init -exit scripts/check_rules.tcl > "$rules_report" 2>&1
  status=$?
  grep -E '^(rule|rules|  )' "$rules_report"
  return $status
}

# Clock-tree slew, one session for each corner and mode
clock_slew() {
  status=0
  for corner in SS TT FF; do
    for mode in func shift; do
      env CORNER=$corner MODE=$mode timeout 900 openroad -no_init -exit scripts/check_clock_slew.tcl || status=1
    done
  done
  return $status
}

# The signoff command
# It exits 0 on PASS and on OPEN, where every failure is on the pending list.
check signoff signoff run "$config" --out "$out" -j "${SIGNOFF_JOBS:-12}" ${SIGNOFF_FLAGS:-}

# Own checks
check check_rules rules
check scan_flush timeout 3600 scripts/scan_flush.sh
check four_state timeout 1200 scripts/four_state.sh
check slvt timeout 600 openroad -no_init -exit scripts/check_slvt.tcl
check utilization timeout 600 openroad -no_init -exit scripts/check_utilization.tcl
check clock_slew clock_slew
check spares timeout 600 openroad -no_init -exit scripts/check_spares.tcl

# Verdict
# A failing own check may stand only under its row in signoff/pending, keyed LEVEL.CHECK by the
# configuration's name. The signoff command
# has judged its pending rows itself. Checks named on the command line are judged alone.
if [ $# -gt 0 ]; then
  [ -z "$failed" ] || { echo "own checks: FAIL ($failed )"; exit 1; }
  echo "own checks: passed ($keys)"
  exit 0
fi
level=$(basename "$config" .toml)
unlisted=""
for key in $failed; do
  if [ "$key" != signoff ] && [ -f "$pending" ] && grep -q "^$level\.$key[[:space:]]" "$pending"; then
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
