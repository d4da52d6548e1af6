# A constraint file whose every name exists in the small cases
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_input_delay 500 -clock clk_core [get_ports issue_valid]
