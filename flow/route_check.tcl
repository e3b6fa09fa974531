# Routed design check

# Repair timing on the routed wires, where the tool settings give a script for it
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_TCL)
}

# Extract the routed parasitics and time with them
define_process_corner -ext_model_index 0 X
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
