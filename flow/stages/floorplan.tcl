# Floorplan stage: outline, macros, pins, taps and power grid of one level
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl

read_views
read_verilog [setting NETLIST]
link_design $block_name
read_constraints
check_constraints

source flow/$block_name/floorplan.tcl

check_macros $macro_halos
check_supplies -floorplanning
report_design_area
save_stage floorplan
