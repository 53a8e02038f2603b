# Spare cell groups (doc/floorplan.rst, Spare cells and the metal-only ECO): one group at each
# point of a lattice over the level's spare region, a single row of cells LOCKED (FIXED in DEF) in free sites,
# every input tied low by the group's own tie cell and every output open

# Whether an instance is a spare or a spare group's tie cell
proc is_spare { inst } {
  return [regexp "^${::spare_prefix}\[0-9\]+_" [$inst getName]]
}

# The row segments of the block as {x_min x_max y orient}, in database units
proc spare_rows { block } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
  }
  return $rows
}

# Boxes of the instances already placed, as {x_min x_max y_min y_max}
proc spare_placed_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER} } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  return $boxes
}

# The spans {x_min x_max} of those boxes that reach into a row
proc spare_taken { boxes y height } {
  set spans {}
  foreach box $boxes {
    lassign $box x_min x_max y_min y_max
    if { $y_max <= $y || $y_min >= $y + $height } {
      continue
    }
    lappend spans [list $x_min $x_max]
  }
  return $spans
}

# The free start nearest to x for a stretch of width in the segment, or "" if none lies within
# reach of x
proc spare_free_start { spans x_min x_max site width x reach } {
  set best ""
  set start [expr { $x_min + (($x - $x_min) / $site) * $site }]
  for { set step 0 } { $step * $site <= $reach } { incr step } {
    foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
      if { $candidate < $x_min || $candidate + $width > $x_max } {
        continue
      }
      set free 1
      foreach span $spans {
        lassign $span low high
        if { $low < $candidate + $width && $high > $candidate } {
          set free 0
          break
        }
      }
      if { $free } {
        return $candidate
      }
    }
  }
  return $best
}

proc place_spares { } {
  global spare_cells spare_tie spare_lattice spare_region spare_row_search spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set masters {}
  set width 0
  foreach name $spare_cells {
    set master [$db findMaster $name]
    if { $master eq "NULL" } {
      error "spares: no cell $name"
    }
    lappend masters $master
    incr width [$master getWidth]
  }
  set tie_master [$db findMaster $spare_tie]
  if { $tie_master eq "NULL" } {
    error "spares: no cell $spare_tie"
  }
  incr width [$tie_master getWidth]
  set height [$tie_master getHeight]
  set site [[$tie_master getSite] getWidth]

  lassign $spare_lattice x0 y0 pitch_x pitch_y
  lassign $spare_region region_x_min region_y_min region_x_max region_y_max
  set rows [spare_rows $block]
  set core [$block getCoreArea]

  # lattice points inside the region and the core
  set points {}
  for { set j [expr { int(ceil(($region_y_min - $y0) / $pitch_y)) }] } \
    { $y0 + $j * $pitch_y <= $region_y_max } { incr j } {
    for { set i [expr { int(ceil(($region_x_min - $x0) / $pitch_x)) }] } \
      { $x0 + $i * $pitch_x <= $region_x_max } { incr i } {
      set x [expr { round(($x0 + $i * $pitch_x) * $dbu) }]
      set y [expr { round(($y0 + $j * $pitch_y) * $dbu) }]
      if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
        continue
      }
      lappend points [list $x $y]
    }
  }

  set boxes [spare_placed_boxes $block]
  set group 0
  set empty 0
  set reach [expr { round($pitch_x * $dbu / 2) }]
  foreach point $points {
    lassign $point x y
    # row segments within the search, nearest row first
    set candidates {}
    foreach row $rows {
      lassign $row x_min x_max row_y orient
      set distance [expr { abs($row_y + $height / 2 - $y) }]
      if { $distance <= ($spare_row_search + 0.5) * $height && $x + $reach >= $x_min && $x - $reach <= $x_max } {
        lappend candidates [concat $row [list $distance]]
      }
    }
    set found ""
    foreach row [lsort -integer -index 4 $candidates] {
      lassign $row x_min x_max row_y orient
      set start [spare_free_start [spare_taken $boxes $row_y $height] $x_min $x_max $site $width \
        [expr { $x - $width / 2 }] $reach]
      if { $start ne "" } {
        set found [list $start $row_y $orient]
        break
      }
    }
    if { $found eq "" } {
      incr empty
      continue
    }
    lassign $found left row_y orient
    lappend boxes [list $left [expr { $left + $width }] $row_y [expr { $row_y + $height }]]

    # the cells from west to east, the tie cell in the middle
    set net [odb::dbNet_create $block ${spare_prefix}${group}_tie_net]
    set half [expr { [llength $masters] / 2 }]
    set order [concat [lrange $masters 0 [expr { $half - 1 }]] [list $tie_master] [lrange $masters $half end]]
    set counts [dict create]
    foreach master $order {
      set kind [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
      if { $master eq $tie_master } {
        set name ${spare_prefix}${group}_tie
      } else {
        dict incr counts $kind
        set name ${spare_prefix}${group}_${kind}_[expr { [dict get $counts $kind] - 1 }]
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $left $row_y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
          continue
        }
        if { $master eq $tie_master } {
          if { [$iterm isOutputSignal] } {
            $iterm connect $net
          }
        } elseif { [$iterm isInputSignal] } {
          $iterm connect $net
        }
      }
      # the tree builder stops on a flop held untouchable, so flops stay free
      if { ![string match SDF* [$master getName]] } {
        $inst setDoNotTouch 1
      }
      set left [expr { $left + [$master getWidth] }]
    }
    incr group
  }
  puts "spares: $group groups of [llength $spare_cells] spares and a tie cell placed, $empty lattice points without room"
}
