# Steps that every layout stage repeats: views, constraints, checks and saving

source [file join [file dirname [info script]] spares.tcl]

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "the flow needs the variable $name"
  }
  return [string trim $::env($name)]
}

# Options that the make include of the tools passes to a command, or none
proc tool_options { name } {
  if { ![info exists ::env($name)] } {
    return {}
  }
  return [string trim $::env($name)]
}

# Hold repair to a margin (ps). The delay cells made for it (hold_delay_cells, barred elsewhere
# with the platform's smallest sizes) are allowed here alone: at FF one gives 20 to 40 ps where a
# BUFx2 gives about 15, so a port path short of 30 ps takes one cell instead of two or three.
proc repair_hold { margin } {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}[tool_options HOLD_REPAIR_OPTIONS]
  set_dont_use $delay_cells
}

# With CORNERS set, each corner reads its own LIB_FILES_<corner>; else LIB_FILES alone.
proc read_views { } {
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
  }
  if { ![info exists ::env(CORNERS)] || [string trim $::env(CORNERS)] eq "" } {
    foreach lib [setting LIB_FILES] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[setting CORNERS]
  foreach corner [setting CORNERS] {
    foreach lib [setting LIB_FILES_$corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Reads the design saved by an earlier stage, with its views and constraints. Port budgets count
# from the register nearest the mean clock arrival, which the constraints pick as they are read;
# behind a built tree the wires' estimated parasitics therefore come first, as the extracted ones
# do at sign-off. Read without them, the pick fell on a register 29 ps after the mean at FF.
proc read_stage { name } {
  read_design [setting RESULTS_DIR]/$name.odb
}

proc read_design { database } {
  read_views
  read_db $database
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    source [setting PLATFORM_DIR]/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
  }
  read_constraints
}

# A query in the constraints that matches nothing only warns, so any message while they
# are read fails the stage.
proc read_constraints { { file "" } } {
  if { $file eq "" } {
    set file [setting SDC_FILE]
  }
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  # The fast libraries time four XOR and XNOR arcs that the slow ones lack (STA-1122). With both
  # corners loaded the timer says so when it first builds its graph, which constraints that
  # time the tree can start.
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  set faults [lsearch -all -inline -not -regexp $faults {^\[WARNING STA-1122\]}]
  if { [llength $faults] } {
    error "constraints $file: [llength $faults] messages, the first: [lindex $faults 0]"
  }
  source [setting PLATFORM_DIR]/setRC.tcl
  set_dont_use [setting DONT_USE_CELLS]
}

# A report of check_setup without the spare cells: a section whose entries all name spares
# (the spare flops, whose clock is tied low until a change uses them) goes with its heading.
proc spare_free_report { report } {
  set prefix [expr { [info exists ::spare_prefix] ? $::spare_prefix : "" }]
  set kept {}
  set heading ""
  set entries {}
  set dropped 0
  foreach line [concat [split [string trim $report "\n"] "\n"] [list ""]] {
    if { [regexp {^\s+(\S+)} $line -> name] && $heading ne "" } {
      if { $prefix ne "" && [regexp "(^|/)$prefix\[0-9\]+_" $name] } {
        incr dropped
      } else {
        lappend entries $line
      }
      continue
    }
    if { $heading ne "" && ([llength $entries] || !$dropped) } {
      lappend kept $heading {*}$entries
    }
    set heading $line
    set entries {}
    set dropped 0
  }
  return [string trim [join $kept "\n"]]
}

# Every input and output delayed, every register clocked, no loop, and every endpoint timed.
# An endpoint that only a hardened block's output pin drives, where the block's timing view
# has no arc, is listed but passes: a pipe's scan outputs stay tied in its view until its
# chains are stitched.
proc check_constraints { } {
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
    -generated_clocks -clock_gating
  set gaps [spare_free_report [utl::teeStringEnd]]
  if { $gaps ne "" } {
    puts $gaps
    error "check_setup finds gaps in the constraints"
  }

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set report [spare_free_report [utl::teeStringEnd]]
  set untimed {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      lappend untimed $name
    } elseif { [string trim $line] ne "" && ![regexp {unconstrained endpoints} $line] } {
      error "check_setup: unread line: $line"
    }
  }
  set faults {}
  set waiting {}
  foreach name $untimed {
    if { [block_driven $name] } {
      lappend waiting $name
    } else {
      lappend faults $name
    }
  }
  if { [llength $faults] } {
    error "[llength $faults] unconstrained endpoints, such as [lrange $faults 0 4]"
  }
  if { [llength $waiting] } {
    puts "check_constraints: [llength $waiting] endpoints driven only by block pins without an arc: [lrange $waiting 0 4]"
  }
}

# Whether a port or pin is driven by an output of a hardened block
proc block_driven { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    set net [$bterm getNet]
  } else {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      return 0
    }
    set net [$iterm getNet]
  }
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc macros { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend found $inst
    }
  }
  return $found
}

