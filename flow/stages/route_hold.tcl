# Hold stage: hold at the fast corner on the routed layout's extracted wires, where the global
# routes' estimate can read a long wire slower than it is routed. Ends short of the margin get
# delay cells, as do the pipe pins that the top's setup lists, which are placed among the fixed
# cells, and their nets are routed again.
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
set dir [setting RESULTS_DIR]
set reports $dir/reports
read_stage routed
set block [ord::get_db_block]

extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $reports/route_hold.spef
foreach corner [setting CORNERS] {
  read_spef -corner $corner $reports/route_hold.spef
}
set before_hold [sta::worst_slack -min]
set summary [open $reports/route_hold_summary.txt w]
puts $summary [format "hold_wns_ps_before %.1f" $before_hold]

# Extraction drops the router's patches, so a layout that needs nothing is copied unchanged.
if { $before_hold >= $route_repair_hold_margin && [llength $pipe_pin_delays] == 0 } {
  puts $summary "cells_added 0"
  puts $summary "nets_rerouted 0"
  close $summary
  file copy -force $dir/routed.def $dir/held.def
  file copy -force $dir/routed.odb $dir/held.odb
  exit
}

remove_fillers
set frozen_insts [all_insts]
set touched_nets [dict create]
set new_insts {}
global_route -start_incremental
set before [all_insts]
repair_hold $route_repair_hold_margin

# a delay cell beside each pipe pin that needs one, fed from the pin's own net
if { [llength $pipe_pin_delays] } {
  set delay_cell [get_lib_cells $pipe_pin_delay_cell]
  unset_dont_use $delay_cell
}
foreach name $pipe_pin_delays {
  set pin [$block findITerm $name]
  if { $pin eq "NULL" } {
    error "route hold: no pin $name"
  }
  insert_buffer -buffer_cell $pipe_pin_delay_cell -load_pins [get_pins $name] -buffer_name pipe_pin_delay
}
if { [llength $pipe_pin_delays] } {
  set_dont_use $delay_cell
}
note_new_cells $before
legalize
route_touched

set antennas [check_antennas -report_file $reports/route_hold_antennas.rpt]
if { $antennas > 0 } {
  error "route hold: $antennas antenna violations"
}
check_supplies

puts $summary "cells_added [llength $new_insts]"
puts $summary "nets_rerouted [dict size $rerouted]"
close $summary
set listing [open $reports/route_hold_new_cells.txt w]
puts $listing [join [lsort [lmap inst $new_insts { $inst getName }]] "\n"]
close $listing
save_stage held
