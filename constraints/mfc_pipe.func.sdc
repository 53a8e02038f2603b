# Pipe, functional mode
set sdc_mode func

# Held low, so every scan flop takes its D input and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mfc_pipe.sdc]
