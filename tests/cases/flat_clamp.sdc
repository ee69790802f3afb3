# Clamp test, partitions on, 1 GHz (ps)
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 400 [get_ports {a clamp}]
set_input_delay -clock clk -min 0 [get_ports {a clamp}]
set_output_delay -clock clk -max 400 [get_ports {y0 y1}]
set_output_delay -clock clk -min 0 [get_ports {y0 y1}]
