# mfc_top settings by stage; plain values only, so that the project's checks can read them too

# floorplan: the die follows from the pipe's outline, two pipes a side of the spine
set pipe_master mfc_pipe
set spine_width 60.0
set pipe_channel 12.0
set edge_gap 8.0
set core_space 1.08
set row_height 0.27
set site_width 0.054
set pipe_places {
  u_pipe0 {west north R0}
  u_pipe1 {east north MY}
  u_pipe2 {west south R0}
  u_pipe3 {east south MY}
}
set macro_halos {mfc_pipe 1.0}
set pipe_row_halo {1.0 0.54}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: the header buses enter on the north edge within the span over the spine, ordered so
# that each bus turns into its pipe without crossing another; results, events and AXI leave
# on the south edge; clock, reset and scan sit on the north edge beside the headers
# The header row is planned a little inside the spine's 60 um, since pins that find their
# track taken move on and ended 0.34 um past a 60 um row.
set header_span 59.0
set header_groups {hdr0 hdr2 hdr3 hdr1}
set header_fields {valid ready sop eop bytes ts data}
set header_layers {M5 M7 M3}
set north_ports_west {scan_in}
set north_ports_middle {clk clk_reg rst_n rst_reg_n scan_en}
set north_ports_east {scan_out}
set north_layers {M5 M7}
set north_pitch 0.24
set south_ports {
  res_valid res_ready res_data
  evt_valid evt_ready evt_data
  axi_awvalid axi_awready axi_awaddr axi_awprot axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_arprot
  axi_rvalid axi_rready axi_rdata axi_rresp
}
set south_span 60.0
set south_layers {M5 M7 M3}

# power grid: M1 rails doubled by M2 rails as in the pipe, M5 and M6 straps for the spine's
# cells, M7 straps over the whole die that drop to the pipes' M6 pins, and M8 and M9 above;
# the M7 pitch is a target that the floorplan fits to the pipes, and VDD and VSS alternate at
# half of it.
#
# With M1 rails alone the router left V1 pairs diagonal to each other without an M2
# end-cap in the crowded spine (186 markers of V1.S.3 in a fifth of the die's windows);
# the pipe, with M2 rails, had none.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 pitch 10.8}

# With a strap of each rail every 21.6 um on M8 and M9, VSS dropped 2.61% at the north
# spine from the bumps of a 50 um grid, most of it on the way down to the M7 straps, so
# both layers carry a pair every 10.8 um.
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# routing: the top keeps to M1 to M7 for signals; M8 and M9 carry power
set min_layer M1
set max_layer M7
set signal_layers M2-M7
set clock_layers M4-M7

# scan: the top's own chains 32 to 39, stitched by location after global placement, with the
# register clock's flops alone in chain 39; the pipes' chains pass through their own scan
# ports. No chain may end on the first stage of a synchronizer, and the top has none.
set scan_enable scan_en
set scan_chains 8
set scan_first_chain 32
set scan_clock_chains {clk 7 clk_reg 1}
set synchronizer_first_stages {}
set scan_inverter INVx2_ASAP7_75t_R

# ports: a buffer on each one that switches
set port_buffer BUFx4_ASAP7_75t_R

# spare cells (doc/floorplan.rst, Spare cells and the metal-only ECO): a group of ten LVT spares
# and their tie cell, placed FIXED before global placement at each point of a lattice (x0 y0
# pitch_x pitch_y, um, die coordinates) over the spare region (x_min y_min x_max y_max); a point
# takes its group in the free sites nearest to it within spare_row_search rows and half a pitch
set spare_prefix spare_
set spare_cells {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_row_search 2
set spare_lattice {123.5 17.0 29.0 32.4}
set spare_region {108.024 0.0 168.048 423.36}

# global placement
set place_density 0.62

# clock tree: both clocks from the north edge over the spine, LVT buffers, the trunks priced
# on M5, a bound on skew (ps) and at most 16 registers a leaf, as in the pipe
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# a clock gate moved up the tree hangs on a buffer of its own beside the trunk
set clock_gate_buffer BUFx8_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_leaf_sinks 16
set pipe_clock_pin clk

# Delay cells balance the clocks: the second clock of clock_balance gets a chain at its root
# so that it reaches its registers with the first, and each pipe's clock pin gets one so that
# the pipe's registers are clocked with the top's; at most clock_delay_limit cells a chain.
set clock_balance {clk clk_reg}

# Port registers: the input ports' capture registers clocked this far ahead of the mean (ps), by
# their clock gate's instance name (a regular expression). None at the top: a 20 ps lead for the
# first spine stage took 193 hold buffers off the header ports and put 986 onto the paths that
# the stage launches (runs/recovery).
set clock_gate_leads {}
set clock_delay_cell BUFx4_ASAP7_75t_L
# The last cell of each chain is then trimmed to whichever of these leaves the smallest gap.
set clock_delay_trims {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
set clock_delay_limit 24

# timing repair after the tree and on global routes, at the slow and fast corners (ps)
set setup_slack_margin 10
set route_setup_slack_margin 5
set hold_slack_margin 5
# Global route repairs hold to a wider margin than placement, for what detailed routing takes
# (8.6 ps in the pipe's run 6 of runs/recovery). A margin of 15 ps took 1,440 hold buffers there.
set route_hold_slack_margin 10

# Hold on the routed layout's extracted wires, repaired to this margin (ps) by delay cells that
# move at most eco_max_displacement (um) from where repair puts them. The global routes read the
# wire from scan_in[35] to its chain's first register 17 ps slower than it was routed.
set route_repair_hold_margin 5
set eco_max_displacement 40

# Pipe input pins where the top leaves less than the minimum input delay of the pipe's own
# constraints get a delay cell beside them in the same stage. The ready flop of each south
# pipe's event slice stands beside its pin: the flat timing's pipe budget check read 24.5 and
# 33.2 ps at u_pipe3 and u_pipe2 evt_ready at FF against 35 ps, with over 550 ps of setup slack.
set pipe_pin_delays {u_pipe2/evt_ready u_pipe3/evt_ready}
set pipe_pin_delay_cell HB1xp67_ASAP7_75t_R

# hold repair alone may use the delay cells made for it
set hold_delay_cells {*/HB?xp67_ASAP7_75t_*}

# global route: a tenth of each layer's tracks kept for detailed routing; detailed routing
# starts only from a route without overflow and with this much slack at worst (ps)
set route_adjustments {M2-M7 0.10}
set route_least_slack -20

# fill before detailed routing: decap cells of each Vt, and filler cells in the narrower gaps
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# final netlist: without the cells that hold no logic
set physical_cells {TAPCELL_* DECAP* FILLER*}
