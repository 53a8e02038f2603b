# Functional constraints with 400 ps more setup uncertainty on the core clock, as if its period
# were cut to 600 ps, which setup must fail. Defining the clock anew would drop its port delays.
source constraints/mfc_top.func.sdc
set_clock_uncertainty -setup 430 [get_clocks clk]
