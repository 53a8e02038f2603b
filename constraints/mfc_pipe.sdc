# Pipe constraints in ps and fF. Each mode file sets sdc_mode first: func holds
# scan_en low, and shift times it as it switches between shift and capture. The
# layout flow reads this file alone, as the layout mode: func's clock with scan_en
# free and timed as in shift.
if {![info exists sdc_mode]} {
    set sdc_mode layout
}
set period_mode [expr {$sdc_mode eq "shift" ? "shift" : "func"}]

# core clock
set clock_period [dict get {func 1000 shift 5000} $period_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set hold_uncertainty 8
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets outside the pipe, from the mean clock arrival
# The top gets 60% of the period at every port, which covers its own 2 ns scan
# budget in shift. Both sides of the boundary are flops. Each port group's
# minimum delay is the least that the top leaves outside any of its pins in the
# four placed copies at FF (port_minimum.txt of each flat timing run), less
# 10 ps kept for later changes of the top, rounded down to 5 ps; the flat timing
# fails if the top leaves less. rst_n, which the top registers once before
# every pipe, keeps -30 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_budget [expr {0.6 * $clock_period}]
set minimum_delays {
    reset_in -30
    scan_in -15 scan_out -5
    hdr_in 10 hdr_out 5
    reg_in 20 reg_out 5
    evt_in 35 evt_out -15
    res_in 25 res_out -15
}

# reset and scan
set_input_delay {*}$core_clock -max $port_budget [get_ports rst_n]
set_input_delay {*}$core_clock -min [dict get $minimum_delays reset_in] [get_ports rst_n]
set_input_delay {*}$core_clock -max $port_budget [get_ports {scan_en scan_in}]
set_input_delay {*}$core_clock -min [dict get $minimum_delays scan_in] [get_ports {scan_en scan_in}]
set_output_delay {*}$core_clock -max $port_budget [get_ports scan_out]
set_output_delay {*}$core_clock -min [dict get $minimum_delays scan_out] [get_ports scan_out]

# scan_en switches only between shift and capture, under the 5 ns shift clock; in
# func it is held low. The layout mode therefore times it as shift does: the
# shift mode's 3 ns budget outside, and five core clock periods for its setup.
# The hold check stays on the launching edge. Proof: the shift mode times every
# scan_en path in a single 5 ns cycle, with the same budget, at sign-off.
if {$sdc_mode eq "layout"} {
    set_input_delay {*}$core_clock -max [expr {0.6 * 5000}] [get_ports scan_en]
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold 4 -from [get_ports scan_en]
}

# header bus
set header_inputs [get_ports {hdr_valid hdr_sop hdr_eop hdr_bytes hdr_ts hdr_data}]
set_input_delay {*}$core_clock -max $port_budget $header_inputs
set_input_delay {*}$core_clock -min [dict get $minimum_delays hdr_in] $header_inputs
set_output_delay {*}$core_clock -max $port_budget [get_ports hdr_ready]
set_output_delay {*}$core_clock -min [dict get $minimum_delays hdr_out] [get_ports hdr_ready]

# register bus
set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$core_clock -max $port_budget $register_inputs
set_input_delay {*}$core_clock -min [dict get $minimum_delays reg_in] $register_inputs
set_output_delay {*}$core_clock -max $port_budget $register_outputs
set_output_delay {*}$core_clock -min [dict get $minimum_delays reg_out] $register_outputs

# events and results
set_input_delay {*}$core_clock -max $port_budget [get_ports evt_ready]
set_input_delay {*}$core_clock -min [dict get $minimum_delays evt_in] [get_ports evt_ready]
set_output_delay {*}$core_clock -max $port_budget [get_ports {evt_valid evt_data}]
set_output_delay {*}$core_clock -min [dict get $minimum_delays evt_out] [get_ports {evt_valid evt_data}]
set_input_delay {*}$core_clock -max $port_budget [get_ports res_ready]
set_input_delay {*}$core_clock -min [dict get $minimum_delays res_in] [get_ports res_ready]
set_output_delay {*}$core_clock -max $port_budget [get_ports {res_valid res_data}]
set_output_delay {*}$core_clock -min [dict get $minimum_delays res_out] [get_ports {res_valid res_data}]
