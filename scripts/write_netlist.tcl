# Database to Verilog netlist

read_db $::env(ODB_FILE)

# Leave out cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VERILOG_FILE)
puts "write_netlist: $::env(ODB_FILE) written as $::env(VERILOG_FILE), [llength $physical] cells without signal pins left out"
