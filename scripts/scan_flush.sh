#!/bin/sh
# Scan flush of the stitched netlist: every chain shifts a pattern from scan_in to scan_out at 200 MHz
# Usage: scripts/scan_flush.sh   (CHECK_DB=file.odb, default the final database; CHECK_WORK=folder for the work files)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${CHECK_DB:-${BUILD_DIR:-build}/flow/final.odb}
build=${CHECK_WORK:-$root/build/checks/scan_flush}

fail() {
  echo "scan flush: FAIL $*"
  exit 1
}

# Runs a tool under a time limit with its output in a log, and fails loudly on any exit but 0
run() {
  limit=$1
  log=$2
  shift 2
  set +e
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  set -e
  if [ $status -ne 0 ]; then
    tail -n 20 "$log"
    [ $status -eq 124 ] && fail "$1 timed out after $limit s"
    fail "$1 exited with $status (log in $log)"
  fi
}

for tool in openroad yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "$database not found"
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Netlist and chain trace
# Each chain is traced from its scan_in port through buffers, inverters and the lockup latch
# to its scan_out port. SDFH has only QN, so every flop inverts, and the parity of a chain is
# that of its flops and inverters together.
cat > "$build/trace.tcl" <<'EOF'
source flow/settings.tcl
set build $::env(SCAN_BUILD)
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc successors {net parity} {
  set found {}
  set nets [list $net $parity]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net parity]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list port $bterm $parity] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        set next_parity [expr {$kind in {INV CKINV} ? 1 - $parity : $parity}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] $next_parity }
        }
      }
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_count } }
set covered 0
set table [open $build/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }
  set net [$bterm getNet]
  set length 0
  set parity 0
  while 1 {
    set next [successors $net 0]
    if {[llength $next] != 1} { error "chain $chain forks or stops after $length flops" }
    lassign [lindex $next 0] kind object hop_parity
    set parity [expr {$parity ^ $hop_parity}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$object getName]" }
      break
    }
    if {$kind eq "flop"} {
      incr length
      set parity [expr {$parity ^ 1}]
      set net [[$object findITerm QN] getNet]
    } else {
      set net [[$object findITerm Q] getNet]
    }
    if {$net eq "NULL" || $length > $flop_count} { error "chain $chain breaks at [$object getName]" }
  }
  puts $table "$length $parity"
  puts "chain $chain: $length flops, parity $parity"
  incr covered $length
}
close $table
puts "chains: $covered of $flop_count scan flops"

set libs [open $build/libs.txt w]
foreach lib $slow_libs { if {$lib ne $sram_lib} { puts $libs $lib } }
close $libs
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/netlist.v
EOF
SCAN_DB=$database SCAN_BUILD=$build run 900 "$build/trace.log" openroad -no_init -exit "$build/trace.tcl"
grep "^chains" "$build/trace.log"
[ "$(wc -l < "$build/chains.txt")" -gt 0 ] || fail "no chains traced"

# Cell models from the kit's Liberty, the clock gates from the project's own model
script=""
while read -r lib; do
  script="$script read_liberty -ignore_miss_func $lib;"
done < "$build/libs.txt"
run 600 "$build/models.log" yosys -q -p "$script write_verilog -noattr $build/models.v"

# The tree and the repair may resize a clock gate, and every strength shares the pins and the
# function of ICGx1, so each one found in the netlist gets a copy of the project's model.
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[LRS]* ' "$build/netlist.v" | sort -u); do
  sed "s/ICGx1_ASAP7_75t_L/$gate/" "$root/tb/icg_model.sv"
done > "$build/icg_models.sv"

# Bench
cat > "$build/scan_flush_tb.sv" <<'EOF'
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int      CHAINS = 16;
  localparam realtime PERIOD = 5.0;
  localparam int      EXTRA_BITS = 96;
  localparam int      MAX_BITS = 8192;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Both clocks come from one tester source in shift. Functional inputs are left open.
  ccalf_stats dut (
    .clk        (clk),
    .ring_clk   (clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer chain_table [0:2*CHAINS-1];
  integer length [CHAINS];
  integer parity [CHAINS];
  integer checked [CHAINS];
  integer wrong [CHAINS];
  logic [MAX_BITS-1:0] pattern [CHAINS];
  integer seed = 1;
  integer cycles = 0;
  integer failures = 0;
  logic   expected;

  initial begin
    $readmemh("chains.hex", chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[2*chain];
      parity[chain] = chain_table[2*chain + 1];
      if (length[chain] + EXTRA_BITS > cycles) cycles = length[chain] + EXTRA_BITS;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    if (cycles > MAX_BITS) begin
      $display("SCAN_FLUSH FAIL chains longer than %0d flops", MAX_BITS - EXTRA_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = $random(seed);

    // Shift: a new bit before every rising edge, scan_out read before the next
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count - 1];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain]) continue;
        expected = pattern[chain][edge_count - length[chain]] ^ (parity[chain] != 0);
        checked[chain]++;
        if (scan_out[chain] !== expected) wrong[chain]++;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits compared, %0d wrong",
               chain, length[chain], parity[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < EXTRA_BITS) failures++;
    end
    if (failures == 0) $display("SCAN_FLUSH PASS");
    else $display("SCAN_FLUSH FAIL %0d chains", failures);
    $finish;
  end

endmodule
EOF
awk '{ printf "%x\n%x\n", $1, $2 }' "$build/chains.txt" > "$build/chains.hex"

# Simulation
run 900 "$build/build.log" iverilog -g2012 -s scan_flush_tb -o "$build/scan_flush.vvp" \
  "$build/scan_flush_tb.sv" "$build/netlist.v" "$build/models.v" \
  "$build/icg_models.sv" "$root/tb/fakeram_256x64.sv"
cd "$build"
run 1800 "$build/run.log" vvp -n "$build/scan_flush.vvp"
grep "^chain\|^SCAN_FLUSH" "$build/run.log"
grep -q "^SCAN_FLUSH FAIL" "$build/run.log" && fail "a chain did not flush"
grep -q "^SCAN_FLUSH PASS" "$build/run.log" || fail "the bench printed no verdict"
echo "scan flush: PASS"
