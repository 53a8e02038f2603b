# ECO stage: the patched netlist's changed cones brought into the frozen routed layout, which
# keeps every other cell where it stands
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
source flow/$block_name/eco.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
read_design [setting FROZEN_DB]
set dir [setting RESULTS_DIR]
set reports $dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

source [setting CONES]

# Netlist names escape their brackets in the database.
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    error "eco: the layout has no cell $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "${::eco_prefix}[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Fill is laid again once the new cells stand.
remove_fillers
global_route -start_incremental

set frozen_insts [dict create]
foreach inst [$block getInsts] {
  dict set frozen_insts $inst 1
}

# Logic cells, and whether one drives anything
proc is_logic { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr { ![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAPCELL|DECAP|FILLER|TIE)} $name] }]
}
proc drives_nothing { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] } {
      return 0
    }
    foreach load [$net getITerms] {
      if { $load ne $iterm } {
        return 0
      }
    }
  }
  return 1
}

# Cells that drove nothing before the ECO are no part of it and stay.
set idle [dict create]
dict for { inst _ } $frozen_insts {
  if { [is_logic $inst] && [drives_nothing $inst] } {
    dict set idle $inst 1
  }
}
puts "eco: [dict size $idle] frozen cells drove nothing before the ECO and stay"

# new registers, as scan flops, under their own names
set touched_nets [dict create]
set new_insts {}
foreach register [dict get $cones added_registers] {
  set master_name [dict get $register master]
  if { ![regsub {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name {SDFHx\1\2} twin] } {
    error "eco: new register [dict get $register name] is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name [dict get $register name]]]
  lappend new_insts $inst
}

# cone cells, with names of their own
set cone_cells [dict get $cones cone_cells]
dict for { name cell } $cone_cells {
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    error "eco: no cell [dict get $cell master]"
  }
  lappend new_insts [odb::dbInst_create $block $master [db_name $eco_prefix$name]]
}

# Each net of the patched netlist maps to a net of the layout: a cone net to a new one, a
# register's or port's to the net that the layout's cell or port drives, and a reused net to
# the net of its frozen driver.
set net_map [dict create]
proc layout_net { name } {
  global net_map cones block eco_prefix
  if { [dict exists $net_map $name] } {
    return [dict get $net_map $name]
  }
  if { [dict exists $cones leaves $name] } {
    set leaf [dict get $cones leaves $name]
    if { [regexp {^register (.+) (\S+)$} $leaf -> cell pin] } {
      set net [pin_net [find_inst $cell] $pin]
    } elseif { [regexp {^port (.+)$} $leaf -> port] } {
      set net [port_net $port]
    } else {
      error "eco: unread leaf $leaf"
    }
  } elseif { [dict exists $cones reused_nets $name] } {
    set frozen [dict get $cones reused_nets $name]
    if { [dict exists $frozen port] } {
      set net [port_net [dict get $frozen port]]
    } else {
      set net [pin_net [find_inst [dict get $frozen cell]] [dict get $frozen pin]]
    }
  } else {
    set net [odb::dbNet_create $block [db_name $eco_prefix$name]]
  }
  dict set net_map $name $net
  return $net
}

# An input port reaches the logic through its port buffer.
proc port_net { port } {
  set net [[[ord::get_db_block] findBTerm [db_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master getName] eq $::port_buffer } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

dict for { name cell } $cone_cells {
  set inst [find_inst $eco_prefix$name]
  dict for { pin net } [dict get $cell pins] {
    set layout [layout_net $net]
    [$inst findITerm $pin] connect $layout
    dict set touched_nets $layout 1
  }
}

# Changed register pins take their new nets; a new register's clock waits for its place.
set new_clocks {}
foreach root [dict get $cones roots] {
  if { ![dict exists $root cell] } {
    error "eco: output port [dict get $root port] changes, which this ECO does not handle"
  }
  set inst [find_inst [dict get $root cell]]
  set pin [dict get $root pin]
  set iterm [$inst findITerm $pin]
  if { $pin in {CLK} } {
    lappend new_clocks $inst [layout_net [dict get $root net]]
    continue
  }
  if { [$iterm getNet] ne "NULL" } {
    dict set touched_nets [$iterm getNet] 1
    $iterm disconnect
  }
  set net [layout_net [dict get $root net]]
  $iterm connect $net
  dict set touched_nets $net 1
}
foreach inst $new_insts {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    foreach pin {QN} {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] eq "NULL" } {
        set net [odb::dbNet_create $block [$inst getName]_$pin]
        $iterm connect $net
      }
    }
  }
}

# Logic that drives nothing any more goes, repair buffers included, until none is left.
set removed {}
set candidates [dict keys $touched_nets]
while { 1 } {
  set dead {}
  foreach inst [$block getInsts] {
    if { [dict exists $frozen_insts $inst] && ![dict exists $idle $inst] && [is_logic $inst] && [drives_nothing $inst] } {
      lappend dead $inst
    }
  }
  if { ![llength $dead] } {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    dict unset frozen_insts $inst
    odb::dbInst_destroy $inst
    foreach net $nets {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        dict unset touched_nets $net
        odb::dbNet_destroy $net
      } else {
        dict set touched_nets $net 1
      }
    }
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] cells without loads removed"
set listing [open $reports/eco_removed.txt w]
puts $listing [join [lsort $removed] "\n"]
close $listing