# Each macro is fixed, inside the core, on the manufacturing grid, and clear of the others
# by its halo.
proc check_macros { halos } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend faults "$name is not fixed"
    }
    if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { $x0 % $grid || $y0 % $grid } {
      lappend faults "$name is off the manufacturing grid"
    }
    set halo [ord::microns_to_dbu [expr { [dict exists $halos [[$inst getMaster] getName]]
      ? [dict get $halos [[$inst getMaster] getName]] : 0 }]]
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if { $x0 - $halo < $ox1 && $ox0 < $x1 + $halo && $y0 - $halo < $oy1 && $oy0 < $y1 + $halo } {
        lappend faults "$name overlaps $other or its halo"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if { [llength $faults] } {
    error "illegal macros: [join $faults {; }]"
  }
  puts "check_macros: [expr { [llength $boxes] / 5 }] macros fixed, inside the core and apart"
}

# Every supply pin of every instance is on a supply net, and each supply net is one
# connected grid that reaches its pins.
proc check_supplies { args } {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $unconnected] } {
    error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
  }
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      check_power_grid -net [$net getName] {*}$args
    }
  }
  puts "check_supplies: every supply pin is connected and each grid is whole"
}

# Cell counts, area and slack of a stage, in reports/<stage>_summary.txt, with the worst
# paths and endpoints beside it; with several corners, slack for each corner too
proc report_stage { stage } {
  set reports [setting RESULTS_DIR]/reports
  set counts [dict create all 0 physical 0 buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 slvt 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind [expr {
      [$master isBlock] ? "macros" :
      [regexp {^(TAPCELL|FILLER|DECAP)} $name] ? "physical" :
      [regexp {^(BUF|HB)} $name] ? "buffers" :
      [regexp {^INV} $name] ? "inverters" :
      [regexp {^SDFH} $name] ? "flops" :
      [regexp {^ICG} $name] ? "clock_gates" : "" }]
    dict incr counts all
    if { $kind ne "" } {
      dict incr counts $kind
    }
    if { [string match *_SL $name] } {
      dict incr counts slvt
    }
    if { $kind ni {macros physical} } {
      set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    }
  }
  set standard [expr { [dict get $counts all] - [dict get $counts physical] - [dict get $counts macros] }]
  set logic [expr { $standard - [dict get $counts buffers] }]
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "standard_cells $standard"
  puts $summary "cells_without_buffers $logic"
  puts $summary "cells_without_buffers_or_inverters [expr { $logic - [dict get $counts inverters] }]"
  dict for { kind count } $counts {
    puts $summary "$kind $count"
  }
  puts $summary [format "slvt_share %.3f" [expr { double([dict get $counts slvt]) / $standard }]]
  puts $summary [format "standard_cell_area_um2 %.1f" $area]

  # slack in ps, the worst over the corners and then each corner's
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  set corners [expr { [info exists ::env(CORNERS)] ? [string trim $::env(CORNERS)] : "" }]
  foreach corner $corners {
    foreach { side name } {-max setup -min hold} {
      puts $summary [format "${name}_wns_ps_$corner %.1f" [sta::worst_slack $side -corner $corner]]
      puts $summary [format "${name}_tns_ps_$corner %.1f" [sta::total_negative_slack $side -corner $corner]]
    }
  }
  close $summary
  report_design_area
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $reports/${stage}_worst_paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $reports/${stage}_worst_hold_paths.txt
  set paths [open $reports/${stage}_endpoints.txt w]
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
    puts $paths [format "%9.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $paths
}

# The database first under a temporary name, so a stage that fails leaves no result
proc save_stage { name } {
  set dir [setting RESULTS_DIR]
  write_def $dir/$name.def
  write_db $dir/$name.odb.tmp
  file rename -force $dir/$name.odb.tmp $dir/$name.odb
}

# Clock arrival of a clock's rising edge at a pin, midway between early and late, at a corner (ps)
proc clock_pin_arrival { pin clock corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late] } {
    error "no rising arrival of $clock at $pin: $text"
  }
  return [expr { ($early + $late) / 2 }]
}

# The clock pins that a clock net reaches through the tree's buffers, up to the next clock gate
proc clock_sinks_below { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { ![$master isBlock] && [regexp {^BUF} [$master getName]] } {
      set below [[$inst findITerm Y] getNet]
      if { $below ne "NULL" } {
        lappend sinks {*}[clock_sinks_below $below]
      }
    } elseif { ![regexp {^ICG} [$master getName]] } {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# The net one level nearer the root: the input of the buffer that drives the net, or "" at
# the root
proc clock_parent_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] || ![regexp {^BUF} [$master getName]] } {
        return ""
      }
      set above [[[$iterm getInst] findITerm A] getNet]
      return [expr { $above eq "NULL" ? "" : $above }]
    }
  }
  return ""
}

# Whether a net has a cell's output on it (the clock port's net has none)
proc clock_net_driven { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return 1
    }
  }
  return 0
}

