# Repair stage: setup and hold at the slow and fast corners behind the clock tree, then
# legalization
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl

# The constraints are read with the tree built, so that port budgets follow it.
set ::clock_tree_built 1
read_stage tree
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_slack_margin
repair_hold $hold_slack_margin
detailed_placement
check_placement
estimate_parasitics -placement
check_constraints
check_supplies
report_stage repair
save_stage repaired