# New cells start at the mean place of what they connect to, new neighbours included.
set placed_at [dict create]
foreach inst $new_insts {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst ne $inst } {
        lappend neighbours $other_inst
      }
    }
  }
  dict set neighbours_of $inst $neighbours
}
for { set round 0 } { $round < $eco_placement_rounds } { incr round } {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbours_of $inst] {
      if { [dict exists $placed_at $other] } {
        lassign [dict get $placed_at $other] x y
      } elseif { [dict exists $frozen_insts $other] } {
        lassign [center $other] x y
      } else {
        continue
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { $count } {
      dict set placed_at $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed_at $inst] } {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $placed_at $inst] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

legalize 1

# New flops take the leaf of their gate's clock tree that lies nearest.
proc clock_leaves { net } {
  set leaves {}
  set has_sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CLKBUF)} $master] } {
      set out [$inst findITerm Y]
      if { [$out getNet] ne "NULL" } {
        lappend leaves {*}[clock_leaves [$out getNet]]
      }
    } else {
      set has_sinks 1
    }
  }
  if { $has_sinks } {
    lappend leaves $net
  }
  return $leaves
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}
foreach { inst root_net } $new_clocks {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $root_net] {
    lassign [center [driver_of $leaf]] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  dict set touched_nets $best 1
}

# New flops take the scan enable of the nearest frozen flop, a leaf of its buffer tree; a spare
# flop's is its tie net.
set frozen_flops {}
dict for { inst _ } $frozen_insts {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] } {
    lappend frozen_flops $inst
  }
}
foreach inst $new_insts {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach flop $frozen_flops {
    lassign [center $flop] flop_x flop_y
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched_nets $enable 1
}

# New flops join the chains beside their nearest chain flop, two at a time, each group
# between that flop and the one after it in the chain.
set chain_file [setting FROZEN_CHAINS]
set file [open $chain_file]
set chains {}
set chain_heads {}
foreach line [split [read $file] "\n"] {
  if { [regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} $line -> number clock length rest] } {
    lappend chain_heads [list $number $clock $rest]
    lappend chains {}
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    lset chains end [concat [lindex $chains end] [list $name]]
  } elseif { [string trim $line] ne "" } {
    error "eco: unread line in $chain_file: $line"
  }
}
close $file
set new_flops {}
foreach inst $new_insts {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend new_flops $inst
  }
}
if { [llength $new_flops] % $eco_chain_group } {
  error "eco: [llength $new_flops] new flops do not fill groups of $eco_chain_group"
}
set remaining $new_flops
while { [llength $remaining] } {
  # the first new flop with its nearest new neighbours
  set first [lindex $remaining 0]
  lassign [center $first] x y
  set by_distance {}
  foreach other $remaining {
    lassign [center $other] other_x other_y
    lappend by_distance [list $other [expr { abs($other_x - $x) + abs($other_y - $y) }]]
  }
  set group [lmap entry [lrange [lsort -real -index 1 $by_distance] 0 [expr { $eco_chain_group - 1 }]] { lindex $entry 0 }]
  set remaining [lmap inst $remaining {
    if { $inst in $group } {
      continue
    }
    set inst
  }]

  # the nearest chain flop that is not a chain's last
  set best ""
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    set members [lindex $chains $chain]
    for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
      set member [$block findInst [lindex $members $index]]
      lassign [center $member] member_x member_y
      set distance [expr { abs($member_x - $x) + abs($member_y - $y) }]
      if { $best eq "" || $distance < [lindex $best 2] } {
        set best [list $chain $index $distance]
      }
    }
  }
  lassign $best chain index
  set members [lindex $chains $chain]
  set next [$block findInst [lindex $members [expr { $index + 1 }]]]
  set next_input [$next findITerm SI]
  set link [$next_input getNet]
  dict set touched_nets $link 1
  $next_input disconnect
  foreach flop $group {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    dict set touched_nets $link 1
  }
  $next_input connect $link
  lset chains $chain [linsert $members [expr { $index + 1 }] {*}[lmap flop $group { $flop getName }]]
}
set listing [open $reports/scan_chains.txt w]
foreach head $chain_heads members $chains {
  lassign $head number clock rest
  puts $listing "chain $number clock $clock length [llength $members] $rest"
  foreach name $members {
    puts $listing "  $name"
  }
}
close $listing

# Design rules and hold on the new cells before routing. Setup waits for the routed wires:
# placement estimates read frozen paths, the scan enable's among them, below their routed
# slack, and repair then spent itself on them (runs/eco).
hold_frozen 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set before [all_insts]
repair_design
repair_timing -hold -hold_margin $hold_slack_margin
note_new_cells $before
hold_frozen 0
legalize
route_touched

# The antenna check here; setup and hold on the extracted layout, one corner a session, in the
# report stages that follow
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if { $antennas > 0 } {
  error "eco: $antennas antenna violations"
}
check_supplies

set summary [open $reports/eco_summary.txt w]
puts $summary "cells_added [llength $new_insts]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_rerouted [dict size $rerouted]"
close $summary
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [dict size $rerouted] nets routed again"
set listing [open $reports/eco_new_cells.txt w]
puts $listing [join [lsort [lmap inst $new_insts { $inst getName }]] "\n"]
close $listing
save_stage eco_routed
