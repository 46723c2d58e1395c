# Deliberate test fault: every buffer that drives a clock net swapped to BUFx2 RVT, written back into the database, for the clock slew check to catch
# Usage: openroad -exit tests/faults/clock_buffer_shrink.tcl   (CHECK_DB=file.odb names the database to damage; default the final database)

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
read_db $database
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst swapMaster $weak
      incr swapped
      break
    }
  }
}
if {$swapped == 0} { error "clock_buffer_shrink: no buffer drives a clock net" }
puts "clock_buffer_shrink: $swapped clock buffers swapped to [$weak getName]"
write_db $database
