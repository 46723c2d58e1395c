# Text dump of a database in its own order, for comparing two repeats of a stage where
# scripts/layout_dump.tcl, which sorts, finds them equal: every instance with its id and master,
# every net with its id, type and terminals in the database's order, and every instance pin's
# preferred access points (runs/repro-3.rst)
# Usage: DUMP_DB=file.odb DUMP_OUT=file.txt openroad -no_init -exit scripts/db_order_dump.tcl

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "order dump: $::env(DUMP_DB) holds no design" }
set out [open $::env(DUMP_OUT) w]
set pins_with_access 0
foreach inst [$block getInsts] {
  puts $out "inst [$inst getId] [$inst getName] [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
      lappend points "[join [$point getPoint] ,],[[$point getLayer] getName]"
    }
    if {[llength $points]} { incr pins_with_access }
    puts $out "pin [$inst getName]/[[$iterm getMTerm] getName] [$iterm getId] $points"
  }
}
foreach net [$block getNets] {
  set terms {}
  foreach iterm [$net getITerms] { lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
  puts $out "net [$net getId] [$net getName] [$net getSigType] [join $terms { }]"
}
close $out
if {$pins_with_access == 0} { error "order dump: no instance pin has an access point" }
puts "order dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $pins_with_access pins with access points"
