# mfc_top clock tree

# The pipes' clock pins are sinks of the core clock's tree, and the tree builder counts the
# insertion delay that the pipe's timing view gives them.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_leaf_sinks
set ::clock_tree_built 1
set corners [setting CORNERS]

# Mean clock arrival at a clock's registers, at each corner (ps)
proc mean_arrivals { clock } {
  global corners
  estimate_parasitics -placement
  lmap corner $corners { mean_clock_arrival $clock $corner }
}

# Delays some clock sinks by cells of clock_delay_cell, which the script insert adds one at a
# time, for as long as the next cell would bring them nearer their aim at every corner. The
# script lag gives how far they are ahead of their aim at each corner (ps).
proc delay_sinks { sinks lag_script insert_script } {
  global clock_delay_cell clock_delay_limit corners
  set lag [uplevel 1 $lag_script]
  if { [tcl::mathfunc::min {*}$lag] <= 0 } {
    error "$sinks are no earlier than their aim ($lag ps), so no delay can balance them"
  }
  set count 0
  while { 1 } {
    if { $count == $clock_delay_limit } {
      error "$sinks need more than $clock_delay_limit delay cells"
    }
    uplevel 1 $insert_script
    incr count
    set after [uplevel 1 $lag_script]
    set step [lmap before $lag now $after { expr { $before - $now } }]
    set lag $after
    set gap [tcl::mathfunc::max {*}[lmap now $lag { expr { abs($now) } }]]
    set next_gap [tcl::mathfunc::max {*}[lmap now $lag delay $step { expr { abs($now - $delay) } }]]
    if { $next_gap >= $gap } {
      break
    }
  }
  puts [format "clock: %s delayed by %d cells of %s (the last %s ps at %s), then ahead by %s ps" $sinks $count \
    $clock_delay_cell [join [lmap delay $step { format %.1f $delay }] /] [join $corners /] \
    [join [lmap value $lag { format %.1f $value }] /]]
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
  }
}
