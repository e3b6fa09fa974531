# Clock insertion report

# Follow a clock net up through buffers to the net of a port, stopping at clock gates and inverters
proc clock_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$net getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Rising arrival in ps at a register clock pin, late by default and midway between early and late in a
# session of one corner
set ::clock_report_edge late
proc register_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} {
    return ""
  }
  if {$::clock_report_edge eq "late"} {
    return $late
  }
  return [expr {([get_property $pin arrival_min_rise] + $late) / 2.0}]
}

# Register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean rising arrival in ps at the clock pins of each clock's registers
proc clock_mean_arrivals {clocks} {
  set means [dict create]
  foreach clock $clocks {
    set total 0.0
    set count 0
    foreach pin [register_clock_pins $clock] {
      set arrival [register_arrival $pin]
      if {$arrival ne "" && $arrival ne "INF"} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      error "clock_report: no register clock pin of $clock has an arrival"
    }
    dict set means $clock [expr {$total / $count}]
  }
  return $means
}

proc report_clock_means {clocks} {
  set means [clock_mean_arrivals $clocks]
  dict for {clock mean} $means {
    puts [format "clock_report: %-10s mean insertion %7.1f ps" $clock $mean]
  }
  return $means
}

# Registers at the register end of each data port's paths, by clock
# Clock, reset and test ports are left out: their paths are not budgeted from the mean arrival.
proc port_register_clock_pins {} {
  set skipped {clk ctrl_clk rst_n ctrl_rst_n scan_en test_mode scan_in* scan_out*}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  set pins [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $registers $name]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# Arrival of each port register against its clock's mean, worst first
proc report_port_arrivals {clocks {listed 10}} {
  set means [clock_mean_arrivals $clocks]
  set spread [dict create]
  foreach clock $clocks {
    set low 1e9
    set high -1e9
    foreach pin [register_clock_pins $clock] {
      set arrival [register_arrival $pin]
      if {[string is double -strict $arrival]} {
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    dict set spread $clock [list $low $high]
  }
  set rows [dict create]
  foreach pin [port_register_clock_pins] {
    set arrival [register_arrival $pin]
    if {![string is double -strict $arrival]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set clock_name [get_property $clock full_name]
      if {[dict exists $means $clock_name]} {
        dict lappend rows $clock_name [list [get_full_name $pin] $arrival \
          [expr {$arrival - [dict get $means $clock_name]}]]
      }
    }
  }
  set worst_all 0.0
  foreach clock $clocks {
    lassign [dict get $spread $clock] low high
    set entries {}
    if {[dict exists $rows $clock]} {
      set entries [lsort -real -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 2]) < abs([lindex $b 2]) ? -1 : abs([lindex $a 2]) > abs([lindex $b 2]) ? 1 : 0}}}} \
        [dict get $rows $clock]]
    }
    set worst [expr {[llength $entries] > 0 ? abs([lindex $entries 0 2]) : 0.0}]
    set early 1e9
    set late -1e9
    foreach entry $entries {
      set early [expr {min($early, [lindex $entry 1])}]
      set late [expr {max($late, [lindex $entry 1])}]
    }
    puts [format "clock_report: %-8s mean %6.1f ps, registers %6.1f to %6.1f ps, %d port registers %6.1f to %6.1f ps, worst %5.1f ps from the mean" \
      $clock [dict get $means $clock] $low $high [llength $entries] $early $late $worst]
    foreach entry [lrange $entries 0 [expr {$listed - 1}]] {
      puts [format "clock_report:   %-70s %6.1f ps %+6.1f" {*}$entry]
    }
    set worst_all [expr {max($worst_all, $worst)}]
  }
  return $worst_all
}
