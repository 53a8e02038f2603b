# Metal-only ECO plan: which loads move behind a spare buffer. A fix's gate adds its delay to the
# paths through its inputs, so, from the start layout's extracted timing at the slow corner, the
# nets on the worst path into each input that arrives late for the fix's loads give their
# off-path loads with slack to spare to a spare buffer; the path's drivers then see less load.
# Nets with wires on the held layers, the fixes' own nets and clock nets are left as they are.
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
source flow/$block_name/eco.tcl
source flow/$block_name/eco_metal.tcl
source [setting FIXES]

read_views
read_db [setting START_DB]
set ::clock_tree_built 1
read_spef -corner SS [setting START_SPEF]
read_constraints
set block [ord::get_db_block]

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if { $net eq "NULL" } {
    error "eco metal plan: the layout has no net $name"
  }
  return $net
}

# the highest routing level that the ECO may route on
if { ![regexp {^M(\d+)-M(\d+)$} $metal_eco_layers -> lowest highest] } {
  error "eco metal plan: metal_eco_layers must read Mi-Mj, not $metal_eco_layers"
}

# A net with a wire or a via on a layer above the ECO's layers is held
proc net_is_held { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if { [$layer getRoutingLevel] > $::highest } {
      return 1
    }
  }
  return 0
}

proc max_arrival { pin } {
  return [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
}

# the latest time at which a pin may see either edge
proc required_time { pin } {
  return [expr { min([get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise], \
    [get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall]) }]
}

proc driver_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_pins [db_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return ""
}

set report [open [setting RESULTS_DIR]/reports/eco_metal_plan.txt w]
# nets the fixes read or feed, which their own stage wires
set fix_nets {}
foreach fix $metal_fixes {
  foreach key {n m n_complement m_complement} {
    if { [dict exists $fix $key] } {
      lappend fix_nets [dict get $fix $key]
    }
  }
}

# the worst paths into the late inputs: pins on them, and the nets they cross in order
set on_path [dict create]
set path_nets {}
set index 0
foreach fix $metal_fixes {
  set required ""
  foreach pin [dict get $fix pins] {
    set time [required_time [get_pins [db_name [join $pin /]]]]
    if { $required eq "" || $time < $required } {
      set required $time
    }
  }
  foreach key {n m m_complement} {
    if { ![dict exists $fix $key] } {
      continue
    }
    set driver [driver_pin [find_net [dict get $fix $key]]]
    if { $driver eq "" } {
      continue
    }
    set room [expr { $required - [max_arrival $driver] }]
    puts $report [format "fix %d input %s: arrives %.1f ps, %.1f ps before its loads must see it" $index \
      [dict get $fix $key] [max_arrival $driver] $room]
    if { $room >= $eco_metal_isolation_window } {
      continue
    }
    set path [find_timing_paths -through $driver -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if { [llength $path] != 1 } {
      error "eco metal plan: no timed path through [get_full_name $driver]"
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      dict set on_path [get_full_name $pin] 1
      if { [get_property $pin direction] eq "output" } {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if { $net ne "NULL" && [$net getName] ni $path_nets } {
          lappend path_nets [$net getName]
        }
      }
      if { [get_full_name $pin] eq [get_full_name $driver] } {
        break
      }
    }
  }
  incr index
}

# each path net's off-path loads with slack to spare
set isolations {}
foreach name $path_nets {
  set net [find_net $name]
  if { $name in $fix_nets || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { [net_is_held $net] } {
    puts $report "net $name: held, left as it is"
    continue
  }
  set moved {}
  set kept 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [db_name $pin_name]]
    if { [dict exists $on_path $pin_name] || [$inst isDoNotTouch] || [is_spare $inst] \
      || [get_property $pin slack_max] < $eco_metal_isolation_slack } {
      incr kept
      continue
    }
    lappend moved [list [$inst getName] [[$iterm getMTerm] getName]]
  }
  if { [llength $moved] < $eco_metal_isolation_loads } {
    puts $report "net $name: [llength $moved] loads with slack to spare, too few"
    continue
  }
  puts $report "net $name: [llength $moved] loads move behind a spare buffer, $kept stay"
  lappend isolations [dict create net $name pins $moved]
}
close $report

set plan [open [setting PLAN] w]
puts $plan "# generated by flow/stages/eco_metal_plan.tcl from the start layout's timing"
puts $plan [list set metal_isolations $isolations]
close $plan
