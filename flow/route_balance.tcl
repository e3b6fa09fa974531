# Clock balance on the routed wires
# The tree stage balances the two clocks' mean insertion on estimated wires, by whole buffers at the
# roots. Routing moves the means apart again: on r30 the tree stage left -0.3 ps and the routed,
# extracted layout read -13.1 ps at the slow corner (limit 10 ps), since clk's mean fell 15.6 ps and
# ctrl_clk's 2.9 ps. This step swaps the threshold flavour of buffers on each clock's unbranched
# root chain, where every register of that clock sees the same change. A swap keeps the cell's
# footprint and pins, so no wire changes. Each round tries each buffer in each other flavour, keeps
# the swap that leaves the difference nearest the aim, and ends when the difference lies within the
# target of the aim or no swap brings it nearer. Needs timing loaded on extracted wires and
# clock_report.tcl sourced.

proc balance_root_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUFx[0-9]+[a-z]*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}

proc balance_flavours {master_name} {
  regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem flavour
  set others {}
  foreach other {L R SL} {
    if {$other ne $flavour && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
      lappend others $stem$other
    }
  }
  return $others
}

proc balance_difference {clocks} {
  set means [clock_mean_arrivals $clocks]
  return [list [expr {[dict get $means [lindex $clocks 0]] - [dict get $means [lindex $clocks 1]]}] $means]
}

proc balance_routed_clocks {clocks aim target rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach clock $clocks {
    foreach inst [balance_root_chain $block $clock] {
      lappend candidates $inst
    }
  }
  lassign [balance_difference $clocks] difference means
  puts [format "route_balance: mean insertion %s %.1f ps, %s %.1f ps, difference %.1f ps, aim %.1f, %d root chain buffers" \
    [lindex $clocks 0] [dict get $means [lindex $clocks 0]] [lindex $clocks 1] [dict get $means [lindex $clocks 1]] \
    $difference $aim [llength $candidates]]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {abs($difference - $aim) <= $target} {
      break
    }
    set best ""
    set best_difference $difference
    foreach inst $candidates {
      set original [[$inst getMaster] getName]
      foreach other [balance_flavours $original] {
        $inst swapMaster [$db findMaster $other]
        set trial [lindex [balance_difference $clocks] 0]
        $inst swapMaster [$db findMaster $original]
        if {abs($trial - $aim) < abs($best_difference - $aim) - 0.05} {
          set best [list $inst $other $original]
          set best_difference $trial
        }
      }
    }
    if {$best eq ""} {
      puts "route_balance: no swap brings the difference nearer the aim"
      break
    }
    lassign $best inst other original
    $inst swapMaster [$db findMaster $other]
    incr swaps
    puts [format "route_balance: %s from %s to %s, difference %.1f ps" [$inst getName] $original $other $best_difference]
    set difference $best_difference
  }
  lassign [balance_difference $clocks] difference means
  puts [format "route_balance: %d swaps, mean insertion %s %.1f ps, %s %.1f ps, difference %.1f ps" $swaps \
    [lindex $clocks 0] [dict get $means [lindex $clocks 0]] [lindex $clocks 1] [dict get $means [lindex $clocks 1]] \
    $difference]
  return $difference
}
