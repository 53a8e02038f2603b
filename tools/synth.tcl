# Synthesis of one level with gatesyn, driven by the variables that make exports
proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    error "synthesis needs the variable $name"
  }
  return [string trim $::env($name)]
}

set top [setting DESIGN]
set reports [setting REPORTS_DIR]
file mkdir $reports
set_thread_count [setting THREADS]

# Libraries: slow corner, every Vt, macros last
read_liberty {*}[setting LIB_FILES]
set_dont_use [setting DONT_USE_CELLS]
read_lef -tech [setting TECH_LEF]
read_lef -library {*}[setting SC_LEFS]

# Sources in the order of the file list, comments and blank lines aside
set sources {}
set list [open [setting FILE_LIST]]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {//.*|#.*} $line ""]]
  if { $line ne "" } { lappend sources $line }
}
close $list
set blackboxes {}
foreach module [split [string trim [expr { [info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : "" }]]] {
  if { $module ne "" } { lappend blackboxes -blackbox $module }
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$sources

# Registers stay as written, with their polarity, for the checks against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Every instantiated clock gate stays, also one whose enable synthesis finds constant
link_design $top
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $clock_gates] } {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] instantiated clock gates kept"

# The constraints may source helpers from one more folder
read_sdc -read_dir [setting SDC_HELPERS] [setting SDC]

# The design at its inner stages, beside the netlist, guides the equivalence check; writing
# them leaves the netlist as it is
set stages [file join [file dirname [setting NETLIST]] stages]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT] -stages $stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 5 > $reports/synth_timing.txt
write_netlist [setting NETLIST]
