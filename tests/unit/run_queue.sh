#!/bin/sh
# Build and run the statistics queue unit testbench in Verilator
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/ring/unit_queue"
mkdir -p "$build"

verilator --binary --timing --assert -j 2 --timescale 1ps/1ps -Wno-INITIALDLY \
  --top-module queue_tb -Mdir "$build" -o queue_tb \
  "$root/tb/fakeram_256x64.sv" "$root/tb/icg_model.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_256x64.sv" "$root/rtl/stats_queue.sv" \
  "$root/tests/unit/queue_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "queue_tb: build failed"
  exit 1
}

timeout 600 "$build/queue_tb" | tee "$build/run.log"
grep -q "queue_tb PASSED" "$build/run.log"
