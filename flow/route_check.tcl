# Routed design check

# Choose the port budgets' reference registers again on the routed wires
# The constraints written at the tree name the registers that stood nearest each clock's mean arrival then.
# On the routed wires sign-off chose another register, and on r21 it read hold -6.0 ps from dma_bvalid at SS
# where this step had read +11.5 ps, so the constraints are read again on extracted wires before the repair.
# Extraction alone leaves the timer without wire parasitics in this session of two corners (before this change the
# references were chosen on cell delays alone: clk's mean read 222.4 ps at the slow corner where the extracted
# layout reads 378.0 ps), so the wires are written out and read back into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Balance the two clocks' mean insertion on the extracted wires (flow/route_balance.tcl), then read the
# constraints again, since the port budgets count from the clocks' mean arrivals
source $::env(CLOCK_REPORT_TCL)
source $::env(ROUTE_BALANCE_TCL)
balance_routed_clocks {clk ctrl_clk} $::env(ROUTE_BALANCE_AIM_PS) $::env(ROUTE_BALANCE_TARGET_PS) 6
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Repair timing on the routed wires, where the tool settings give a script for it
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_TCL)
}

# Extract the routed parasitics and time with them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef

# Report transition and load against the limits, test controls included
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
report_check_types -max_slew -max_capacitance -violators
puts [format "route_check: %d transition and %d load violations, worst slack %.1f ps and %.2f fF" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
set_case_analysis 0 $test_controls

# Report setup and hold
report_worst_slack -max
report_worst_slack -min
report_tns
