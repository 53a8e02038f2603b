# Flat timing: the routed top with its routed pipe copies and the parasitics of both levels, in one
# mode at one corner a session
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
set started [clock milliseconds]

# A second corner in the session would give the fast corner the slow clock latencies.
set corner [setting CORNERS]
if { [llength $corner] != 1 } {
  error "flat timing loads one corner, not $corner"
}
set mode [setting MODE]
set run_dir [setting RESULTS_DIR]/${mode}_$corner
file delete -force $run_dir
file mkdir $run_dir

# Runs a script and fails on any warning or error that it prints
proc quietly { what script } {
  utl::teeStringBegin
  set failed [catch { uplevel 1 $script } result]
  set messages [utl::teeStringEnd]
  if { $failed } {
    error "$what: $result"
  }
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if { [llength $faults] } {
    error "$what: [llength $faults] messages, the first: [lindex $faults 0]"
  }
}

# cell views of the corner, the SRAM's last
define_corners $corner
foreach lib [setting LIB_FILES_$corner] {
  read_liberty -corner $corner $lib
}

# Without LEF the netlists link from Liberty alone and keep their hierarchy, which read_spef
# -path needs. A module or cell that nothing defines makes link_design give 0.
read_verilog [setting TOP_NETLIST]
read_verilog [setting PIPE_NETLIST]
if { ![link_design -no_black_boxes $block_name] } {
  error "link_design: $block_name has a module or cell that no netlist or library defines"
}
set copies [lsort [lmap cell [get_cells -filter "ref_name == $pipe_master" *] { get_full_name $cell }]]
if { $copies ne [lsort [dict keys $pipe_places]] } {
  error "the netlist holds the copies {$copies} of $pipe_master, the floorplan\
    places {[dict keys $pipe_places]}"
}

# parasitics of the top, then of each copy
quietly "parasitics" {
  read_spef [setting TOP_SPEF]
  foreach copy $copies {
    read_spef -path $copy [setting PIPE_SPEF]
  }
}

