#!/bin/sh
# Four-state RTL simulation in Icarus: no control output may be unknown once both resets have acted
# Usage: scripts/four_state.sh   (DESIGN_JSON=path names another design.json, whose files count from its
#        folder; CHECK_WORK=folder for the work files)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
design_json=${DESIGN_JSON:-$root/design.json}
build=${CHECK_WORK:-$root/build/checks/four_state}

fail() {
  echo "four-state: FAIL $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$design_json" ] || fail "$design_json not found"

# Sources
design_dir=$(cd "$(dirname "$design_json")" && pwd)
sources=$(python3 - "$design_json" "$design_dir" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    path = os.path.join(sys.argv[2], name)
    if not os.path.isfile(path):
        sys.exit(f"missing source {path}")
    print(path)
for folder in design["inc"]:
    print("-I" + os.path.join(sys.argv[2], folder))
EOF
) || fail "design.json not readable"

mkdir -p "$build"

# Build
# SYNTHESIS hides the concurrent assertions, which Icarus cannot parse.
set +e
timeout 300 iverilog -g2012 -DSYNTHESIS -s four_state_tb -o "$build/four_state.vvp" \
  $sources "$root/tb/fakeram_256x64.sv" "$root/tb/icg_model.sv" \
  "$root/tests/four_state/four_state_tb.sv" > "$build/build.log" 2>&1
status=$?
set -e
if [ $status -ne 0 ]; then
  grep -v "constant selects in always_\* processes" "$build/build.log" | tail -n 20
  [ $status -eq 124 ] && fail "iverilog timed out"
  fail "iverilog exited with $status (log in $build/build.log)"
fi

# Run
set +e
timeout 600 vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1
status=$?
set -e
cat "$build/run.log"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^FOUR_STATE FAIL" "$build/run.log" && fail "control outputs unknown after reset"
grep -q "^FOUR_STATE PASS" "$build/run.log" || fail "the bench printed no verdict"
echo "four-state: PASS"
