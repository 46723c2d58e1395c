# Scan chains re-ordered by clock leaf, sourced by the clock tree stage once the tree is built
#
# Each chain keeps its flops, its first and last flop and the lockup latch; the flops between
# are grouped by the net that clocks them, and the groups follow one another in the order of
# their place in the stitched chain. A hop inside a group has next to no skew. On release 1.2,
# 4,982 of 6,883 hops crossed leaves and took 4,144 hold buffers, and no hop inside a leaf took one.

set block [ord::get_db_block]

# Scan input or lockup-latch data pins that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && $inst eq [[ord::get_db_block] findInst scan_lockup_ring])} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_loads $output] }
    }
  }
  return $found
}

proc scan_output_net {inst} {
  set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
  return [[$inst findITerm $pin] getNet]
}

# Chains as stitched
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} break
    if {[llength $loads] > 1} { error "scan reorder: chain $chain branches at [$net getName]" }
    set inst [[lindex $loads 0] getInst]
    lappend members $inst
    set net [scan_output_net $inst]
    if {[llength $members] > 10000} { error "scan reorder: chain $chain does not end" }
  }
  lappend chains $members
}

# New order
# The lockup latch is clocked from the net of the core flop ahead of it, so that flop stays
# where it is, as do the ring domain's tail and both ends of every chain.
set reordered 0
set hops_before 0
set hops_after 0
set freed {}
foreach members $chains {
  set lockup [lsearch -exact $members [$block findInst scan_lockup_ring]]
  set last [expr {$lockup >= 0 ? $lockup - 1 : [llength $members] - 1}]
  set head [lindex $members 0]
  set tail [lindex $members $last]
  set middle [lrange $members 1 [expr {$last - 1}]]
  set rest [lrange $members [expr {$last + 1}] end]

  set groups {}
  set index 0
  foreach inst $middle {
    dict lappend groups [[$inst findITerm CLK] getNet] [list $inst [incr index]]
  }
  set head_leaf [[$head findITerm CLK] getNet]
  set tail_leaf [[$tail findITerm CLK] getNet]
  set order {}
  dict for {leaf entries} $groups {
    set position [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / double([llength $entries])}]
    if {$leaf eq $head_leaf} { set position -1 }
    if {$leaf eq $tail_leaf && $leaf ne $head_leaf} { set position 1e9 }
    lappend order [list $leaf $position]
  }
  set sequence [list $head]
  foreach group [lsort -real -index 1 $order] {
    foreach entry [dict get $groups [lindex $group 0]] { lappend sequence [lindex $entry 0] }
  }
  lappend sequence $tail {*}$rest

  # Hops across leaves, before and after
  foreach list [list $members $sequence] counter {hops_before hops_after} {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set from [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]
      set to [[[lindex $list $i] findITerm CLK] getNet]
      if {$from ne $to} { incr $counter }
    }
  }

  # Stitch in the new order
  # The scan input of each moved flop goes straight onto its new predecessor's output. Buffers
  # that only fed a scan input before are left with no load and removed below.
  for {set i 1} {$i <= $last} {incr i} {
    set inst [lindex $sequence $i]
    set source [scan_output_net [lindex $sequence [expr {$i - 1}]]]
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq $source} continue
    lappend freed [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
    incr reordered
  }
}

# Buffers left without a load
set removed 0
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { lappend freed $input }
  incr removed
}

puts "scan reorder: $reordered scan inputs moved, hops across clock nets $hops_before -> $hops_after, $removed buffers removed"