# Every driver has its parasitics; the unannotated ones are counted by copy.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "report_parasitic_annotation: no counts in its report"
}
set missing [dict create top 0]
foreach copy $copies {
  dict set missing $copy 0
}
# The spare cells' outputs are open, so they have no parasitics.
set spare_outputs 0
foreach line [split $annotation "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> pin] } {
    if { [regexp "(^|/)${spare_prefix}\[0-9\]+_" $pin] } {
      incr spare_outputs
      incr unannotated -1
      continue
    }
    set owner [lindex [split $pin /] 0]
    dict incr missing [expr { $owner in $copies ? $owner : "top" }]
  }
}
puts "parasitics: $spare_outputs open outputs of spare cells left out"
set drivers [dict create]
foreach copy $copies {
  set outputs [get_pins -of_objects [get_cells $copy/*] -filter "direction == output"]
  dict set drivers $copy [llength $outputs]
}
if { $unannotated || $partial } {
  error "parasitics: $unannotated drivers unannotated and $partial in part, by level: $missing"
}

# Constraints of the mode, with propagated clocks and the port budgets placed by the clock
# arrival, once the parasitics are in
set ::clock_tree_built 1
quietly "constraints" {
  read_sdc [setting SDC_FILE]
}
with_output_to_variable gaps {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
    -generated_clocks -clock_gating -unconstrained_endpoints
}
set gaps [spare_free_report $gaps]
if { $gaps ne "" } {
  error "check_setup finds gaps in the constraints: [string range $gaps 0 300]"
}

set summary [open $run_dir/summary.txt.tmp w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "copies [llength $copies]"
puts $summary "unannotated_drivers $unannotated"
puts $summary "partially_unannotated_drivers $partial"
dict for { level count } $missing {
  puts $summary "unannotated_drivers_$level $count"
}
dict for { copy count } $drivers {
  puts $summary "drivers_$copy $count"
}

# design figures in ps
foreach { side name } { max setup min hold } {
  puts $summary [format "%s_wns_ps %.1f" $name [sta::worst_slack -$side]]
  puts $summary [format "%s_tns_ps %.1f" $name [sta::total_negative_slack -$side]]
  puts $summary [format "%s_violations %d" $name [sta::endpoint_violation_count $side]]
  report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} \
    > $run_dir/${name}_paths.txt
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts $summary [format "mean_clock_arrival_ps_%s %.1f" $clock_name [mean_clock_arrival $clock_name]]
}

# Paths across the copies' pins, by where they start and end: a copy, a register of the top or
# a port of the top. The three worst of each class for each copy, out of it and into it, and the
# worst from each copy to each copy, itself included (out through its pins and back in); a class
# without a path is given as none.
proc level_of { pin copies } {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if { $owner in $copies } {
    return $owner
  }
  return [expr { [string first / $name] < 0 ? "port" : "top" }]
}

proc crossing_class { start end } {
  if { $start in {top port} } {
    return ${start}_to_pipe
  } elseif { $end in {top port} } {
    return pipe_to_$end
  } elseif { $start ne $end } {
    return pipe_to_pipe
  }
  return pipe_to_same_pipe
}

foreach copy $copies {
  set copy_outputs($copy) [get_pins $copy/* -filter "direction == output"]
  set copy_inputs($copy) [get_pins $copy/* -filter "direction == input && name != $pipe_clock_pin"]
  set copy_cells($copy) [get_cells $copy/*]
}
set top_cells [get_cells -filter "ref_name != $pipe_master" *]
set classes { pipe_to_top top_to_pipe pipe_to_port port_to_pipe pipe_to_pipe pipe_to_same_pipe }
set boundary [open $run_dir/boundary.txt w]
puts $boundary "side class copy slack_ps startpoint endpoint"
set boundary_worst [dict create]
set boundary_path [dict create]
foreach { side name } { max setup min hold } {
  foreach class $classes {
    dict set boundary_worst $name $class none
  }
  set searches {}
  foreach copy $copies {
    set out [list -from $copy_cells($copy) -through $copy_outputs($copy)]
    set in [list -through $copy_inputs($copy) -to $copy_cells($copy)]
    lappend searches pipe_to_top 3 $copy [concat $out -to [list $top_cells]]
    lappend searches pipe_to_port 3 $copy [concat $out -to [list [all_outputs]]]
    lappend searches top_to_pipe 3 $copy [concat -from [list $top_cells] $in]
    lappend searches port_to_pipe 3 $copy [concat -from [list [all_inputs]] $in]
  }
  foreach from $copies {
    foreach to $copies {
      set class [expr { $from eq $to ? "pipe_to_same_pipe" : "pipe_to_pipe" }]
      lappend searches $class 1 $from \
        [list -from $copy_cells($from) -through $copy_outputs($from) -to $copy_cells($to)]
    }
  }
  foreach { wanted limit copy options } $searches {
    set listed 0
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count $limit \
      -endpoint_path_count 1 -sort_by_slack] {
      set class [crossing_class [level_of [get_property $path startpoint] $copies] \
        [level_of [get_property $path endpoint] $copies]]
      if { [incr listed] > $limit } {
        break
      }
      if { $class ne $wanted } {
        error "a path searched as $wanted runs from [get_full_name [get_property $path startpoint]]"
      }
      set slack [get_property $path slack]
      puts $boundary [format "%s %s %s %.1f %s %s" $name $class $copy $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      set worst [dict get $boundary_worst $name $class]
      if { $worst eq "none" || $slack < $worst } {
        dict set boundary_worst $name $class $slack
        set through [expr { $class in {top_to_pipe port_to_pipe}
          ? $copy_inputs($copy) : $copy_outputs($copy) }]
        dict set boundary_path $name $class [list -through [get_property $path startpoint] \
          -through $through -to [get_property $path endpoint]]
      }
    }
  }

  # the worst path of each class in full
  file delete $run_dir/boundary_${name}_paths.txt
  dict for { class worst } [dict get $boundary_path $name] {
    report_checks {*}$worst -path_delay $side -fields {slew capacitance fanout} \
      >> $run_dir/boundary_${name}_paths.txt
  }
}
close $boundary
dict for { name classes } $boundary_worst {
  dict for { class slack } $classes {
    puts $summary [expr { $slack eq "none" ? "boundary_${name}_wns_ps_$class none"
      : [format "boundary_%s_wns_ps_%s %.1f" $name $class $slack] }]
  }
}

# The worst path through each port group of each copy, for the pipe's port budgets in their four
# placed contexts. A group holds the pins of one direction whose names share the part before
# the first underscore (hdr, reg, evt, res, scan); the clock and reset pins belong to none.
set first_copy [lindex $copies 0]
set group_ports [dict create]
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [get_property $pin name]
    if { ![regexp {^([a-z]+)_} $name -> prefix] || $prefix eq "rst" } {
      continue
    }
    set group "$prefix [get_property $pin direction]"
    lappend group_pins($group,$copy) $pin
    if { $copy eq $first_copy } {
      dict set group_ports $group [regsub {\[\d+\]$} $name ""] 1
    }
  }
}
set groups_file [open $run_dir/port_groups.txt w]
puts $groups_file "group direction pins ports"
dict for { group ports } $group_ports {
  set counts [lmap copy $copies {
    expr { [info exists group_pins($group,$copy)] ? [llength $group_pins($group,$copy)] : 0 } }]
  if { [llength [lsort -unique $counts]] != 1 } {
    error "port group $group has {$counts} pins in the copies {$copies}"
  }
  puts $groups_file "$group [lindex $counts 0] [join [lsort [dict keys $ports]] ,]"
}
close $groups_file

set port_report [open $run_dir/ports.txt w]
puts $port_report "side group direction copy slack_ps startpoint endpoint"
foreach { side name } { max setup min hold } {
  foreach group [dict keys $group_ports] {
    foreach copy $copies {
      set worst ""
      foreach path [find_timing_paths -through $group_pins($group,$copy) -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
          set worst $path
        }
      }
      if { $worst eq "" } {
        puts $port_report "$name $group $copy none - -"
        continue
      }
      puts $port_report [format "%s %s %s %.1f %s %s" $name $group $copy [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
}
close $port_report

# The minimum delay that the top leaves outside each pipe pin, as the pipe's own constraints
# would state it, for the pipe's minimum port budgets. Each copy's registers give its mean clock
# arrival M. An input pin's data reach the first cell inside the copy at the earliest at a, so
# the top launches them a - M after the mean: that is the input's minimum delay. An output pin's
# data leave the copy's last cell at the earliest at a, and the worst hold path through the pin
# has slack S; the minimum output delay that gives the pipe's own run the same slack is
# M + u + S - a, with u the hold uncertainty, which the constraints of both levels set alike.
# The wire between the pin and that cell is counted on the top's side; it is under a
# picosecond, since each port's buffer stands at its pin.
proc earliest_arrival { pin clock } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found {}
  foreach { all early } [regexp -all -inline [format {\(%s [\^v]\) [rf] ([-0-9.]+):} $clock] $text] {
    lappend found $early
  }
  if { [llength $found] == 0 } {
    error "no arrival of $clock at [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::min {*}$found]
}
set core_clock_name [lindex $clock_balance 0]
set copy_arrivals [dict create]
dict for { pin latency } [dict get [::clock_arrival::sinks $core_clock_name] $corner] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if { $owner in $copies } {
    dict lappend copy_arrivals $owner $latency
  }
}
set minimum_report [open $run_dir/port_minimum.txt w]
puts $minimum_report "group direction copy pin minimum_delay_ps slack_ps mean_arrival_ps"
foreach copy $copies {
  if { ![dict exists $copy_arrivals $copy] } {
    error "no register of $copy is clocked"
  }
  set values [dict get $copy_arrivals $copy]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  dict for { group ports } $group_ports {
    lassign $group prefix direction
    foreach pin $group_pins($group,$copy) {
      # through the pin from or to the copy's own cells, since a net can also reach other loads
      set ends [expr { $direction eq "input" ? [list -to $copy_cells($copy)] : [list -from $copy_cells($copy)] }]
      set paths [find_timing_paths -through $pin {*}$ends -path_delay min -group_path_count 1 \
        -endpoint_path_count 1]
      if { [llength $paths] == 0 } {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set net [get_nets [get_full_name $pin]]
      set cells [lsearch -all -inline -not -exact [get_pins -of_objects $net -filter "direction == $direction"] $pin]
      if { [llength $cells] == 0 } {
        error "[get_full_name $pin] reaches no cell inside $copy"
      }
      set arrival [tcl::mathfunc::min {*}[lmap cell $cells { earliest_arrival $cell $core_clock_name }]]
      if { $direction eq "input" } {
        set delay [expr { $arrival - $mean }]
      } else {
        set delay [expr { $mean + $hold_uncertainty + $slack - $arrival }]
      }
      puts $minimum_report [format "%s %s %s %s %.1f %.1f %.1f" $prefix $direction $copy \
        [get_full_name $pin] $delay $slack $mean]
    }
  }
}
close $minimum_report

# The worst path between each pair of clocks, which bounds the skew that the chip may leave
# between the clock ports
set crossing_report [open $run_dir/clocks.txt w]
puts $crossing_report "side from to slack_ps startpoint endpoint"
foreach { side name } { max setup min hold } {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if { $from eq $to } {
        continue
      }
      set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        puts $crossing_report "$name [get_name $from] [get_name $to] none - -"
        continue
      }
      set path [lindex $paths 0]
      puts $crossing_report [format "%s %s %s %.1f %s %s" $name [get_name $from] [get_name $to] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $crossing_report

# The worst paths into and out of the SRAMs, whose figures rest on the macro's typical view
set sram_master [setting SRAM_MASTER]
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if { [llength $srams] == 0 } {
  error "no $sram_master instance in the design"
}
set sram_report [open $run_dir/srams.txt w]
puts $sram_report "side direction slack_ps startpoint endpoint"
foreach { side name } { max setup min hold } {
  foreach { direction ends } [list into [list -to $srams] out_of [list -from $srams]] {
    set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      error "no $name path $direction an SRAM"
    }
    set path [lindex $paths 0]
    puts $sram_report [format "%s %s %.1f %s %s" $name $direction [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $sram_report

# The worst path inside each copy, for comparison with the pipe's own routed timing; a path
# that leaves the copy and comes back is left out.
set inside [open $run_dir/pipes.txt w]
puts $inside "side copy slack_ps startpoint endpoint"
foreach { side name } { max setup min hold } {
  foreach copy $copies {
    set found 0
    foreach path [find_timing_paths -from $copy_cells($copy) -to $copy_cells($copy) -path_delay $side \
      -group_path_count 20 -sort_by_slack] {
      set outside [lsearch -not -glob [lmap point [get_property $path points] {
        get_full_name [get_property $point pin] }] $copy/*]
      if { $outside < 0 } {
        set slack [get_property $path slack]
        puts $inside [format "%s %s %.1f %s %s" $name $copy $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $summary [format "pipe_%s_wns_ps_%s %.1f" $name $copy $slack]
        set found 1
        break
      }
    }
    if { !$found } {
      error "no $name path inside $copy among its 20 worst"
    }
  }
}
close $inside

# run time and peak memory, then the summary under its own name as the sign that the run ended
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
puts $summary [format "run_seconds %.0f" [expr { ([clock milliseconds] - $started) / 1000.0 }]]
puts $summary [format "peak_memory_mb %.0f" [expr { $peak / 1024.0 }]]
puts $summary "finished"
close $summary
file rename -force $run_dir/summary.txt.tmp $run_dir/summary.txt
puts "flat timing: $mode at $corner written to $run_dir"
