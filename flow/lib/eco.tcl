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
