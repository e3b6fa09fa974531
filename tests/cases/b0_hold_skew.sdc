# Hold and transition case with a late capture clock

create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 150 [current_design]
set_max_transition -clock_path 90 [all_clocks]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
set_load 20 [get_ports data_out]
