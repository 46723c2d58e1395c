#!/bin/sh
# Metal-only ECO 1 on the flow's final database: route passes, each in groups of trunk nets,
# the router's design-rule check of each pass, then the hold branches and their check, every one
# an OpenROAD run of its own
# Usage: ECO_START=file.odb BUILD_DIR=build/eco1 [OPENROAD=command] sh eco/trunk_eco.sh
#        (writes $BUILD_DIR/flow/final.odb with its DEF and netlist; OPENROAD as the Makefile
#        sets it, with address-space randomisation off; ECO_RESUME_PASS=n goes on in a stage
#        that stopped after pass n's route: the files of passes 1 to n are kept, and pass n starts
#        at its design-rule check)
set -eu

flow=$BUILD_DIR/flow
openroad=${OPENROAD:-setarch $(uname -m) -R openroad -no_init -exit}
mkdir -p "$flow"
resume=${ECO_RESUME_PASS:-0}
if [ "$resume" -eq 0 ]; then
  rm -f "$flow"/final.odb "$flow"/final.def "$flow"/final.v "$flow"/final.rpt "$flow"/pass* "$flow"/branch* \
    "$flow"/extra_nets.txt "$flow"/persist_markers.txt
  touch "$flow/extra_nets.txt" "$flow/persist_markers.txt" "$flow/branch_markers.txt"

  # Markers of the start, which the ECO must not add to
  DRC_DB=$ECO_START DRC_OUT=$flow/start_drc.rpt $openroad eco/drc_markers.tcl
else
  for file in start_drc.rpt extra_nets.txt persist_markers.txt pass$resume.odb pass$resume.def \
    pass$resume.v pass$resume.rpt; do
    [ -f "$flow/$file" ] || { echo "trunk_eco: resume at pass $resume without $flow/$file"; exit 1; }
  done
  rm -f "$flow"/final.odb "$flow"/final.def "$flow"/final.v "$flow"/final.rpt "$flow"/branch*
  touch "$flow/branch_markers.txt"
  echo "trunk_eco: going on at pass $resume's design-rule check"
fi

# One group's route, with a fence of 0.35 um, then 0.42 um, then the guides alone
route_group() {
  for reach in 0.35 0.42 none; do
    log=$flow/pass${1}_g${2}_$reach.log
    if ECO_START=$3 ECO_RESULT=$flow/pass${1}_g$2.odb ECO_REACH=$reach ECO_GROUP=$2 \
        ECO_NETS_FILE=$flow/extra_nets.txt ECO_PERSIST_FILE=$flow/persist_markers.txt \
        $openroad eco/trunk_reroute.tcl > "$log" 2>&1; then
      grep '^trunk:' "$log"
      return 0
    fi
    grep -q "the route left violations" "$log" || { tail -n 20 "$log"; echo "trunk_eco: pass $1 group $2 stopped"; exit 1; }
    echo "trunk_eco: pass $1 group $2 with fence $reach left violations"
  done
  echo "trunk_eco: pass $1 group $2 left violations with every fence"
  exit 1
}

# Trunk wires below M5 away from their net's pins, which the router's check does not see: the
# trunk rule's report on a pass, as marker lines of their net, blocked in the next pass. On the
# first build of the release 2.0 base, a pass without new markers kept four such stubs, one an M4
# strap between two gates' clock pins.
trunk_stubs() {
  log=$flow/pass${1}_rule.log
  # The check ends with status 1 when it finds wires; any other ending is a failure of the stage
  status=0
  CHECK_DB=$flow/pass$1.odb CHECK_RULES=trunk $openroad scripts/check_rules.tcl > "$log" 2>&1 || status=$?
  count=$(sed -n 's/^rule trunk: \([0-9]*\) wires below M5 away from the nets. pins$/\1/p' "$log")
  [ -n "$count" ] || { tail -n 20 "$log"; echo "trunk_eco: no trunk rule count in $log"; exit 1; }
  if ! { [ "$status" -eq 0 ] && [ "$count" -eq 0 ] && grep -q '^rules: PASS' "$log"; } &&
     ! { [ "$status" -eq 1 ] && [ "$count" -gt 0 ] && grep -q "^rules: FAIL $count violations" "$log"; }; then
    tail -n 20 "$log"
    echo "trunk_eco: the trunk rule check ended with status $status and $count wires"
    exit 1
  fi
  sed -n 's/^  \([^ :]*\): \(M[1-4]\) (\([-0-9.]*\) \([-0-9.]*\)) to (\([-0-9.]*\) \([-0-9.]*\))$/\1 | \2 \3 \4 \5 \6/p' \
    "$log" > "$flow/pass${1}_stubs.txt"
  listed=$(wc -l < "$flow/pass${1}_stubs.txt")
  if [ "$count" -gt 0 ] && [ "$listed" -eq 0 ]; then
    echo "trunk_eco: $count trunk stubs in $log, none read"
    exit 1
  fi
  echo "trunk_eco: pass $1 keeps $count trunk wires below M5 away from their pins"
}

