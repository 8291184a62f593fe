create_clock -name clk -period 400 [get_ports clk]
set_input_delay -clock clk 50 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
set_load 2 [get_ports dout]
