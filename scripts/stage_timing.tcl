# Stage timing report

# Read the slow corner and the stage's database
set_thread_count $::env(NUM_CORES)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
if {$::env(CLOCKS_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(SDC_FILE)
source $::env(LAYER_RC_TCL)
if {$::env(CLOCKS_BUILT)} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Report slack and the worst paths
puts "stage_timing: $::env(ODB_FILE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
