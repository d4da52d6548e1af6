# A constraint file whose input delay names a port that does not exist
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_input_delay 500 -clock clk_core [get_ports issue_nothing]
