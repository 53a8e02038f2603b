# Steps that the ECO stages share: placing, repairing and routing new cells among fixed frozen
# ones

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Placement moves only the new cells: every other cell is fixed meanwhile. The placer spreads
# the new cones over the free sites around their start, with room for their wires, since a
# cone left where its neighbours pull it would crowd one spot.
proc legalize { { spread 0 } } {
  global frozen_insts eco_max_displacement eco_density
  set fixed {}
  dict for { inst _ } $frozen_insts {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  if { $spread } {
    set_placement_padding -instances [get_cells ${::eco_prefix}*] -left $::eco_padding -right $::eco_padding
    global_placement -incremental -routability_driven -density $eco_density -keep_resize_below_overflow 0
  }
  detailed_placement -max_displacement $eco_max_displacement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Frozen cells, and the frozen nets that the ECO did not touch, are kept as they are while
# repair works on the new ones. Placement estimates read some frozen paths below their routed
# slack, and repair would otherwise buffer them all over the die. Spares keep their own setting.
proc hold_frozen { on } {
  dict for { inst _ } $::frozen_insts {
    if { ![is_spare $inst] } {
      $inst setDoNotTouch $on
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && ![dict exists $::touched_nets $net] } {
      $net setDoNotTouch $on
    }
  }
}

# New cells that repair adds, and the nets that they touch
proc note_new_cells { before } {
  global new_insts touched_nets
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before $inst] } {
      continue
    }
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        dict set touched_nets [$iterm getNet] 1
      }
    }
  }
}
proc all_insts { } {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts $inst 1
  }
  return $insts
}

# The nets whose pins changed or moved are routed again, and no other.
set rerouted [dict create]
proc route_touched { } {
  global touched_nets rerouted new_insts reports signal_layers clock_layers decap_cells fill_cells
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK} } {
        dict set touched_nets [$iterm getNet] 1
      }
    }
  }
  dict for { net _ } $touched_nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  set touched_nets [dict create]
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  check_placement
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1

  # The router stops where its count of violations no longer falls; a second call goes on from
  # the same wires. A route that keeps violations after it stops the stage.
  set violations [route_violations eco_route_check]
  if { $violations > 0 } {
    puts "eco route: $violations violations after the first call, routing on from its wires"
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $reports/eco_drc_second.rpt -verbose 1
    set violations [route_violations eco_route_second_check]
  }
  if { $violations > 0 } {
    error "eco route: $violations violations left after the second call"
  }
}

# the router's checker on the wires as they stand
proc route_violations { marker } {
  global reports
  drt::check_drc -output_file $reports/$marker.rpt -marker_name $marker
  return [[[ord::get_db_block] findMarkerCategory $marker] getMarkerCount]
}

# Setup on the worst path by load isolation: while the worst path misses the target (ps), the
# net on it with the most loads off the path that may change hands those loads to a new
# buffer at their mean place, so that its driver sees the path's load alone. A buffer that
# does not raise the worst slack by half a ps is taken out again, and its net not tried
# again. Ends when the worst path meets the target, no net on it is left, or at the limit.
proc isolate_loads { target limit master } {
  set block [ord::get_db_block]
  set done [dict create]
  set added 0
  set tried 0
  while { $added < $limit && $tried < 4 * $limit } {
    incr tried
    set pe [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    set slack [get_property $pe slack]
    if { $slack >= $target } {
      break
    }
    set end [get_full_name [get_property $pe endpoint]]
    set points [lmap pt [get_property $pe points] { get_property $pt pin }]
    set best ""
    set best_loads 0
    for { set k 0 } { $k < [llength $points] - 1 } { incr k } {
      set pin [lindex $points $k]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set name [get_full_name $pin]
      set cut [string last / $name]
      set iterm [[$block findInst [string range $name 0 [expr { $cut - 1 }]]] \
        findITerm [string range $name [expr { $cut + 1 }] end]]
      set net [$iterm getNet]
      if { $net eq "NULL" || [dict exists $done [$net getName]] || [$net isDoNotTouch] } {
        continue
      }
      set next [get_full_name [lindex $points [expr { $k + 1 }]]]
      set loads {}
      foreach it [$net getITerms] {
        if { [$it isInputSignal] && ![[$it getInst] isDoNotTouch]
          && "[[$it getInst] getName]/[[$it getMTerm] getName]" ne $next } {
          lappend loads $it
        }
      }
      if { [llength $loads] >= 2 && [llength $loads] > $best_loads } {
        set best_loads [llength $loads]
        set best [list $net $loads]
      }
    }
    if { $best eq "" } {
      puts [format "eco repair: no net left to isolate on the path to %s at %.1f ps" $end $slack]
      break
    }
    lassign $best net loads
    dict set done [$net getName] 1
    set x 0
    set y 0
    foreach it $loads {
      lassign [[$it getInst] getLocation] lx ly
      set x [expr { $x + $lx }]
      set y [expr { $y + $ly }]
    }
    set x [ord::dbu_to_microns [expr { $x / [llength $loads] }]]
    set y [ord::dbu_to_microns [expr { $y / [llength $loads] }]]
    set pins [lmap it $loads {
      get_pins [string map {[ \\[ ] \\]} "[[$it getInst] getName]/[[$it getMTerm] getName]"]
    }]
    if { [catch { insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
      -buffer_name eco_iso_$added -net_name eco_iso_net_$added } buffer] } {
      puts "eco repair: [$net getName] takes no buffer: $buffer"
      continue
    }
    set after [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
    if { $after < $slack + 0.5 } {
      remove_buffers [get_full_name $buffer]
      puts [format "eco repair: %d loads of %s: worst %.1f to %.1f ps from %s, taken out" \
        [llength $loads] [$net getName] $slack $after $end]
      continue
    }
    incr added
    puts [format "eco repair: %d loads of %s behind a buffer: worst %.1f to %.1f ps from %s" \
      [llength $loads] [$net getName] $slack $after $end]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
  puts [format "eco repair: %d buffers isolate loads, worst setup slack %.1f ps" $added $worst]
  return $added
}
