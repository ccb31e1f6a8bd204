# Timer constraints that still call the port budget helper, for the hand-off SDC check
create_clock -name core_clk -period 677.9000 [get_ports {core_clk}]
set_input_delay 300.0000 {*}[at_mean_arrival core_clk] -max -add_delay [get_ports {rd_valid}]
