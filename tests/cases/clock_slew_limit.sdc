# Engine functional constraints with a clock-path slew limit that the tree can't meet
source constraints/cluster_engine/func.sdc
set_max_transition -clock_path 0.05 [get_clocks clk]
