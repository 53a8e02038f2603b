# Pipe constraints in ps and fF. The flow reads this file alone, as func with
# scan_en free, and each mode file sets sdc_mode and holds scan_en first.
if {![info exists sdc_mode]} {
    set sdc_mode func
}

# core clock
set clock_period [dict get {func 1000 shift 5000} $sdc_mode]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# budget in shift. Both sides of the boundary are flops, and the -30 ps minimum
# delays keep hold margin for the four placed copies.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_budget [expr {0.6 * $clock_period}]
set hold_margin -30

# reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in}]
set_input_delay {*}$core_clock -max $port_budget $control_inputs
set_input_delay {*}$core_clock -min $hold_margin $control_inputs
set_output_delay {*}$core_clock -max $port_budget [get_ports scan_out]
set_output_delay {*}$core_clock -min $hold_margin [get_ports scan_out]

# header bus
set header_inputs [get_ports {hdr_valid hdr_sop hdr_eop hdr_bytes hdr_ts hdr_data}]
set_input_delay {*}$core_clock -max $port_budget $header_inputs
set_input_delay {*}$core_clock -min $hold_margin $header_inputs
set_output_delay {*}$core_clock -max $port_budget [get_ports hdr_ready]
set_output_delay {*}$core_clock -min $hold_margin [get_ports hdr_ready]

# register bus
set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set register_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$core_clock -max $port_budget $register_inputs
set_input_delay {*}$core_clock -min $hold_margin $register_inputs
set_output_delay {*}$core_clock -max $port_budget $register_outputs
set_output_delay {*}$core_clock -min $hold_margin $register_outputs

# events and results
set stream_outputs [get_ports {evt_valid evt_data res_valid res_data}]
set_input_delay {*}$core_clock -max $port_budget [get_ports {evt_ready res_ready}]
set_input_delay {*}$core_clock -min $hold_margin [get_ports {evt_ready res_ready}]
set_output_delay {*}$core_clock -max $port_budget $stream_outputs
set_output_delay {*}$core_clock -min $hold_margin $stream_outputs
