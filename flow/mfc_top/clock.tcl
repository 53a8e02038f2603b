# mfc_top clock tree

# The pipes' clock pins are sinks of the core clock's tree, and the tree builder counts the
# insertion delay that the pipe's timing view gives them.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_leaf_sinks
set ::clock_tree_built 1
set corners [setting CORNERS]

# Planned arrivals: the registers behind each clock gate at their clock's mean arrival, and the
# port registers behind the gates of clock_gate_leads ahead of it by their lead
estimate_parasitics -placement
set gates_by_clock [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while { [set parent [clock_parent_net $net]] ne "" } {
    set net $parent
  }
  set ports [$net getBTerms]
  if { [llength $ports] != 1 } {
    error "the clock of gate [$inst getName] comes from no single port"
  }
  dict lappend gates_by_clock [[lindex $ports 0] getName] $inst
}
dict for { clock gates } $gates_by_clock {
  set aims [lmap corner $corners { mean_clock_arrival $clock $corner }]
  set offsets {}
  foreach gate $gates {
    set lead 0
    foreach { pattern gate_lead } $clock_gate_leads {
      if { [regexp $pattern [$gate getName]] } {
        set lead $gate_lead
        break
      }
    }
    lappend offsets [expr { -$lead }]
  }
  set moved [plan_clock_gates $gates $clock $aims $offsets]
  puts "clock: $moved of [llength $gates] clock gates of $clock moved nearer the root"
}

# Mean clock arrival at a clock's registers, at each corner (ps)
proc mean_arrivals { clock } {
  global corners
  estimate_parasitics -placement
  lmap corner $corners { mean_clock_arrival $clock $corner }
}

# Delays some clock sinks by cells of clock_delay_cell, which the script insert adds one at a
# time, for as long as each cell narrows the largest gap to their aim over the corners and the
# next one would too. The script lag gives how far they are ahead of their aim at each corner
# (ps), and the script last the cell nearest the sinks. A cell that widens the gap is taken out
# again, so sinks that are late at some corner may keep none.
proc gap_of { lag } {
  tcl::mathfunc::max {*}[lmap now $lag { expr { abs($now) } }]
}

