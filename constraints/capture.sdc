# Scan capture mode constraints

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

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
# Capture holds the scan multiplexers on functional data, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode drives each reset straight from its pin, past the synchroniser.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

# Tester ports on clk
set clk_inputs [get_ports {rx_axis_* buf_* used_* dma_* scan_* test_mode rst_n} -filter "direction == input"]
set clk_outputs [get_ports {rx_axis_* buf_* used_* dma_* scan_*} -filter "direction == output"]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Tester ports on ctrl_clk
set control_inputs [get_ports {csr_* ctrl_rst_n} -filter "direction == input"]
set control_outputs [get_ports {csr_* irq} -filter "direction == output"]
set_input_delay {*}$control_outside -max 3000 $control_inputs
set_input_delay {*}$control_outside -min 0 $control_inputs
set_output_delay {*}$control_outside -max 3000 $control_outputs
set_output_delay {*}$control_outside -min 0 $control_outputs
