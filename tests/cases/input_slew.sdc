# Port budgets of the small block at its pins
create_clock -name clk -period 5.0 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.0 -clock [get_clocks {clk}] -max [get_ports {din_a din_b}]
set_input_delay 0.2 -clock [get_clocks {clk}] -min [get_ports {din_a din_b}]
set_output_delay 1.0 -clock [get_clocks {clk}] -max [get_ports {dout}]
set_output_delay 0.0 -clock [get_clocks {clk}] -min [get_ports {dout}]
set_load 0.02 [get_ports {dout}]
