create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_input_delay 6.2 -clock core_clk [get_ports co_ready]
set_input_delay 6.2 -clock core_clk [get_ports co_acknowledge]
