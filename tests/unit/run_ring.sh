#!/bin/sh
# Build and run the ring unit testbench in Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ring/unit_ring"
mkdir -p "$build"

verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module ring_tb -Mdir "$build" -o ring_tb \
  "$root/tb/fakeram_256x64.sv" "$root/tb/icg_model.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" \
  "$root/rtl/ring_node.sv" "$root/rtl/core_settings.sv" \
  "$root/tests/unit/ring_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "ring_tb: build failed"
  exit 1
}

timeout 600 "$build/ring_tb" | tee "$build/run.log"
grep -q "ring_tb PASSED" "$build/run.log"
