#!/bin/sh
# Metal-only ECO 1 on release 1.0's final database: route passes and the router's design-rule
# check of each, every one an OpenROAD run of its own
# Usage: ECO_START=file.odb BUILD_DIR=build/eco1 sh eco/trunk_eco.sh
#        (writes $BUILD_DIR/flow/final.odb with its DEF and netlist)
set -eu

flow=$BUILD_DIR/flow
openroad="openroad -no_init -exit"
mkdir -p "$flow"
rm -f "$flow"/final.* "$flow"/pass* "$flow"/extra_nets.txt
touch "$flow/extra_nets.txt"

# Markers of the start, which the ECO must not add to
DRC_DB=$ECO_START DRC_OUT=$flow/start_drc.rpt $openroad eco/drc_markers.tcl

# Passes
# The router does not hold a special net's shapes to every rule: end-of-line keep-outs and corner
# spacing against the held nets went unseen in the route and were found by sign-off. So each pass
# is checked as a whole, and a held net that a new marker names is routed again with the trunk in
# the next pass, which starts from release 1.0's database again.
pass=1
while :; do
  routed=""
  for reach in 0.35 0.42 none; do
    log=$flow/pass${pass}_$reach.log
    if ECO_RESULT=$flow/pass$pass.odb ECO_REACH=$reach ECO_NETS_FILE=$flow/extra_nets.txt \
        $openroad eco/trunk_reroute.tcl > "$log" 2>&1; then
      routed=$reach
      break
    fi
    grep -q "the route left violations" "$log" || { tail -n 20 "$log"; echo "trunk_eco: pass $pass stopped"; exit 1; }
    echo "trunk_eco: pass $pass with fence $reach left violations"
  done
  [ -n "$routed" ] || { echo "trunk_eco: pass $pass left violations with every fence"; exit 1; }
  grep '^trunk:' "$flow/pass${pass}_$routed.log"

  DRC_DB=$flow/pass$pass.odb DRC_OUT=$flow/pass${pass}_drc.rpt DRC_BASELINE=$flow/start_drc.rpt \
    DRC_NETS=$flow/extra_nets.txt $openroad eco/drc_markers.tcl | grep '^drc:'
  new=$(wc -l < "$flow/pass${pass}_drc.rpt.new")
  [ "$new" -eq 0 ] && break
  cat "$flow/pass${pass}_drc.rpt.new"
  [ "$pass" -lt 4 ] || { echo "trunk_eco: new design-rule markers after $pass passes"; exit 1; }
  sort -u -o "$flow/extra_nets.txt" "$flow/extra_nets.txt"
  pass=$((pass + 1))
done

for kind in odb def v rpt; do
  cp "$flow/pass$pass.$kind" "$flow/final.$kind"
done
echo "trunk_eco: pass $pass accepted, $(wc -l < "$flow/extra_nets.txt") nets routed with the trunk"
