create_clock -name clk_a -period 1000 [get_ports clk_a]
set_input_transition 20 [get_ports clk_a]
set_max_transition 60 -clock_path [get_clocks clk_a]
