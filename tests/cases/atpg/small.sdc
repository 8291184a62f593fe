# CLOCKS
# clk runs at the tester period in every mode of the small design.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name tck -period 100000 [get_ports tck]

# PORTS
set_input_delay -clock clk -max 4000 [get_ports {data_in rst_n scan_en scan_in}]
set_input_delay -clock clk -min 0 [get_ports {data_in rst_n scan_en scan_in}]
set_output_delay -clock clk -max 4000 [get_ports {data_out scan_out}]
set_output_delay -clock clk -min 0 [get_ports {data_out scan_out}]
set_input_delay -clock tck -max 40000 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40000 [get_ports tdo]
set_false_path -from [get_ports trst_n]
set_load 10 [all_outputs]
