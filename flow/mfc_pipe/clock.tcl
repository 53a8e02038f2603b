# mfc_pipe clock tree

# Each SRAM gate stands in the channel beside its macro's clock pin, which lies at the far end
# of the column from the read data; placed by its enable logic, it drove up to 90 um of wire.
set db [ord::get_db]
set core [ord::get_db_core]
lassign $sram_row_halo halo_x halo_y
set sram_clocks {}
foreach inst [macros] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set gate [$iterm getInst]
    }
  }
  if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
    error "the clock pin of [$inst getName] has no clock gate"
  }
  $gate swapMaster [$db findMaster $sram_clock_gate]
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  if { [$pin_box xMax] >= [$macro_box xMax] } {
    set x [expr { [$macro_box xMax] + [ord::microns_to_dbu $halo_x] }]
  } else {
    set x [expr { [$macro_box xMin] - [ord::microns_to_dbu $halo_x] - $gate_width }]
  }
  set y [expr { max([$core yMin], min([$core yMax] - $gate_height, [$pin_box yMin])) }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
  # registers. Their clock pins leave the gates' nets while the tree is built, so that each
  # gate is a leaf of the register tree, and join them again after it.
  lappend sram_clocks $pin $net
  $pin disconnect
}

# The platform prices clock wires at its average layer; the trunks run on M5.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_leaf_sinks

foreach { pin net } $sram_clocks {
  $pin connect $net
}
puts "clock: [expr { [llength $sram_clocks] / 2 }] SRAM clock pins on gates of $sram_clock_gate beside them"

# Planned arrivals: the registers behind each clock gate at the registers' mean arrival, the port
# registers behind the gates of clock_gate_leads ahead of it by their lead, and each SRAM's clock
# pin ahead of it by sram_clock_lead, which covers the macro's hold time from the launching
# registers and gives the read path toward the signature compare the same time.
set ::clock_tree_built 1
estimate_parasitics -placement
set aims [lmap corner [setting CORNERS] { mean_clock_arrival clk $corner }]
set gates {}
set offsets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set to_sram 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set to_sram 1
    }
  }
  set lead [expr { $to_sram ? $sram_clock_lead : 0 }]
  foreach { pattern gate_lead } $clock_gate_leads {
    if { [regexp $pattern [$inst getName]] } {
      set lead $gate_lead
      break
    }
  }
  lappend gates $inst
  lappend offsets [expr { -$lead }]
}
puts "clock: [plan_clock_gates $gates clk $aims $offsets] of [llength $gates] clock gates moved nearer the root"
