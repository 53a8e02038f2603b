# Leakage stage: the leakage power of a routed level at one corner, on its extracted parasitics;
# leakage needs no activity, so no workload is read
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set corner [setting CORNERS]
if { [llength $corner] != 1 } {
  error "the leakage stage loads one corner, not $corner"
}
set dir [setting RESULTS_DIR]
set out [setting LEAKAGE_FILE]

set ::clock_tree_built 1
read_views
read_db $dir/final.odb
read_spef -corner $corner $dir/final.spef
read_constraints

# report_power gives watts by group; the total row and the macros' row, in mW
with_output_to_variable text { report_power -corner $corner -digits 6 }
set values [dict create]
foreach group { Total Macro } {
  if { ![regexp -line [format {^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $group] $text -> internal switching leakage total] } {
    error "report_power gives no $group row: $text"
  }
  if { ![string is double -strict $leakage] } {
    error "report_power's $group leakage is no number: $leakage"
  }
  dict set values $group [expr { $leakage * 1000.0 }]
}
set report [open $out.tmp w]
puts $report [format "corner %s" $corner]
puts $report [format "leakage_mw %.4f" [dict get $values Total]]
puts $report [format "macro_leakage_mw %.4f" [dict get $values Macro]]
close $report
file rename -force $out.tmp $out
puts [format "leakage: %s at %s, %.4f mW, macros %.4f mW" $block_name $corner [dict get $values Total] \
  [dict get $values Macro]]
