create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_input_delay {*}[at_mean_arrival core_clk] -max 6.2 [get_ports co_ready]