# A timing pin by its full name, whose brackets would otherwise be read as a pattern
proc timing_pin { name } {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if { [llength $pin] != 1 } {
    error "no single pin $name"
  }
  return $pin
}

# How late a group of clock pins is on average against an aim plus an offset, at each corner (ps)
proc clock_sinks_lag { sinks clock aims offset } {
  set pins [lmap sink $sinks { timing_pin $sink }]
  lmap corner [setting CORNERS] aim $aims {
    set sum 0.0
    foreach pin $pins {
      set sum [expr { $sum + [clock_pin_arrival $pin $clock $corner] }]
    }
    expr { $sum / [llength $pins] - $aim - $offset }
  }
}

# Clock gates by the planned arrival of what they clock. After the tree is built, the clock pin
# of each gate moves one tree level nearer the root at a time, for as long as its sinks arrive
# later than the aim at some corner and the move narrows the largest gap over the corners.
# The aim is the registers' mean arrival at each corner (aims, in ps) plus the gate's offset,
# negative for a gate whose sinks are to be clocked early. Reports each gate's moves.
proc plan_clock_gates { gates clock aims offsets } {
  set corners [setting CORNERS]
  set block [ord::get_db_block]
  set moved 0
  foreach gate $gates offset $offsets {
    set clock_pin [$gate findITerm CLK]
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    if { [llength $sinks] == 0 } {
      error "clock gate [$gate getName] clocks nothing"
    }
    set lag [clock_sinks_lag $sinks $clock $aims $offset]
    set first $lag
    set levels 0
    set home [$clock_pin getNet]
    # A gate moved up the tree hangs on a buffer of its own between the driver of the net that it
    # joins and the gate, so that the trunk takes a buffer input and not the whole wire: joined
    # directly, the four SRAM gates' wires to the pipe's corners slowed the trunk so much that
    # the registers' mean arrival rose from about 220 to 298 ps at SS (runs/spares). The buffer
    # costs a stage, so every level up to the root is tried and the nearest to the aim is kept.
    if { [tcl::mathfunc::max {*}$lag] > 0 && [clock_parent_net $home] ne "" } {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_buffer] \
        clkbuf_gate_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]]
      set branch [odb::dbNet_create $block [$buffer getName]_net]
      $clock_pin disconnect
      $clock_pin connect $branch
      [$buffer findITerm Y] connect $branch
      set input [$buffer findITerm A]
      set gap [tcl::mathfunc::max {*}[lmap value $lag { expr { abs($value) } }]]
      set best ""
      set net $home
      set level 0
      # The clock port's own net stays the root buffer's alone: a gate's buffer hung there took
      # 130 um of wire onto the port and made every register of the pipe 35 ps later at SS
      # (the root buffer's input at 29 ps for 6.5), which the gate's own lag, judged against
      # aims taken before the move and on placement parasitics, did not show.
      while { [set parent [clock_parent_net $net]] ne "" && [clock_net_driven $parent] } {
        incr level
        $input disconnect
        $input connect $parent
        clock_buffer_beside $buffer $parent
        estimate_parasitics -placement
        set after [clock_sinks_lag $sinks $clock $aims $offset]
        set next_gap [tcl::mathfunc::max {*}[lmap value $after { expr { abs($value) } }]]
        if { $next_gap < $gap } {
          set gap $next_gap
          set best [list $parent $level $after [$buffer getLocation]]
        }
        set net $parent
      }
      $input disconnect
      if { $best eq "" } {
        # no level comes nearer the aim: the gate goes back to its own net, without the buffer
        $clock_pin disconnect
        $clock_pin connect $home
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
      } else {
        lassign $best parent levels lag place
        $input connect $parent
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
      }
      estimate_parasitics -placement
    }
    if { $levels } {
      incr moved
    }
    puts [format "clock: gate %s (%d sinks) %d levels up, from %s to %s ps against its aim at %s" \
      [$gate getName] [llength $sinks] $levels [join [lmap value $first { format %.1f $value }] /] \
      [join [lmap value $lag { format %.1f $value }] /] [join $corners /]]
  }
  # the gates' own buffers on the supplies
  global_connect
  return $moved
}

# A gate's own clock buffer goes halfway from the driver of the net that it hangs on to the gate:
# beside the driver, the south SRAM gates of the pipe stayed 70 to 80 ps behind their aim at any
# level, the whole wire to them hanging on the one buffer.
proc clock_buffer_beside { buffer net } {
  set gate ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getBBox]
    }
  }
  if { $driver eq "" } {
    foreach bterm [$net getBTerms] {
      set driver [$bterm getBBox]
    }
  }
  set box [$gate getBBox]
  $buffer setLocation [expr { ([$driver xMin] + [$box xMin]) / 2 }] [expr { ([$driver yMin] + [$box yMin]) / 2 }]
  $buffer setPlacementStatus PLACED
}
