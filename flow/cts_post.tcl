# Clock tree completion

source $::env(CLOCK_REPORT_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return ""
}

# Buffered nets of a register tree below its root, through buffers only
proc clock_tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match sram_clock_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Earliest arrival at the driver of a tree net, in ps
proc tree_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
    }
  }
  return 1e9
}

# Location of the cell on a net nearest to a point
proc nearest_cell {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    set location [[$iterm getInst] getLocation]
    lassign $location cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $location
      set best_distance $distance
    }
  }
  return $best
}

# Distance in database units from a point to the nearest cell on a net
proc net_distance {net x y} {
  lassign [nearest_cell $net $x $y] cell_x cell_y
  return [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
}

# Driving instance of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst]]
    }
  }
  return {}
}

# Worst hold and setup slack of a macro's data inputs and worst setup slack of its outputs, in ps
proc sram_slacks {name} {
  set worst [dict create hold 1e9 input_setup 1e9 output_setup 1e9]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin name] in {clk rclk wclk}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set checks {hold slack_min input_setup slack_max}
    } else {
      set checks {output_setup slack_max}
    }
    foreach {key property} $checks {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack]} {
        dict set worst $key [expr {min([dict get $worst $key], $slack)}]
      }
    }
  }
  return [dict values $worst]
}

# Collect the leaf nets of each clock's register tree that no clock gate lies above
set leaves [dict create]
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set root [clock_root_net $net]
  if {$root ne ""} {
    dict lappend leaves $root $net
  }
}

# Hang each SRAM clock pin on the nearest leaf of its own clock
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if {![dict exists $leaves $root]} {
    error "cts: no register tree leaf on $root for $name/$pin"
  }
  set best ""
  set best_distance ""
  foreach net [dict get $leaves $root] {
    set distance [leaf_driver_distance $net $x $y]
    if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins joined to register tree leaves"

# Read the constraints again now that the tree exists
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the mean insertion delay of the two clocks with buffers at the earlier root
set limit $::env(CLOCK_BALANCE_PS)
for {set round 0} {$round < 16} {incr round} {
  set means [clock_mean_arrivals {clk ctrl_clk}]
  set difference [expr {[dict get $means clk] - [dict get $means ctrl_clk]}]
  puts [format "cts: mean insertion clk %.1f ps, ctrl_clk %.1f ps, difference %.1f ps" \
    [dict get $means clk] [dict get $means ctrl_clk] $difference]
  if {abs($difference) <= $limit} {
    break
  }
  set early [expr {$difference > 0 ? "ctrl_clk" : "clk"}]
  set root [[$block findBTerm $early] getNet]
  set port_location [[lindex [[$block findBTerm $early] getBPins] 0] getBBox]
  set delay_cell [expr {abs($difference) > 25 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $delay_cell -net [$root getName] -buffer_name clock_balance \
    -location [list [expr {[$port_location xMin] / double([$block getDbUnitsPerMicron])}] 3.0]
  estimate_parasitics -placement
}
if {abs($difference) > $limit} {
  puts "cts: warning: mean insertion delays still differ by $difference ps"
}

# Give each SRAM clock pin a buffer of its own beside the macro
# The pin loads 25 fF, which would slow a whole branch of the tree above the leaves.
set sram_buffers {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1.0 : 1.0}]
  insert_buffer -net [[$iterm getNet] getName] -load_pins [get_pins $name/$pin] -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
    -location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  lappend sram_buffers [list $name [lindex [net_driver [$iterm getNet]] 0] $root]
  incr index
}
detailed_placement

# Clock each SRAM early by its input hold
# The macros need 50 ps of hold at every corner. Each SRAM clock buffer moves to the nearest net of the register
# tree that is early enough to give the macro's inputs the hold margin, so that they need no hold buffers. The
# input registers sit beside their macros with setup slack to spare, and the read paths gain what the inputs give
# up. A net that slows the buffer's input past the branch limit, or takes the input setup slack under its floor,
# is struck off for that macro.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SRAM_HOLD_EXTRA_PS)}]
set setup_floor $::env(SRAM_SETUP_FLOOR_PS)
set slew_limit $::env(SRAM_BRANCH_SLEW_PS)
set tree [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  if {![dict exists $tree $root]} {
    dict set tree $root [clock_tree_nets [$block findNet $root]]
  }
}
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry name buffer root
  set input [$buffer findITerm A]
  set pin [get_pins [$buffer getName]/A]
  lassign [sram_slacks $name] hold
  set need [expr {$hold_target - $hold}]
  set latest [expr {[get_property $pin arrival_min_rise] - $need}]
  set good [$input getNet]
  set good_tree $good
  set good_driver ""
  set struck {}
  lassign [$input getAvgXY] found x y
  for {set attempt 0} {$attempt < 8 && $hold < $hold_target} {incr attempt} {
    set best ""
    set best_distance ""
    foreach net [dict get $tree $root] {
      if {[$net getName] in $struck || [tree_net_arrival $net] > $latest || [$net getName] eq [$good_tree getName]} {
        continue
      }
      set distance [net_distance $net $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      break
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    # Split a slow branch halfway with a second buffer
    set driver ""
    if {[get_property $pin slew_max] > $slew_limit} {
      lassign [nearest_cell $best $x $y] near_x near_y
      insert_buffer -net [$best getName] -load_pins $pin -buffer_cell $::env(SRAM_CLOCK_DRIVER) \
        -location [list [expr {($near_x + $x) / 2.0 / $dbu}] [expr {($near_y + $y) / 2.0 / $dbu}]] \
        -buffer_name sram_clock_driver_$index -net_name sram_clock_branch_$index
      incr index
      set driver [lindex [net_driver [$input getNet]] 0]
      estimate_parasitics -placement
    }
    lassign [sram_slacks $name] trial_hold input_setup
    set branch_slew [get_property $pin slew_max]
    if {$driver ne ""} {
      set branch_slew [expr {max($branch_slew, [get_property [get_pins [$driver getName]/A] slew_max])}]
    }
    puts [format "cts: %s tries %s%s, hold %.1f ps, input setup %.1f ps, branch slew %.1f ps" $name [$best getName] \
      [expr {$driver eq "" ? "" : " through a driver"}] $trial_hold $input_setup $branch_slew]
    if {$branch_slew > $slew_limit || $input_setup < $setup_floor} {
      if {$driver ne ""} {
        set branch [$input getNet]
        $input disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $branch
      } else {
        $input disconnect
      }
      $input connect $good
      lappend struck [$best getName]
      continue
    }
    if {$good_driver ne ""} {
      set branch [[$good_driver findITerm Y] getNet]
      odb::dbInst_destroy $good_driver
      odb::dbNet_destroy $branch
    }
    set latest [expr {$latest - ($hold_target - $trial_hold)}]
    set good [$input getNet]
    set good_tree $best
    set good_driver $driver
    set hold $trial_hold
  }
  estimate_parasitics -placement
  lassign [sram_slacks $name] hold input_setup output_setup
  puts [format "cts: %s on %s, hold %.1f ps, input setup %.1f ps, read setup %.1f ps" \
    $name [$good_tree getName] $hold $input_setup $output_setup]
}

# Repair setup and hold against the built tree
global_connect
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_means {clk ctrl_clk}
