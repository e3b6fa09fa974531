# Two clocks with unequal insertion delay

create_clock -name clk -period 640 [get_ports clk]
create_clock -name ctrl_clk -period 1280 [get_ports ctrl_clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock ctrl_clk 0 [get_ports data_out]
