# Parasitics of one corner

read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
puts "write_spef: $::env(SPEF_CORNER) parasitics in $::env(SPEF_FILE)"
