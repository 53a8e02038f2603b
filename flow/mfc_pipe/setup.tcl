# mfc_pipe settings by stage; plain values only, so that the project's checks can read them too

# floorplan: the core is sized from the synthesized cells, each flop counted at its scan
# twin's size, plus what the clock tree and repair will add, the taps and the SRAMs
set utilization 0.54
set aspect_ratio 2.0
set cell_growth 0.15
set core_space 1.08
set row_height 0.27
set site_width 0.054

# SRAMs: two columns of two against the west edge, pins facing across the channel, and each
# read-data group near the middle of its column
set sram_master fakeram_256x128
set sram_channel 14.0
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

# power grid: M1 rails, M5 straps, M6 straps that are the block's supply pins, and M5
# straps over each SRAM down to its M4 supply pins
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}

# routing: the pipe keeps to M1 to M6
set min_layer M1
set max_layer M6
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_enable scan_en
set scan_chains 8

# global placement
set place_density 0.70
