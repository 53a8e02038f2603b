# Margins stage: setup slack at SS into the registers that the ECO's key change reaches, on
# the routed layout and its extracted parasitics
source flow/lib/flow.tcl
set block_name [setting BLOCK]
set corner [setting CORNERS]
if { [llength $corner] != 1 } {
  error "the margins stage loads one corner, not $corner"
}
set dir [setting RESULTS_DIR]
set out [setting MARGINS_FILE]

set ::clock_tree_built 1
read_views
read_db $dir/final.odb
read_spef -corner $corner $dir/final.spef
read_constraints

# register groups by their data pins; each must match flops
set groups [setting MARGIN_GROUPS]
set report [open $out.tmp w]
foreach { name pattern } $groups {
  set pins [get_pins -quiet $pattern]
  if { [llength $pins] == 0 } {
    error "no pins match $pattern for $name"
  }
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "%s %d pins worst_slack_ps %.1f at %s" $name [llength $pins] $worst $worst_pin]
}
close $report
file rename -force $out.tmp $out