# Passes
# The router does not hold a special net's shapes to every rule: end-of-line keep-outs and corner
# spacing against the held nets went unseen in the route and were found by sign-off. So each pass
# is checked as a whole, and a held net that a new marker names is routed again in the next pass
# with the group of the trunk net that the marker names with it. A marker that comes back after
# its nets were routed together is blocked in the next pass. Every pass starts from the flow's final
# database again; at most six passes.
pass=$((resume > 0 ? resume : 1))
while :; do
  groups=$(sed -n 's/^trunk: group 1 of \([0-9]*\),.*/\1/p' "$flow/pass${pass}_g1.rpt" 2>/dev/null || true)
  if [ "$pass" -ne "$resume" ]; then
    route_group $pass 1 "$ECO_START"
    groups=$(sed -n 's/^trunk: group 1 of \([0-9]*\),.*/\1/p' "$flow/pass${pass}_g1.rpt")
    [ -n "$groups" ] || { echo "trunk_eco: no group count in $flow/pass${pass}_g1.rpt"; exit 1; }
    group=2
    while [ "$group" -le "$groups" ]; do
      route_group $pass $group "$flow/pass${pass}_g$((group - 1)).odb"
      group=$((group + 1))
    done
    for kind in odb def v rpt; do
      cp "$flow/pass${pass}_g$groups.$kind" "$flow/pass$pass.$kind"
    done
  fi
  [ -n "$groups" ] || { echo "trunk_eco: no group count for pass $pass"; exit 1; }

  DRC_DB=$flow/pass$pass.odb DRC_OUT=$flow/pass${pass}_drc.rpt DRC_BASELINE=$flow/start_drc.rpt \
    DRC_NETS=$flow/extra_nets.txt DRC_PERSIST=$flow/persist_markers.txt $openroad eco/drc_markers.tcl | grep '^drc:'
  new=$(wc -l < "$flow/pass${pass}_drc.rpt.new")
  if [ "$new" -eq 0 ]; then
    trunk_stubs $pass
    [ -s "$flow/pass${pass}_stubs.txt" ] || break
    cat "$flow/pass${pass}_stubs.txt" >> "$flow/persist_markers.txt"
  fi
  cat "$flow/pass${pass}_drc.rpt.new"
  [ ! -f "$flow/pass${pass}_stubs.txt" ] || cat "$flow/pass${pass}_stubs.txt"
  [ "$pass" -lt 6 ] || { echo "trunk_eco: new design-rule markers or trunk stubs after $pass passes"; exit 1; }
  sort -u -o "$flow/extra_nets.txt" "$flow/extra_nets.txt"
  sort -u -o "$flow/persist_markers.txt" "$flow/persist_markers.txt"
  pass=$((pass + 1))
done

echo "trunk_eco: pass $pass accepted in $groups groups, $(wc -l < "$flow/extra_nets.txt") marker lines routed again"

# Hold branches on the handshake nets into the ring node's synchronizers, checked as a whole too;
# a marker that a run adds is blocked in the next run, at most four runs. A base that meets hold
# with cells goes without them (ECO_HOLD_BRANCHES=0).
if [ "${ECO_HOLD_BRANCHES:-1}" = 0 ]; then
  for kind in odb def v rpt; do
    cp "$flow/pass$pass.$kind" "$flow/branch.$kind"
  done
  echo "trunk_eco: no hold branches"
else
  attempt=1
  while :; do
    ECO_START=$flow/pass$pass.odb ECO_RESULT=$flow/branch.odb ECO_BLOCKS_FILE=$flow/branch_markers.txt \
      $openroad eco/hold_branch.tcl > "$flow/branch$attempt.log" 2>&1 ||
      { tail -n 20 "$flow/branch$attempt.log"; echo "trunk_eco: hold branches stopped"; exit 1; }
    grep '^branch:' "$flow/branch$attempt.log"
    DRC_DB=$flow/branch.odb DRC_OUT=$flow/branch_drc.rpt DRC_BASELINE=$flow/start_drc.rpt \
      DRC_NETS=$flow/branch_markers.txt $openroad eco/drc_markers.tcl | grep '^drc:'
    [ "$(wc -l < "$flow/branch_drc.rpt.new")" -eq 0 ] && break
    cat "$flow/branch_drc.rpt.new"
    [ "$attempt" -lt 4 ] || { echo "trunk_eco: new design-rule markers after $attempt runs of the hold branches"; exit 1; }
    attempt=$((attempt + 1))
  done
fi

for kind in odb def v rpt; do
  cp "$flow/branch.$kind" "$flow/final.$kind"
done
echo "trunk_eco: done"
