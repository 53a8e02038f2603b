# Place stage: timing-driven global placement and its reports
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
read_stage scan
check_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Placement adds buffers. Cells are not on their rows before they are legalized, so the grid
# is checked as at the floorplan.
global_connect
check_supplies -floorplanning
check_macros $macro_halos

# cell counts
set reports [setting RESULTS_DIR]/reports
set counts [dict create all 0 physical 0 buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 slvt 0]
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
}
set standard [expr { [dict get $counts all] - [dict get $counts physical] - [dict get $counts macros] }]
set logic [expr { $standard - [dict get $counts buffers] }]
set summary [open $reports/place_summary.txt w]
puts $summary "standard_cells $standard"
puts $summary "cells_without_buffers $logic"
puts $summary "cells_without_buffers_or_inverters [expr { $logic - [dict get $counts inverters] }]"
dict for { kind count } $counts {
  puts $summary "$kind $count"
}
puts $summary [format "slvt_share %.3f" [expr { double([dict get $counts slvt]) / $standard }]]

# slow-corner timing on estimated wires
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $summary
report_design_area
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $reports/place_worst_paths.txt
set paths [open $reports/place_endpoints.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack] {
  puts $paths [format "%9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths

save_stage placed

# Congestion is judged on a legalized copy in memory, since cells that still overlap after
# global placement hide their pins from the router.
detailed_placement
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set estimate [utl::teeStringEnd]
set congestion [open $reports/place_congestion.txt w]
puts $congestion [string trim $estimate]
close $congestion
