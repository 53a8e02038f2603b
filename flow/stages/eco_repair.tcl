# ECO repair stage: setup on the routed and extracted ECO layout, repaired on the ECO's own cells
# and the nets that they touch, which are then routed again
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
source flow/$block_name/eco.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
read_stage eco_routed
set dir [setting RESULTS_DIR]
set reports $dir/reports
set block [ord::get_db_block]

# the ECO stage's new cells; every other cell is frozen
set new_insts {}
set listing [open $reports/eco_new_cells.txt]
foreach name [split [read $listing] "\n"] {
  if { $name eq "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco repair: no cell $name"
  }
  lappend new_insts $inst
}
close $listing
remove_fillers
global_route -start_incremental
set frozen_insts [dict create]
foreach inst [$block getInsts] {
  dict set frozen_insts $inst 1
}
set touched_nets [dict create]
foreach inst $new_insts {
  dict unset frozen_insts $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      dict set touched_nets [$iterm getNet] 1
    }
  }
}

# Timing on the extracted wires, at the slow corner alone. The repair's table in the log gives
# the slack before and after.
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
# The extraction reaches the timer only through a parasitics file: read in memory alone, the
# repair timed the hash paths with no wire parasitics at all, at +62 ps, where the layout's
# extracted file gives -6.7 ps (runs/spares).
write_spef $reports/eco_repair.spef
read_spef -corner [setting CORNERS] $reports/eco_repair.spef
hold_frozen 1
set before [all_insts]
# The repair places its buffers by shifting the cells beside them; frozen cells stand firm.
set firm {}
dict for { inst _ } $frozen_insts {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
repair_timing -setup -setup_margin $eco_route_setup_margin -skip_buffer_removal
# The repair sizes the new cells and stops short of the margin, where the paths' frozen drivers
# carry loads off the path (on the pipe of commit 81a6312, 10 ps under zero into the walker's
# and the hash registers). Load isolation takes the worst of them past zero, and a second
# repair, at the effort that the tools' hook sets, then sizes the new cells to the margin.
isolate_loads $eco_isolation_target $eco_isolation_limit $eco_isolation_buffer
foreach hook [tool_options ECO_REPAIR_HOOK] {
  source $hook
}
repair_timing -setup -setup_margin $eco_route_setup_margin -skip_buffer_removal
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
note_new_cells $before
hold_frozen 0
legalize
set rerouted [dict create]
route_touched

set antennas [check_antennas -report_file $reports/eco_repair_antennas.rpt]
if { $antennas > 0 } {
  error "eco repair: $antennas antenna violations"
}
check_supplies

set summary [open $reports/eco_repair_summary.txt w]
puts $summary "cells_added [llength $new_insts]"
puts $summary "nets_rerouted [dict size $rerouted]"
close $summary
set listing [open $reports/eco_repair_new_cells.txt w]
puts $listing [join [lsort [lmap inst $new_insts { $inst getName }]] "\n"]
close $listing
save_stage routed
