# Flat timing test, 1 GHz (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 400 [get_ports a]
set_input_delay -clock clk -min 0 [get_ports a]
set_output_delay -clock clk -max 400 [get_ports y]
set_output_delay -clock clk -min 0 [get_ports y]
