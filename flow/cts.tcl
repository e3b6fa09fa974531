# Clock tree preparation

# Take the SRAM clock pins off the clock nets, so that the tree builder does not give the macros a tree of their own
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held back for the register tree"

# Hold the port buffers
# Later timing repair may otherwise take out a port's buffer as a needless stage, which leaves the port
# driving logic straight.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "cts: $port_buffers port buffers held"
