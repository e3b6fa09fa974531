# Database to DEF

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
puts "write_def: $::env(ODB_FILE) written as $::env(DEF_FILE)"
