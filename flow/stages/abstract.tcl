# Abstract stage: a routed level's LEF, or one corner's timing view and mean clock arrival, for
# the level above
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set view [setting VIEW]
set views [setting VIEWS_DIR]

read_views
read_db [setting DATABASE]
if { $view eq "lef" } {
  write_abstract_lef -bloat_occupied_layers $views/$block_name.lef
} else {
  # A driving cell in the constraints would count into every arc of the view, so the view is
  # written from a copy without them.
  set constraints [open [setting SDC_FILE]]
  set text [read $constraints]
  close $constraints
  set view_constraints [file tempfile view_sdc $view.sdc]
  puts $view_constraints [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
  close $view_constraints

  # A timing view has its corner alone loaded, the extracted parasitics, and the clock
  # latencies of the built tree.
  set ::clock_tree_built 1
  read_spef -corner $view [setting SPEF_FILE]
  read_constraints $view_sdc
  file delete $view_sdc
  write_timing_model -library_name ${block_name}_$view $views/${block_name}_$view.lib

  # The view's clock tree delay runs to the latest sink, an SRAM's clock pin, so the mean
  # arrival at the registers goes beside it for the level above to balance against (ps).
  set arrivals [open $views/${block_name}_$view.clock w]
  foreach clock [all_clocks] {
    puts $arrivals [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  close $arrivals
}
