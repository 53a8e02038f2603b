# Tree stage: the level's clock tree, and the port budgets that follow it
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
read_stage chains
set reports [setting RESULTS_DIR]/reports

source flow/$block_name/clock.tcl

# Each chain keeps its flops, now in runs of one clock branch: the flops on one leaf net of the
# tree come one after another, the runs in the order in which the chain by location first met
# them, and each run in that order too. A scan input is then mostly fed from a flop on its own
# leaf, without the skew between branches in its hold check. The chain's last flop stays one
# that is no synchronizer's first stage.
set block [ord::get_db_block]
set listing [open $reports/scan_chains_placed.txt]
set placed_chains {}
foreach line [split [read $listing] "\n"] {
  if { [regexp {^chain (\d+) clock (\S+) length (\d+) end (\S+)$} $line -> chain clock length end] } {
    lappend placed_chains [list $chain $clock $length $end {}]
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    set last [lindex $placed_chains end]
    lset placed_chains end 4 [concat [lindex $last 4] [list $name]]
  } elseif { [string trim $line] ne "" } {
    error "scan_chains_placed.txt: unread line: $line"
  }
}
close $listing
set listing [open $reports/scan_chains.txt w]
set crossings_before 0
set crossings_after 0
foreach entry $placed_chains {
  lassign $entry chain clock length end names
  if { [llength $names] != $length } {
    error "chain $chain lists [llength $names] flops for length $length"
  }
  set flops [lmap name $names {
    set flop [$block findInst $name]
    if { $flop eq "NULL" } {
      error "chain $chain: no flop $name"
    }
    set flop
  }]
  set runs [dict create]
  set previous ""
  foreach flop $flops {
    set branch [[[$flop findITerm CLK] getNet] getName]
    dict lappend runs $branch $flop
    if { $previous ne "" && $branch ne $previous } {
      incr crossings_before
    }
    set previous $branch
  }
  set order [concat {*}[dict values $runs]]
  for { set last [expr { $length - 1 }] } { $last >= 0 } { incr last -1 } {
    set first_stage 0
    foreach pattern $synchronizer_first_stages {
      if { [string match $pattern [[lindex $order $last] getName]] } {
        set first_stage 1
      }
    }
    if { !$first_stage } {
      break
    }
  }
  if { $last < 0 } {
    error "chain $chain holds only first stages of synchronizers"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  incr crossings_after [expr { [dict size $runs] - 1 }]

  # scan_in's buffer to the first SI, each QN to the next SI, the last QN to scan_out's cell
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set out_input [[$block findInst scan_out_buffer_$chain] findITerm A]
  $out_input disconnect
  set previous [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$flop getName]]
      [$flop findITerm QN] connect $previous
    }
  }
  $out_input connect $previous
  puts $listing "chain $chain clock $clock length $length end $end"
  foreach flop $order {
    puts $listing "  [$flop getName]"
  }
}
close $listing

# Buffers and inverters that fed only scan inputs now drive nothing: those that repair put on
# the old scan connections, and those whose output a scan input took after placement had
# rebuilt an inverter pair. Left in, they would be drivers without a routed net. Spares stay.
set removed 1
set dropped 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [is_spare $inst] } {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if { $out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]]) } {
      continue
    }
    odb::dbInst_destroy $inst
    if { $out ne "NULL" } {
      odb::dbNet_destroy $out
    }
    incr removed
    incr dropped
  }
}
puts "tree: chains by clock branch, $crossings_before changes of branch along the chains before and\
  $crossings_after after; $dropped buffers and inverters left without a load removed"
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which the constraints
# take from the tree once they know that it is built.
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints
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
