# Place stage: timing-driven global placement and its reports
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
read_stage scan
check_constraints

# Spare groups first, FIXED, so that the placer spreads the logic around them
place_spares

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Placement adds buffers. Cells are not on their rows before they are legalized, so the grid
# is checked as at the floorplan.
global_connect
check_supplies -floorplanning
check_macros $macro_halos
report_stage place
save_stage placed

# Congestion is judged on a legalized copy in memory, since cells that still overlap after
# global placement hide their pins from the router.
set reports [setting RESULTS_DIR]/reports
detailed_placement
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
set estimate [utl::teeStringEnd]
set congestion [open $reports/place_congestion.txt w]
puts $congestion [string trim $estimate]
close $congestion
