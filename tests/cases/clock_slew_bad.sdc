# Top constraints with a clock slew limit under the slow tree's worst pins

source constraints/chitral_ptw.sdc

set_max_transition -clock_path 50 [all_clocks]
