#!/bin/sh
# Runs one flow stage unless the hash of its inputs' contents equals the one stored beside its checkpoint
# Usage: [STAGE_LOG=LOG] scripts/stage.sh CHECKPOINT INPUT... -- COMMAND...
# The log is CHECKPOINT with .log for its extension, or STAGE_LOG where two checkpoints of one
# folder share a name
set -eu

checkpoint=$1
shift
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

# File contents, the command, the tool versions and the thread count decide whether a stage is
# current
hash=$(
  for input in $inputs; do
    printf '%s ' "$input"
    if [ -f "$input" ]; then sha256sum < "$input"; else echo missing; fi
  done
  echo "command $*"
  echo "threads ${THREADS:-}"
  yosys -V
  openroad -version
)
hash=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

stamp=$checkpoint.hash
if [ -f "$checkpoint" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$checkpoint is current"
  exit 0
fi

mkdir -p "$(dirname "$checkpoint")"
rm -f "$stamp"
log=${STAGE_LOG:-${checkpoint%.*}.log}
echo "building $checkpoint (log in $log)"
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "stage failed: $checkpoint"
  exit 1
fi
if [ ! -f "$checkpoint" ]; then
  echo "stage wrote no $checkpoint"
  exit 1
fi
echo "$hash" > "$stamp"
