create_clock -name core_clk -period 909 [get_ports core_clk]
set_input_delay -clock core_clk 364 [get_ports data_in]
