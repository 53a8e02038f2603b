# Netlist stage: the Verilog netlist of a saved layout
source flow/lib/flow.tcl
set dir [setting RESULTS_DIR]
set stage [setting STAGE]
read_views
read_db $dir/$stage.odb

# Under a temporary name, so a stage that fails leaves no netlist
write_verilog $dir/$stage.v.tmp
file rename -force $dir/$stage.v.tmp $dir/$stage.v
