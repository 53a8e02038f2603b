# Subsystem constraints in ps and fF. Each mode file sets sdc_mode first: func
# holds scan_en low, and shift times it as it switches between shift and capture.
# The layout flow reads this file alone, as the layout mode: func's clocks with
# scan_en free and timed as in shift.
if {![info exists sdc_mode]} {
    set sdc_mode layout
}
set period_mode [expr {$sdc_mode eq "shift" ? "shift" : "func"}]

# core and register clocks
# The register clock is divided from clk outside the subsystem with its rising
# edges on clk's, so the two clocks are timed together as synchronous.
set clock_periods [dict get {func {clk 1000 clk_reg 2000} shift {clk 5000 clk_reg 5000}} $period_mode]
create_clock -name clk -period [dict get $clock_periods clk] [get_ports clk]
create_clock -name clk_reg -period [dict get $clock_periods clk_reg] [get_ports clk_reg]
set hold_uncertainty 8
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs inside the pipes have a typical view only, so a flat session
# derates their delays by 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets outside the subsystem, from the mean clock arrival
set port_budgets [dict get {
    func {header 450 stream 500 axi 800 scan 400 reset 500 register_reset 1000}
    shift {header 2000 stream 2000 axi 2000 scan 2000 reset 2000 register_reset 2000}
} $period_mode]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# core reset
set_input_delay {*}$core_clock -max [dict get $port_budgets reset] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# register reset
set_input_delay {*}$register_clock -max [dict get $port_budgets register_reset] [get_ports rst_reg_n]
set_input_delay {*}$register_clock -min 0 [get_ports rst_reg_n]

# scan
# Chains 0 to 38 hold clk flops and chain 39 holds the clk_reg flops.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [dict get $port_budgets scan] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [dict get $port_budgets scan] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max [dict get $port_budgets scan] [get_ports {scan_in[39]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_clock -max [dict get $port_budgets scan] [get_ports {scan_out[39]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[39]}]

# scan_en switches only between shift and capture, under the 5 ns shift clock; in
# func it is held low. The layout mode therefore times it as shift does: the
# shift mode's 2 ns budget outside, and five core clock periods for its setup
# into clk's registers, or two register clock periods (4 ns) into clk_reg's. The
# hold checks stay on the launching edge. Proof: the shift mode times every
# scan_en path in a single 5 ns cycle, with the same budget, at sign-off.
if {$sdc_mode eq "layout"} {
    set_input_delay {*}$core_clock -max 2000 [get_ports scan_en]
    set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold 4 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks clk_reg]
    set_multicycle_path -hold -end 1 -from [get_ports scan_en] -to [get_clocks clk_reg]
}

# header buses from the MAC
set header_inputs [get_ports {hdr*_valid hdr*_sop hdr*_eop hdr*_bytes hdr*_ts hdr*_data}]
set_input_delay {*}$core_clock -max [dict get $port_budgets header] $header_inputs
set_input_delay {*}$core_clock -min 0 $header_inputs
set_output_delay {*}$core_clock -max [dict get $port_budgets header] [get_ports hdr*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports hdr*_ready]

# results and events toward DMA
set stream_outputs [get_ports {res_valid res_data evt_valid evt_data}]
set_input_delay {*}$core_clock -max [dict get $port_budgets stream] [get_ports {res_ready evt_ready}]
set_input_delay {*}$core_clock -min 0 [get_ports {res_ready evt_ready}]
set_output_delay {*}$core_clock -max [dict get $port_budgets stream] $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# In the flat timing of the top with its pipes the mean clock arrival counts the
# pipes' registers too, and the register nearest it, from which the budgets
# count, was clocked up to 10 ps later at SS than the top's own. The layout mode
# therefore repairs hold on the core clock's inputs from 10 ps before the mean;
# sign-off's modes keep the minimum delays of 0.
if {$sdc_mode eq "layout"} {
    set layout_hold_inputs [get_ports {rst_n hdr*_valid hdr*_sop hdr*_eop hdr*_bytes hdr*_ts hdr*_data res_ready evt_ready}]
    for {set chain 0} {$chain < 39} {incr chain} {
        lappend layout_hold_inputs {*}[get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}$core_clock -min -10 $layout_hold_inputs
}

# AXI4-Lite register slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$register_clock -max [dict get $port_budgets axi] $axi_inputs
set_input_delay {*}$register_clock -min 0 $axi_inputs
set_output_delay {*}$register_clock -max [dict get $port_budgets axi] $axi_outputs
set_output_delay {*}$register_clock -min 0 $axi_outputs
