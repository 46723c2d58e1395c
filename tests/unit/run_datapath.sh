#!/bin/sh
# Builds and runs the datapath unit bench with Verilator for each candidate count.
# Usage: tests/unit/run_datapath.sh [build directory]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/dp}
seed=${SEED:-1}

sources="
  $root/rtl/clock_gate.sv
  $root/tb/icg_model.sv
  $root/rtl/carry_save_adder.sv
  $root/rtl/compressor_4to2.sv
  $root/rtl/booth_multiplier.sv
  $root/rtl/accumulate_adder.sv
  $root/rtl/diamond_unit.sv
  $root/rtl/corr_lane.sv
  $root/rtl/corr_array.sv
  $root/rtl/cand_lane.sv
  $root/rtl/cand_dist.sv
  $root/tests/unit/datapath_tb.sv
"

for filters in ${CAND_FILTERS_LIST:-4 2 3}; do
  directory=$build/datapath_$filters
  mkdir -p "$directory"
  verilator --binary --timing --assert -j 2 -Wno-fatal \
    --top-module datapath_tb -GCAND_FILTERS="$filters" \
    --Mdir "$directory" -o datapath_tb $sources > "$directory/build.log" 2>&1 || {
      cat "$directory/build.log"
      echo "FAIL: bench build for CAND_FILTERS=$filters"
      exit 1
    }
  timeout 900 "$directory/datapath_tb" +verilator+seed+"$seed" | tee "$directory/run.log"
  grep -q "^PASS" "$directory/run.log" || {
    echo "FAIL: CAND_FILTERS=$filters"
    exit 1
  }
done
