# Bad input for the ECO's judging pass: 30 ps more setup uncertainty on clk than the limits give
source constraints/vmac_func.sdc
set_clock_uncertainty -setup 60 [get_clocks clk]
