# Pipe, scan shift mode
set sdc_mode shift

# Held high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mfc_pipe.sdc]
