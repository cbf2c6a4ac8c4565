# A clock-path limit of 50 ps on clk, below the slew at the inputs of the tree's buffers
set_max_transition -clock_path 0.05 [get_clocks clk]
