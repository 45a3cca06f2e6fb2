# A clock-path slew limit below the tile's tree, for the flat timing judge to fail on (ps)
set_max_transition -clock_path 30.0 [get_clocks clk]
