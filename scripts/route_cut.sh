#!/bin/sh
# Runs the routing stage up to its detailed route and writes the database and guides there, for
# comparing repeats of the stage's first part (runs/repro-3.rst)
# Usage: scripts/route_cut.sh MODE CTS_ODB KIT_DIR OUT_DIR
#   MODE flow: threads as flow/route.tcl sets them; repair1: one thread after pin access;
#   all1: one thread for the whole session
# With DRT_ITER=N, the detailed router's iterations 0 to N follow on the flow's thread count, and
# the database after them is written too (drt_cut.odb)
set -eu
mode=$1 cts=$2 kit=$3 out=$4
mkdir -p "$out/flow"
ln -sfn "$(realpath "$kit")" "$out/kit"
ln -sfn "$(realpath "$cts")" "$out/flow/cts.odb"
script=$out/route_cut.tcl
# The stage's script up to its detailed route; it fails if the marker line is gone
grep -q '^# Detailed route$' flow/route.tcl || { echo "route_cut: flow/route.tcl has no '# Detailed route' line"; exit 1; }
sed '/^# Detailed route$/,$d' flow/route.tcl > "$script"
case $mode in
  flow) ;;
  repair1) sed -i 's/^pin_access$/pin_access\nset_thread_count 1/' "$script" ;;
  all1) sed -i 's/^set_thread_count \$threads$/set_thread_count 1/' "$script" ;;
  *) echo "route_cut: unknown mode $mode"; exit 1 ;;
esac
grep -q 'set_thread_count 1' "$script" || [ "$mode" = flow ] || { echo "route_cut: mode $mode not applied"; exit 1; }
printf 'write_db $flow_dir/grt_cut.odb\nwrite_guides $flow_dir/grt_cut.guide\n' >> "$script"
if [ -n "${DRT_ITER:-}" ]; then
  printf 'set_thread_count $threads\ndetailed_route -droute_end_iter %s -verbose 1\nwrite_db $flow_dir/drt_cut.odb\n' "$DRT_ITER" >> "$script"
fi
env BUILD_DIR="$out" setarch "$(uname -m)" -R openroad -no_init -exit "$script" > "$out/route_cut.log" 2>&1
echo "route_cut: $out/flow/grt_cut.odb $(wc -c < "$out/flow/grt_cut.odb") bytes"
if [ -n "${DRT_ITER:-}" ]; then echo "route_cut: $out/flow/drt_cut.odb $(wc -c < "$out/flow/drt_cut.odb") bytes"; fi
