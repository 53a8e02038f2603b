# Metal-only ECO stage: the fixes that the search found, built from free spare cells of the
# start layout and wired on the lower metal layers alone. No cell is added, removed, moved or
# resized; fill and taps stay. Only the nets whose pins change are routed again, on the layers
# that the plan lets change, while every other net is held.
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
source flow/$block_name/eco.tcl
set ::clock_tree_built 1
read_design [setting START_DB]
set dir [setting RESULTS_DIR]
set reports $dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]
source [setting FIXES]

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if { $net eq "NULL" } {
    error "eco metal: the layout has no net $name"
  }
  return $net
}

proc center_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# A free spare: all its inputs on its group's tie net, its output on no net
proc spare_is_free { inst } {
  set group [regsub {^([^_]+_[0-9]+)_.*$} [$inst getName] {\1}]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        return 0
      }
    } elseif { $net eq "NULL" || [$net getName] ne "${group}_tie_net" } {
      return 0
    }
  }
  return 1
}

# Free spares by group, with the group's centre
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![is_spare $inst] || [string match *_tie [$inst getName]] } {
    continue
  }
  set group [regsub {^([^_]+_[0-9]+)_.*$} [$inst getName] {\1}]
  if { [spare_is_free $inst] } {
    dict lappend groups $group $inst
  }
}
puts "eco metal: [dict size $groups] spare groups with free spares"

# The places that a fix joins, one list for each: the pins of n that keep it (its driver and
# the loads that the fix does not take), the pins of m, and each load that the fix takes. The
# wire that a fix adds runs from its spares to the nearest place of each list.
proc fix_places { n m pins } {
  set moved {}
  foreach pin $pins {
    lappend moved "[[lindex $pin 0] getName]/[lindex $pin 1]"
  }
  set places {}
  foreach net [list $n $m] {
    set points {}
    foreach iterm [$net getITerms] {
      if { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $moved } {
        lappend points [center_of [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
      }
    }
    lappend places $points
  }
  foreach pin $pins {
    lappend places [list [center_of [lindex $pin 0]]]
  }
  return $places
}

# The group that has a free spare of each kind asked for and adds the least wire: the sum, over
# the places that the fix joins, of the distance from its gate to the nearest point of each. The
# spares are taken.
proc take_spares { places kinds } {
  global groups
  set best ""
  dict for { group members } $groups {
    set chosen {}
    set left $members
    foreach kind $kinds {
      set found ""
      foreach inst $left {
        if { [string match ${kind}_* [[$inst getMaster] getName]] } {
          set found $inst
          break
        }
      }
      if { $found eq "" } {
        set chosen ""
        break
      }
      lappend chosen $found
      set left [lsearch -all -inline -not -exact $left $found]
    }
    if { $chosen eq "" } {
      continue
    }
    lassign [center_of [lindex $chosen 0]] x y
    set distance 0.0
    foreach points $places {
      set nearest ""
      foreach point $points {
        set d [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
        if { $nearest eq "" || $d < $nearest } {
          set nearest $d
        }
      }
      if { $nearest ne "" } {
        set distance [expr { $distance + $nearest }]
      }
    }
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $group $chosen $left]
    }
  }
  if { $best eq "" } {
    error "eco metal: no spare group has free [join $kinds {, }]"
  }
  lassign $best distance group chosen left
  dict set groups $group $left
  return [list $group $chosen $distance]
}

# An input of a spare leaves the tie net for a signal
proc wire_input { inst pin net } {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    dict set ::touched_nets $old 1
  }
  $iterm connect $net
  dict set ::touched_nets $net 1
}

proc new_output { inst pin name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm $pin] connect $net
  dict set ::touched_nets $net 1
  return $net
}

