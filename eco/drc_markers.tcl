# The router's design-rule check of a whole layout, and the markers that a start layout lacks
# Usage: DRC_DB=file.odb DRC_OUT=file.rpt [DRC_BASELINE=start.rpt DRC_NETS=file DRC_PERSIST=file]
#        openroad -exit eco/drc_markers.tcl
#        (with a baseline, the new markers go to DRC_OUT.new, and each one's nets, layer and box are
#        added to DRC_NETS as a line)

source flow/settings.tcl
set_thread_count $threads
read_db $::env(DRC_DB)
drt::check_drc -output_file $::env(DRC_OUT)

# Markers as {type nets box}
proc markers {file} {
  set found {}
  set fd [open $file]
  foreach line [split [read $fd] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} { set marker [list $type] }
    if {[regexp {srcs: (.*)$} $line -> sources]} { lappend marker [lsort [regexp -all -inline {net:\S+} $sources]] }
    if {[regexp {bbox = (.*)$} $line -> box]} { lappend found [lappend marker $box] }
  }
  close $fd
  return $found
}
set now [markers $::env(DRC_OUT)]
puts "drc: [llength $now] markers in $::env(DRC_DB)"
if {![info exists ::env(DRC_BASELINE)]} exit

set before {}
foreach marker [markers $::env(DRC_BASELINE)] { dict set before $marker 1 }
set new {}
set nets {}
foreach marker $now {
  if {[dict exists $before $marker]} continue
  lappend new $marker
  foreach source [lindex $marker 1] { dict set nets [string range $source 4 end] 1 }
}
set out [open $::env(DRC_OUT).new w]
foreach marker $new { puts $out $marker }
close $out
# One line a marker: its nets' names, then its layer and box in um. A line that the file holds
# already is a marker that came back although its nets were routed together; it goes to
# DRC_PERSIST too.
set known {}
if {[file exists $::env(DRC_NETS)]} {
  set known_fd [open $::env(DRC_NETS)]
  foreach line [split [read $known_fd] "\n"] { dict set known $line 1 }
  close $known_fd
}
set names [open $::env(DRC_NETS) a]
set persist [open [expr {[info exists ::env(DRC_PERSIST)] ? $::env(DRC_PERSIST) : "/dev/null"}] a]
foreach marker $new {
  set line {}
  foreach source [lindex $marker 1] { lappend line [string range $source 4 end] }
  if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} [lindex $marker 2] -> x0 y0 x1 y1 layer]} {
    error "drc: unread marker box [lindex $marker 2]"
  }
  set line "[join $line] | $layer $x0 $y0 $x1 $y1"
  if {[dict exists $known $line]} { puts $persist $line }
  puts $names $line
}
close $names
close $persist
puts "drc: [llength $new] new markers on [dict size $nets] nets"
