# Tree stage: the level's clock tree, and the port budgets that follow it
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
read_stage chains
set reports [setting RESULTS_DIR]/reports

source flow/$block_name/clock.tcl
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which the constraints
# take from the tree once they know that it is built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew > $reports/tree_skew.txt
report_clock_skew -hold >> $reports/tree_skew.txt
foreach clock [all_clocks] {
  foreach corner [setting CORNERS] {
    puts [format "tree: %s reaches its registers at %.1f ps on average at %s" [get_name $clock] \
      [mean_clock_arrival [get_name $clock] $corner] $corner]
  }
}
check_placement
check_constraints
report_stage tree
save_stage tree