global_route -start_incremental
set touched_nets [dict create]
set used {}
set listing [open $reports/eco_metal_fixes.txt w]
set index 0
foreach fix $metal_fixes {
  set n [find_net [dict get $fix n]]
  set m [find_net [dict get $fix m]]
  set pins {}
  foreach pin [dict get $fix pins] {
    lassign $pin cell pin_name
    set inst [$block findInst [db_name $cell]]
    if { $inst eq "NULL" } {
      error "eco metal: the layout has no cell $cell"
    }
    set iterm [$inst findITerm $pin_name]
    if { [$iterm getNet] ne $n } {
      error "eco metal: $cell/$pin_name is not on [dict get $fix n] in the layout"
    }
    lappend pins [list $inst $pin_name]
  }

  # Three forms, the one of fewer spares taken: AND as NAND and inverter, OR as NOR and
  # inverter; by De Morgan, AND as NOR and OR as NAND of the complements; and AND as an AO22
  # whose second pair stays on the tie-low net, one cell, where n passes one stage fewer than
  # through a NAND and an inverter (on the pipe of commit 81a6312 those two spares left the
  # path into header_mpls 9.2 ps short at sign-off). A complement that no start net carries
  # takes one more inverter. On a tie the complements' form comes first, then the AO22.
  set n_complement [expr { [dict exists $fix n_complement] ? [dict get $fix n_complement] : "" }]
  set m_complement [expr { [dict exists $fix m_complement] ? [dict get $fix m_complement] : "" }]
  set invert_m [dict get $fix invert_m]
  set direct_cost [expr { 2 + ($invert_m && $m_complement eq "") }]
  set complement_cost [expr { 1 + ($n_complement eq "") + (!$invert_m && $m_complement eq "") }]
  set and_or_cost [expr { [dict get $fix op] eq "and" ? 1 + ($invert_m && $m_complement eq "") : 1000 }]
  set and_or [expr { $and_or_cost < $complement_cost && $and_or_cost <= $direct_cost }]
  set direct [expr { !$and_or && $direct_cost <= $complement_cost }]
  if { $and_or } {
    set gate AO22x1
    set kinds [list $gate]
    # the gate's first pair: n, and m or its complement
    set inputs [list [list $n "-"] [list $m [expr { $invert_m ? $m_complement : "-" }]]]
  } elseif { $direct } {
    set gate [expr { [dict get $fix op] eq "and" ? "NAND2x1" : "NOR2x1" }]
    set kinds [list $gate INVx2]
    # the gate's inputs: n, and m or its complement
    set inputs [list [list $n "-"] [list $m [expr { $invert_m ? $m_complement : "-" }]]]
  } else {
    set gate [expr { [dict get $fix op] eq "and" ? "NOR2x1" : "NAND2x1" }]
    set kinds [list $gate]
    # the gate's inputs: the complement of n, and the complement of m's literal
    set inputs [list [list $n $n_complement] [list $m [expr { $invert_m ? "-" : $m_complement }]]]
  }
  # an input given as "" needs an inverter spare: count them
  foreach input $inputs {
    if { [lindex $input 1] eq "" } {
      lappend kinds INVx2
    }
  }
  lassign [take_spares [fix_places $n $m $pins] $kinds] group spares distance
  # spares are untouchable until a change takes them
  foreach inst $spares {
    $inst setDoNotTouch 0
  }
  set gate_inst [lindex $spares 0]
  set extras [lrange $spares [expr { $direct ? 2 : 1 }] end]
  set name ${eco_prefix}metal_$index
  # each input of the gate: the net itself ("-"), a start net that carries its complement, or
  # an inverter spare on it ("")
  set gate_nets {}
  foreach input $inputs pin_name {A B} {
    lassign $input net complement
    if { $complement eq "-" } {
      lappend gate_nets $net
    } elseif { $complement ne "" } {
      lappend gate_nets [find_net $complement]
    } else {
      set extra [lindex $extras 0]
      set extras [lrange $extras 1 end]
      wire_input $extra A $net
      lappend gate_nets [new_output $extra Y ${name}_$pin_name]
    }
  }
  if { $and_or } {
    wire_input $gate_inst A1 [lindex $gate_nets 0]
    wire_input $gate_inst A2 [lindex $gate_nets 1]
  } else {
    wire_input $gate_inst A [lindex $gate_nets 0]
    wire_input $gate_inst B [lindex $gate_nets 1]
  }
  if { $direct } {
    set inner [new_output $gate_inst Y ${name}_inner]
    set inverter [lindex $spares 1]
    wire_input $inverter A $inner
    set out [new_output $inverter Y $name]
  } else {
    set out [new_output $gate_inst Y $name]
  }
  foreach pin $pins {
    lassign $pin inst pin_name
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $out
  }
  dict set touched_nets $n 1
  foreach inst $spares {
    lappend used [$inst getName]
    $inst setDoNotTouch 1
  }
  puts $listing [format "fix %d: %s(%s, %s%s) into %s, from group %s with about %.1f um of new wire: %s" $index [dict get $fix op] \
    [dict get $fix n] [expr { [dict get $fix invert_m] ? "~" : "" }] [dict get $fix m] \
    [join [lmap pin [dict get $fix pins] { join $pin / }] {, }] $group [ord::dbu_to_microns [expr { int($distance) }]] \
    [join [lmap inst $spares { $inst getName }] {, }]]
  incr index
}
close $listing

# Every net that the fixes touch is routed again on the layers that may change, and every other
# net is held as it is.
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched_nets $net] } {
    $net setDoNotTouch 1
  }
}
set rerouted {}
dict for { net _ } $touched_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
set_net_routing -layers $metal_eco_layers [get_nets [lmap net $rerouted { db_name $net }]]
global_route -end_incremental
# The router moves the wires of neighbours to make way, dont_touch or not: held nets are made
# special while it works, so that their wires stand as they are (runs/spares).
set held {}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched_nets $net] && ![$net isSpecial] } {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $reports/eco_metal_drc.rpt -verbose 1
foreach net $held {
  $net clearSpecial
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_supplies

set summary [open $reports/eco_metal_summary.txt w]
puts $summary "fixes [llength $metal_fixes]"
puts $summary "spares_used [llength $used]"
puts $summary "nets_rerouted [llength $rerouted]"
close $summary
set listing [open $reports/eco_metal_nets.txt w]
puts $listing [join [lsort $rerouted] "\n"]
close $listing
puts "eco metal: [llength $metal_fixes] fixes from [llength $used] spares, [llength $rerouted] nets routed again"
save_stage routed
