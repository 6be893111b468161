# Top constraints with a hold uncertainty that no path meets

source constraints/chitral_ptw.sdc

set_clock_uncertainty -hold 400 [get_clocks {clk reg_clk}]
