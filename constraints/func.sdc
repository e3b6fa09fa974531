# Functional mode constraints

# Clocks
create_clock -name clk -period 640 [get_ports clk]
create_clock -name ctrl_clk -period 1280 [get_ports ctrl_clk]

# Propagate the built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
set_max_transition 150 [current_design]
set_max_transition -clock_path 90 [all_clocks]

# Variation derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterised at the typical corner only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Mission mode holds the scan multiplexers on functional data.
set_case_analysis 0 [get_ports scan_en]
# Mission mode takes each reset through its synchroniser, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

# Packet stream
set_input_delay {*}$outside -max 260 [get_ports rx_axis_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports rx_axis_* -filter "direction == input"]
set_output_delay {*}$outside -max 260 [get_ports rx_axis_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports rx_axis_* -filter "direction == output"]

# Buffer and used records
set_input_delay {*}$outside -max 290 [get_ports {buf_* used_*} -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports {buf_* used_*} -filter "direction == input"]
set_output_delay {*}$outside -max 290 [get_ports {buf_* used_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports {buf_* used_*} -filter "direction == output"]

# Host write port
set_input_delay {*}$outside -max 320 [get_ports dma_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports dma_* -filter "direction == input"]
set_output_delay {*}$outside -max 320 [get_ports dma_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports dma_* -filter "direction == output"]

# Control slave and interrupt
set_input_delay {*}$control_outside -max 600 [get_ports csr_* -filter "direction == input"]
set_input_delay {*}$control_outside -min 0 [get_ports csr_* -filter "direction == input"]
set_output_delay {*}$control_outside -max 600 [get_ports {csr_* irq} -filter "direction == output"]
set_output_delay {*}$control_outside -min 0 [get_ports {csr_* irq} -filter "direction == output"]

# Scan ports
# The chains are idle in this mode. Their ports keep the test share of the period so that no port goes untimed.
set_input_delay {*}$outside -max 192 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 192 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset pins
# rst_n is asynchronous and reaches only the first stage of its synchroniser. Bound that route to one clk period.
set_max_delay 640 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync_clk.*/D]
# ctrl_rst_n is asynchronous and reaches only the first stage of its synchroniser. Bound that route to one ctrl_clk period.
set_max_delay 1280 -ignore_clock_latency -from [get_ports ctrl_rst_n] -to [get_pins u_rst_sync_ctrl.*/D]
