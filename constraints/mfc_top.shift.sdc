# Subsystem, scan shift mode
set sdc_mode shift

# scan_en is left free: every scan flop is timed from its scan input and from its
# D input, and scan_en itself as it switches between shift and capture, all at
# the 5 ns shift clock.

source [file join [file dirname [info script]] mfc_top.sdc]
