# Report stage: timing of the routed layout at one corner, on its extracted parasitics, in a
# session that loads that corner alone
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set corner [setting CORNERS]
if { [llength $corner] != 1 } {
  error "the report loads one corner, not $corner"
}
set dir [setting RESULTS_DIR]
set reports $dir/reports

# Parasitics come before the constraints, which place the port budgets by the clock arrival.
set ::clock_tree_built 1
read_views
read_db $dir/final.odb
read_spef -corner $corner $dir/final.spef
read_constraints

report_stage final_$corner
report_clock_skew > $reports/final_${corner}_clocks.txt
report_clock_skew -hold >> $reports/final_${corner}_clocks.txt
report_clock_latency >> $reports/final_${corner}_clocks.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/final_${corner}_limits.txt
