# mfc_pipe settings by stage; plain values only, so that the project's checks can read them too

# floorplan: the core is sized from the synthesized cells, each flop counted at its scan
# twin's size, plus what the clock tree and repair will add, the taps and the SRAMs
set utilization 0.54
set aspect_ratio 2.0

# The cells grew 10.8% from synthesis, counted with the scan twins, to the globally routed
# block (4,156 to 4,606 um2) once the hold, scan-enable and power recovery was in; at 1.0 they
# grew 18.5%, mostly hold buffers for the -30 ps port budgets.
set cell_growth 0.108
set core_space 1.08
# The outline is frozen with the RTL (specification, Outlines): 724 rows of 1,812 sites, the core
# that the sizing above gave for release 1.1, which the floorplan keeps while later RTL changes
# move the derived size (it reports both)
set frozen_core {724 1812}
set row_height 0.27
set site_width 0.054

# SRAMs: two columns of two against the west edge, pins facing across the channel, and each
# read-data group near the middle of its column
set sram_master fakeram_256x128
# The channel holds the read capture and compare logic. At 14 um, on the outline re-derived at
# 54% for 1.1, global routing overflowed M3 by one track at the channel's mouth beside the lower
# SRAMs (runs/recovery); 15 um gives it a fourteenth more tracks.
set sram_channel 15.0
set sram_places {
  u_sram0 {outer upper MY}
  u_sram1 {inner upper R0}
  u_sram2 {outer lower R180}
  u_sram3 {inner lower MX}
}
set macro_halos {fakeram_256x128 1.0}
set sram_row_halo {1.0 0.54}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins: the spine-facing east edge carries every bus in the MAC's order, north to south,
# each bus from bit 0; clock, reset and scan sit on the north edge next to the spine
set east_ports {
  hdr_valid hdr_ready hdr_sop hdr_eop hdr_bytes hdr_ts hdr_data
  reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  evt_valid evt_ready evt_data
  res_valid res_ready res_data
}
set east_layers {M6 M4}
set east_margin 3.0
set north_ports {clk rst_n scan_en scan_in scan_out}
set north_layer M5
set north_pitch 0.48
set north_margin 3.0

# power grid: M1 rails doubled by M2 rails, M5 straps, M6 straps that are the block's
# supply pins, and M5 straps over each SRAM down to its M4 supply pins. On M1 rails alone
# VSS dropped 0.51% along the rails between M5 straps, over the pipe's 0.5%.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}

# routing: the pipe keeps to M1 to M6
set min_layer M1
set max_layer M6
set signal_layers M2-M6
set clock_layers M4-M6

# scan: chains 0 to 7 on the one clock, stitched by location after global placement; none
# may end on the first stage of a synchronizer (instance patterns), and the pipe has none
set scan_enable scan_en
set scan_chains 8
set scan_first_chain 0
set scan_clock_chains {clk 8}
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
set spare_lattice {9.3 13.5 16.0 24.3}
set spare_region {0.0 0.0 100.008 197.64}

# global placement
set place_density 0.70

# clock tree: LVT buffers, the trunks priced on M5, a bound on skew (ps), and the SRAM
# gates sized for the macro's clock pin. A leaf drives at most 16 registers, since a leaf
# buffer draws its current through the thin M1 rails between the M5 straps: with leaves of
# up to 41, VDD dropped 0.62% under one of them, over the pipe's 0.5%.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# a clock gate moved up the tree hangs on a buffer of its own beside the trunk
set clock_gate_buffer BUFx8_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_leaf_sinks 16
set sram_clock_pin clk
set sram_clock_gate ICGx8DC_ASAP7_75t_L

# Planned clock arrival (ps): each SRAM's clock pin this far ahead of the registers' mean, for
# the macro's 50 ps hold time from the launching registers (clocked at the mean, their clock
# to output about 20 ps at FF) with the 8 ps hold uncertainty; clock gates of registers aim at
# the mean itself
set sram_clock_lead 40

# Port registers: the input ports' capture registers clocked this far ahead of the mean (ps),
# by their clock gate's instance name (a regular expression). None in the pipe: a 15 ps lead for
# the header inputs' registers behind the window's input gate took 164 hold buffers off the port
# paths and put 152 onto the paths that those registers launch (runs/recovery).
set clock_gate_leads {}

# timing repair after the tree and on global routes, at the slow and fast corners (ps); the
# names keep clear of the constraints' own variables, which share the global namespace
set setup_slack_margin 10
set route_setup_slack_margin 5
set hold_slack_margin 5
# Global route repairs hold to a wider margin than placement, for what detailed routing takes:
# with 5 ps the pipe's worst hold fell from +5.2 ps on global routes to -3.4 ps routed at FF.
set route_hold_slack_margin 12

# Hold on the routed layout's extracted wires, repaired to this margin (ps) by delay cells that
# move at most eco_max_displacement (um) from where repair puts them. The global routes read
# the path from scan_in[5] to its chain's first register 14 ps slower than it was routed
# (+12 ps there, -2.3 ps routed at FF). The pipe has no pins of its own that take a delay cell.
set route_repair_hold_margin 5
set eco_max_displacement 40
set pipe_pin_delays {}

# hold repair alone may use the delay cells made for it
set hold_delay_cells {*/HB?xp67_ASAP7_75t_*}

# global route: a tenth of each layer's tracks kept for detailed routing, which routes the
# pipe's 20% track use cleanly, where a quarter overflowed at the SRAM pin edges and in the
# gap between the SRAM rows; detailed routing starts only from a route without overflow and
# with this much slack at worst (ps)
set route_adjustments {M2-M6 0.10}
set route_least_slack -20

# fill before detailed routing, which then routes around the decaps' metal: decap cells of
# each Vt, and filler cells in the narrower gaps
set decap_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# final netlist: without the cells that hold no logic
set physical_cells {TAPCELL_* DECAP* FILLER*}