# Takes out a delay cell: its loads go back to its input's net
proc remove_delay_cell { cell } {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $cell } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc delay_sinks { sinks lag_script insert_script last_script } {
  global clock_delay_cell clock_delay_trims clock_delay_limit corners
  set lag [uplevel 1 $lag_script]
  set first $lag
  set count 0
  set step [lrepeat [llength $lag] 0.0]
  while { 1 } {
    if { $count == $clock_delay_limit } {
      error "$sinks need more than $clock_delay_limit delay cells"
    }
    uplevel 1 $insert_script
    set after [uplevel 1 $lag_script]
    if { [gap_of $after] >= [gap_of $lag] } {
      # The cell widens the gap. The first one may still serve as a smaller trim cell.
      set last [uplevel 1 $last_script]
      set kept ""
      if { $count == 0 } {
        foreach trim $clock_delay_trims {
          $last swapMaster [[ord::get_db] findMaster $trim]
          set trial [uplevel 1 $lag_script]
          if { [gap_of $trial] < [gap_of $lag] && ($kept eq "" || [gap_of $trial] < [gap_of $after]) } {
            set kept $trim
            set after $trial
          }
        }
      }
      if { $kept eq "" } {
        remove_delay_cell $last
        set lag [uplevel 1 $lag_script]
        break
      }
      $last swapMaster [[ord::get_db] findMaster $kept]
      set step [lmap before $lag now $after { expr { $before - $now } }]
      set lag [uplevel 1 $lag_script]
      incr count
      break
    }
    incr count
    set step [lmap before $lag now $after { expr { $before - $now } }]
    set lag $after
    set next_gap [tcl::mathfunc::max {*}[lmap now $lag delay $step { expr { abs($now - $delay) } }]]
    if { $next_gap >= [gap_of $lag] } {
      break
    }
  }
  if { $count == 0 } {
    puts [format "clock: %s keep no delay cell, ahead by %s ps at %s" $sinks \
      [join [lmap value $lag { format %.1f $value }] /] [join $corners /]]
    return
  }

  # The last cell then takes whichever of the trim cells leaves the smallest gap at every corner.
  set last [uplevel 1 $last_script]
  set best [[$last getMaster] getName]
  set best_gap [tcl::mathfunc::max {*}[lmap now $lag { expr { abs($now) } }]]
  set best_lag $lag
  foreach trim $clock_delay_trims {
    $last swapMaster [[ord::get_db] findMaster $trim]
    set trial [uplevel 1 $lag_script]
    set trial_gap [tcl::mathfunc::max {*}[lmap now $trial { expr { abs($now) } }]]
    if { $trial_gap < $best_gap } {
      set best $trim
      set best_gap $trial_gap
      set best_lag $trial
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best]
  set lag [uplevel 1 $lag_script]
  puts [format "clock: %s delayed by %d cells of %s (the last %s ps at %s, then made %s), then ahead by %s ps" \
    $sinks $count $clock_delay_cell [join [lmap delay $step { format %.1f $delay }] /] [join $corners /] $best \
    [join [lmap value $lag { format %.1f $value }] /]]
}

# The delay cell nearest a pin, which drives the pin's net
proc driver_of_pin { inst pin } {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "nothing drives [$inst getName]/$pin"
}

# The register clock's tree is far smaller than the core clock's, which also waits for the
# pipes' insertion delay. A chain of delay cells at its root holds it back until both clocks
# reach their registers together, so that paths between the two see little skew.
lassign $clock_balance reference_clock delayed_clock
set reference [mean_arrivals $reference_clock]
set root_net [[[ord::get_db_block] findBTerm $delayed_clock] getNet]
delay_sinks "the registers of $delayed_clock" {
  lmap aim $reference arrival [mean_arrivals $delayed_clock] { expr { $aim - $arrival } }
} {
  insert_buffer -net [$root_net getName] -buffer_cell $clock_delay_cell \
    -buffer_name ${delayed_clock}_delay -net_name ${delayed_clock}_delay
} {
  # the delay cell that the port drives
  set port_net [[[ord::get_db_block] findBTerm $delayed_clock] getNet]
  set found ""
  foreach iterm [$port_net getITerms] {
    if { [string match ${delayed_clock}_delay* [[$iterm getInst] getName]] } {
      set found [$iterm getInst]
    }
  }
  if { $found eq "" } {
    error "no delay cell on the port $delayed_clock"
  }
  set found
}

# The pipe's timing view counts in its latest sink, an SRAM clock pin, which the tree builder
# balances. The pipe's own registers come earlier, by their mean arrival that the pipe's run
# writes beside each view, so each pipe's clock pin gets delay cells until its registers are
# clocked with the top's.
set pipe_arrivals {}
foreach corner $corners {
  set view [lsearch -inline -glob [setting LIB_FILES_$corner] */${pipe_master}_*.lib]
  set file [open [file rootname $view].clock]
  set arrivals [dict create {*}[read $file]]
  close $file
  lappend pipe_arrivals [dict get $arrivals $reference_clock]
}
foreach inst [macros] {
  if { [[$inst getMaster] getName] ne $pipe_master } {
    continue
  }
  set clock_pin [$inst getName]/$pipe_clock_pin
  delay_sinks "the registers of [$inst getName]" {
    estimate_parasitics -placement
    lmap aim $reference corner $corners inside $pipe_arrivals {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
      if { ![regexp [format {\(%s \^\) r ([0-9.]+):([0-9.]+)} $reference_clock] $text -> early late] } {
        error "no rising arrival of $reference_clock at $clock_pin: $text"
      }
      expr { $aim - ($early + $late) / 2 - $inside }
    }
  } {
    insert_buffer -load_pins [get_pins $clock_pin] -buffer_cell $clock_delay_cell \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
  } {
    driver_of_pin $inst $pipe_clock_pin
  }
}
