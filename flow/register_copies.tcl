# Register copies by region, sourced by place.tcl after global placement and before the scan stitch

set block [ord::get_db_block]
set core [$block getCoreArea]

proc copy_region {x y} {
  lassign $::register_copy_grid columns rows
  set column [expr {max(0, min($columns - 1, int(double($x - [$::core xMin]) / [$::core dx] * $columns)))}]
  set row [expr {max(0, min($rows - 1, int(double($y - [$::core yMin]) / [$::core dy] * $rows)))}]
  return ${column}_$row
}

proc copy_centre {members} {
  set n [llength $members]
  list [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / $n)}] \
       [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / $n)}]
}

set copies 0
foreach name $register_copies {
  set register [$block findInst $name]
  if {$register eq "NULL"} { error "register copies: no instance $name" }
  set output [$register findITerm QN]
  set root [$output getNet]

  # Loads behind the buffers that synthesis put on the output; an inverter or a port on the way
  # stops the flow, since a copy could not take its place
  set loads {}
  set buffers {}
  set groups {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} { error "register copies: $name reaches a port" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lassign [$inst getLocation] x y
        dict lappend groups [copy_region $x $y] [list $iterm $x $y]
        lappend loads $iterm
      }
    }
  }

  # Small regions join the nearest larger one
  set large [dict filter $groups script {region members} { expr {[llength $members] >= $register_copy_min_loads} }]
  if {[dict size $large] == 0} { set large [dict create all [concat {*}[dict values $groups]]] }
  dict for {region members} $groups {
    if {[dict exists $large $region] || [dict exists $large all]} continue
    lassign [copy_centre $members] x y
    set nearest ""
    dict for {other others} $large {
      lassign [copy_centre $others] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $best} { set nearest $other; set best $distance }
    }
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }

  # The buffers go, and each region's loads hang on a copy beside them
  foreach load $loads { $load disconnect }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set first 1
  dict for {region members} $large {
    lassign [copy_centre $members] x y
    if {$first} {
      set copy $register
      set net $root
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$register getMaster] ${name}_$region]
      foreach pin {CLK D SE} { [$copy findITerm $pin] connect [[$register findITerm $pin] getNet] }
      set net [odb::dbNet_create $block [$root getName]_$region]
      [$copy findITerm QN] connect $net
      incr copies
    }
    foreach member $members { [lindex $member 0] connect $net }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts "register copies: [$copy getName] drives [llength $members] loads in region $region"
  }
  puts "register copies: $name had [llength $buffers] buffers and [llength $loads] loads"
}
puts "register copies: $copies copies"
