# Route stage: fill, detailed routing on the global route's guides, and the antenna check
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set ::clock_tree_built 1
read_stage global_route
set reports [setting RESULTS_DIR]/reports

# Decap and filler cells close every gap in the rows before routing, so that the router sees
# the decaps' metal; the taps stay where they are.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so the check must find nothing.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
if { $antennas > 0 } {
  error "route: $antennas antenna violations"
}

# every row filled from end to end
set block [ord::get_db_block]
set site_count 0
set filled 0
foreach row [$block getRows] {
  incr site_count [$row getSiteCount]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    incr filled [expr { [$master getWidth] / [[$master getSite] getWidth] }]
  }
}
if { $filled != $site_count } {
  error "route: cells fill $filled of the rows' $site_count sites"
}
puts "route: cells fill all $site_count sites of the rows"

check_supplies
save_stage routed
