# Global route stage: routes on the gcell grid, which must not overflow, timing repair on
# their parasitics at the slow and fast corners, and legalization
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set ::clock_tree_built 1
read_stage repaired
set reports [setting RESULTS_DIR]/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach { layers adjustment } $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_first

# The repair's changes are routed again at the end of the incremental session. Setup repair
# keeps the hold buffers, which it would take out.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_slack_margin -skip_buffer_removal
repair_hold $route_hold_slack_margin
detailed_placement
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $reports/global_route_congestion.rpt
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

check_placement
check_constraints
check_supplies
report_stage global_route

# The router accepts a route with overflow, so the stage counts it from the final report.
# Detailed routing starts only on a route without overflow and with slack near the target.
proc route_overflow { route_log } {
  if { ![regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
    $route_log -> overflow] } {
    error "global route: no final congestion report in the router's output"
  }
  return $overflow
}
set overflow [route_overflow $route_log]
set incremental_overflow $overflow

# The incremental session reroutes the repaired nets and their neighbours in a few passes
# only. Where that leaves overflow, the whole netlist is routed again, with the congestion
# iterations that cleared the first route.
if { $overflow > 0 } {
  utl::teeStringBegin
  global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt
  set route_log [utl::teeStringEnd]
  estimate_parasitics -global_routing
  set overflow [route_overflow $route_log]
  report_stage global_route
}
set summary [open $reports/global_route_summary.txt a]
puts $summary "overflow after the incremental route $incremental_overflow"
puts $summary "overflow $overflow"
close $summary
if { $overflow > 0 } {
  error "global route: $overflow tracks of overflow"
}
foreach side {max min} {
  if { [sta::worst_slack -$side] < $route_least_slack } {
    error [format "global route: %s slack %.1f ps, under the %.1f ps that detailed routing starts from" \
      [expr { $side eq "max" ? "setup" : "hold" }] [sta::worst_slack -$side] $route_least_slack]
  }
}
save_stage global_route
