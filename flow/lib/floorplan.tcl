# Floorplan steps that both levels repeat

proc strap_options { strap } {
  set options {}
  dict for { key value } $strap {
    lappend options -$key $value
  }
  return $options
}

# Ports by name, each bus expanded from bit 0 upward
proc ordered_ports { names } {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    if { [$block findBTerm $name] ne "NULL" } {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if { [scan [$bterm getName] "$name\[%d\]%s" index rest] == 1 } {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if { ![llength $bits] } {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# The routing track of a layer nearest to a position (um) along an edge of the die, whose pin
# keeps clear of the supply wires that come near that edge on that layer, and which lies after
# or before another position if one is given
proc free_track { layer_name edge position { after "" } { before "" } } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  if { ![info exists ::supply_shadows($layer_name,$edge)] } {
    set die [$block getDieArea]
    set reach [ord::microns_to_dbu 3.0]
    set margin [expr { [$layer getSpacing] + [$layer getWidth] }]
    set shadows {}
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box getTechLayer] ne $layer } {
            continue
          }
          set near [dict get [dict create \
            north [expr { [$box yMax] > [$die yMax] - $reach }] \
            south [expr { [$box yMin] < [$die yMin] + $reach }] \
            east [expr { [$box xMax] > [$die xMax] - $reach }] \
            west [expr { [$box xMin] < [$die xMin] + $reach }]] $edge]
          if { !$near } {
            continue
          }
          if { $horizontal } {
            lappend shadows [expr { [$box yMin] - $margin }] [expr { [$box yMax] + $margin }]
          } else {
            lappend shadows [expr { [$box xMin] - $margin }] [expr { [$box xMax] + $margin }]
          }
        }
      }
    }
    set ::supply_shadows($layer_name,$edge) $shadows
  }
  set grid [$block findTrackGrid $layer]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set target [ord::microns_to_dbu $position]
  set first [expr { $after eq "" ? -Inf : [ord::microns_to_dbu $after] }]
  set last [expr { $before eq "" ? Inf : [ord::microns_to_dbu $before] }]
  set best ""
  foreach track $tracks {
    if { $track <= $first || $track >= $last } {
      continue
    }
    if { $best ne "" && abs($track - $target) >= abs($best - $target) } {
      if { $track > $target } {
        break
      }
      continue
    }
    set clear 1
    foreach { low high } $::supply_shadows($layer_name,$edge) {
      if { $track >= $low && $track <= $high } {
        set clear 0
        break
      }
    }
    if { $clear } {
      set best $track
    }
  }
  if { $best eq "" } {
    error "no free $layer_name track near $position um on the $edge edge"
  }
  return [ord::dbu_to_microns $best]
}

# Pins of a group evenly from one point of an edge to another (um along the edge), each on the
# next layer of the list in turn and each beyond the one before, so the order holds
proc place_pin_row { ports edge from to layers } {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $ports]
  set step [expr { $count > 1 ? double($to - $from) / ($count - 1) : 0 }]
  set position $from
  set index 0
  set last ""
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    if { $step >= 0 } {
      set place [free_track $layer $edge $position $last]
    } else {
      set place [free_track $layer $edge $position "" $last]
    }
    switch $edge {
      north { set location [list $place [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $place [ord::dbu_to_microns [$die yMin]]] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $place] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $place] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set last $place
    set position [expr { $position + $step }]
    incr index
  }
  return [expr { abs($step) }]
}

# A hard placement blockage over each macro of a master and its halo (um), so that global
# placement keeps the halo clear as the cut rows do for the legalized cells
proc block_halos { master_name halo_x halo_y } {
  set block [ord::get_db_block]
  set dx [ord::microns_to_dbu $halo_x]
  set dy [ord::microns_to_dbu $halo_y]
  foreach inst [macros] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr { [$box xMin] - $dx }] [expr { [$box yMin] - $dy }] \
      [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }]
  }
}
