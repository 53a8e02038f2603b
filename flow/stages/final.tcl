# Final stage: the routed layout's database, DEF and netlist, its parasitics, DRC count and
# wire length
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set ::clock_tree_built 1
# the routed stage that the level's flow ends with (held for the frozen levels, whose hold
# stage works on the routed layout's extracted wires)
read_stage [setting ROUTED_STAGE]
set dir [setting RESULTS_DIR]
set reports $dir/reports

# the router's checker on the finished wires
drt::check_drc -output_file $reports/final_drc.rpt -marker_name final_drc
set violations [[[ord::get_db_block] findMarkerCategory final_drc] getMarkerCount]

# wire length of the signal and clock nets, by layer
report_wire_length -summary -detailed_route > $reports/final_wire_length.txt
set length 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    set length [expr { $length + [[$net getWire] getLength] }]
  }
}

set summary [open $reports/final_layout.txt w]
puts $summary "drc_violations $violations"
puts $summary [format "wire_length_um %.0f" [ord::dbu_to_microns $length]]
close $summary
puts [format "final: %d DRC violations, %.0f um of wire" $violations [ord::dbu_to_microns $length]]

# The database and DEF come before extraction, which drops the router's patches. The netlist
# leaves out the cells without logic.
save_stage final
write_verilog -remove_cells $physical_cells $dir/final.v
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $dir/final.spef
