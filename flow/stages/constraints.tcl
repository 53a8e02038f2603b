# Constraints stage: one mode's constraints as read on a routed level's netlist and parasitics,
# written out whole, so that they serve without the project and the sign-off helpers
source flow/lib/flow.tcl
set corners [setting CORNERS]
read_views
read_verilog [setting NETLIST]
link_design [setting BLOCK]

# Every corner is loaded with its parasitics, so the clock references that the port budgets
# take are the registers nearest the mean arrival at all of them at once.
foreach corner $corners {
  read_spef -corner $corner [setting SPEF_FILE_$corner]
}
set ::clock_tree_built 1
read_constraints [setting MODE_SDC]

set output [setting SDC_OUTPUT]
write_sdc -no_timestamp $output.tmp
file rename -force $output.tmp $output
