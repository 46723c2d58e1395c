#!/bin/bash
# Hold-cell census of a release's layout: hold-cell names of every checkpoint, the six scenes
# (func and shift at SS, TT and FF) three sessions at a time, and the merge
# Usage: scripts/hold_census.sh   (CENSUS_BUILD=the release's build folder, default build;
#        CENSUS_WORK=folder for tables and logs, default CENSUS_BUILD/census;
#        CENSUS_SPEF_DIR=folder of SS.spef, TT.spef and FF.spef, default the sign-off release's;
#        CENSUS_LAYOUT=the final database, default ECO 1's; CENSUS_STAGES=the flow's
#        checkpoints under CENSUS_BUILD/flow in their order)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${CENSUS_BUILD:-${BUILD_DIR:-build}}
work=${CENSUS_WORK:-$build/census}
spef_dir=${CENSUS_SPEF_DIR:-$build/signoff/release/parasitics}
layout=${CENSUS_LAYOUT:-$build/eco1/flow/final.odb}
stages=${CENSUS_STAGES:-cts route eco1 eco2 final}

fail() {
  echo "hold census: FAIL $*"
  exit 1
}

# Runs one session under a time limit with its output in a log; any exit but 0 fails the census
run() {
  log=$1
  shift
  timeout 1500 "$@" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    tail -n 5 "$log"
    [ $status -eq 124 ] && fail "timed out after 1500 s (log in $log)"
    fail "exit $status (log in $log)"
  fi
  grep '^hold census' "$log"
}

command -v openroad > /dev/null || fail "openroad not found"
for file in "$layout" "$spef_dir"/{SS,TT,FF}.spef; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work/logs"
start=$(date +%s)

# Names by checkpoint, the final layout last
names=()
for stage in $stages layout; do
  database=$build/flow/$stage.odb
  [ "$stage" = layout ] && database=$layout
  [ -f "$database" ] || fail "$database not found"
  early=$([ "$stage" = layout ] && echo 0 || echo 1)
  CENSUS_EARLY=$early MODE=names CENSUS_DB=$database CENSUS_OUT=$work/names_$stage.tsv \
    run "$work/logs/names_$stage.log" openroad -no_init -exit scripts/hold_census.tcl
  names+=(--names "$stage=$work/names_$stage.tsv")
done

# Scenes, one corner and mode a session
# Each session takes 4 threads, so three at once stay within 12.
scenes=()
for mode in func shift; do
  pids=()
  for corner in SS TT FF; do
    scene=${mode}_$corner
    CENSUS_DB=$layout CENSUS_SPEF=$spef_dir/$corner.spef CORNER=$corner MODE=$mode CENSUS_OUT=$work/$scene.tsv \
      run "$work/logs/$scene.log" openroad -no_init -threads 4 -exit scripts/hold_census.tcl &
    pids+=($!)
    scenes+=(--scene "$work/$scene.tsv")
  done
  failed=0
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  [ $failed -eq 0 ] || fail "a $mode session failed (logs in $work/logs)"
done

# Merge
python3 scripts/hold_census.py "${names[@]}" "${scenes[@]}" \
  --table "$work/hold_cells.tsv" --summary "$work/summary.txt" > "$work/logs/merge.log" 2>&1 \
  || { cat "$work/logs/merge.log"; fail "merge failed"; }
cat "$work/logs/merge.log"
echo "hold census: done in $(( $(date +%s) - start )) s"
