#!/bin/sh
# Deliberate test fault: a copy of the design whose core reset synchronizer never asserts, for the four-state check to catch
# Usage: tests/faults/reset_never.sh   (DESIGN_JSON names the design to copy; the copy goes to build/checks/faults/reset_never)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
source_json=${DESIGN_JSON:-$root/design.json}
source_dir=$(cd "$(dirname "$source_json")" && pwd)
copy=$root/build/checks/faults/reset_never

rm -rf "$copy"
mkdir -p "$copy"
cp "$source_json" "$copy/design.json"
python3 - "$source_json" "$source_dir" "$copy" <<'EOF'
import json, os, shutil, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    target = os.path.join(sys.argv[3], name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(os.path.join(sys.argv[2], name), target)
EOF

sync=$copy/rtl/reset_sync.sv
grep -q "rst_n <= meta;" "$sync" || { echo "reset_never: reset_sync.sv has no line to damage"; exit 1; }
sed -i "s/rst_n <= meta;/rst_n <= 1'b1;/" "$sync"
echo "reset_never: damaged copy in $copy"
