# Chains stage: port buffers, scan chains stitched by location, design repair and legalization;
# the tree stage orders each chain again by clock branch
source flow/lib/flow.tcl
set block_name [setting BLOCK]
source flow/$block_name/setup.tcl
read_stage placed
set reports [setting RESULTS_DIR]/reports

# A buffer on each switching port; the tied scan outputs and unread scan inputs get theirs
# with the chains
buffer_ports -buffer_cell $port_buffer

# Flops of each clock by the centre of their cell, from east to west; spare flops join no chain. Each clock fills chains of
# its own, numbered on from the first chain in the order of scan_clock_chains.
set block [ord::get_db_block]
set db [ord::get_db]
dict for { clock chains } $scan_clock_chains {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if { [info exists clock_of($inst)] } {
      error "[$inst getName] is clocked by $clock_of($inst) and by $clock"
    }
    set clock_of($inst) $clock
  }
}
set clock_flops [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst] } {
    continue
  }
  if { ![info exists clock_of($inst)] } {
    error "[$inst getName] is clocked by no clock of scan_clock_chains"
  }
  set box [$inst getBBox]
  dict lappend clock_flops $clock_of($inst) \
    [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  incr flop_count
}

set chain $scan_first_chain
set strips {}
dict for { clock chains } $scan_clock_chains {
  if { ![dict exists $clock_flops $clock] } {
    error "no flop is clocked by $clock"
  }
  set flops [lsort -integer -decreasing -index 1 [dict get $clock_flops $clock]]

  # SDFH has only QN, so every flop inverts the chain. A chain of even length gives back at
  # scan_out what entered at scan_in, so the lengths are even where the count allows, and an
  # odd chain ends on an inverter.
  set pairs [expr { [llength $flops] / 2 }]
  set start 0
  for { set index 0 } { $index < $chains } { incr index } {
    set share [expr { $pairs / $chains + ($index < $pairs % $chains ? 1 : 0) }]
    set length [expr { 2 * $share + ($index == $chains - 1 ? [llength $flops] % 2 : 0) }]
    if { $length == 0 } {
      error "scan chain $chain of $clock gets no flop"
    }
    lappend strips $chain $clock [lrange $flops $start [expr { $start + $length - 1 }]]
    incr start $length
    incr chain
  }
}
if { $chain - $scan_first_chain != $scan_chains } {
  error "scan_clock_chains holds [expr { $chain - $scan_first_chain }] chains, not $scan_chains"
}

set buffer_master [$db findMaster $port_buffer]
set inverter_master [$db findMaster $scan_inverter]
set listing [open $reports/scan_chains_placed.txt w]
set lengths {}
foreach { chain clock strip } $strips {
  # One strip of flops a chain, east to west. The chain runs south along the strip's eastern
  # half and back north along its western half, so it starts and ends near the scan pins.
  set length [llength $strip]
  lappend lengths $length
  set half [expr { ($length + 1) / 2 }]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
    [lsort -integer -increasing -index 2 [lrange $strip $half end]]]
  set order [lmap entry $order { lindex $entry 0 }]

  # The last flop nearest the end that is no synchronizer's first stage closes the chain.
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

  # scan_in through a buffer to the first SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set in_net [$scan_in getNet]
  if { $in_net eq "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $previous

  # each QN to the next SI
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$flop getName]]
      [$flop findITerm QN] connect $previous
    }
  }

  # the tie that held scan_out low gives way to a buffer, or to an inverter on an odd chain
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set inverted [expr { $length % 2 }]
  set out_cell [odb::dbInst_create $block [expr { $inverted ? $inverter_master : $buffer_master }] scan_out_buffer_$chain]
  [$out_cell findITerm A] connect $previous
  [$out_cell findITerm Y] connect $out_net

  # the port cells start under their pins, and legalization takes them into the rows
  foreach { cell port } [list $in_buffer $scan_in $out_cell $scan_out] {
    set pin [$port getBBox]
    $cell setLocation [$pin xMin] [expr { [$pin yMin] - [[$cell getMaster] getHeight] }]
    $cell setPlacementStatus PLACED
  }

  puts $listing "chain $chain clock $clock length $length end [expr { $inverted ? "inverter" : "buffer" }]"
  foreach flop $order {
    puts $listing "  [$flop getName]"
  }
}
close $listing
puts "chains: $flop_count flops in $scan_chains chains of $lengths"

# Every clock gate's test enable on the scan enable, through buffers and pairs of inverters
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  while { $net ne "NULL" && $net ne $enable_net } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] } {
      error "the test enable of [$inst getName] does not come from $scan_enable"
    }
    incr inversions [string match INV* [[$driver getMaster] getName]]
    set net [[$driver findITerm A] getNet]
  }
  if { $net eq "NULL" || $inversions % 2 } {
    error "the test enable of [$inst getName] does not come from $scan_enable"
  }
}

# slew, capacitance and fanout, the scan enable tree among them, then legal places
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_constraints
check_supplies
check_macros $macro_halos
report_stage chains
save_stage chains
