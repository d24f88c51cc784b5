create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay -clock core_clk 364 [get_ports data_in]
set_output_delay -clock core_clk 455 [get_ports data_out]
# A name that the design lacks
set_false_path -from [get_pins no_such_cell/CLK]
