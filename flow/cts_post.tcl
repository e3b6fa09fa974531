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
          || [string match sram_clock_* [$inst getName]] || [string match late_gate* [$inst getName]]
          || [string match late_port* [$inst getName]]} {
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

# Move the branch delay of small gates above the gate
# The tree builder clocks a gate from a leaf and buffers the branch below it, so the gate's clock pin runs
# up to 150 ps ahead of its registers and an enable from a port misses setup (run r09: the write data
# gates on dma_wready, -120 ps after the tree). A gate that misses setup and clocks a few registers that
# stand close around it drives them straight. Delay buffers then go in front of the clock pin of every
# gate that misses setup, until its enable meets setup or the worse of its enable slack and its registers'
# slack stops improving. Registers on a port keep their clock within the window of the clock's mean that
# sign-off allows them, and are first brought back into it, except those that the sign-off configuration
# lists as clocked apart for pin timing.
proc gate_branch {net} {
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Worst setup slack of a gate's enable and of the pins of the registers that it clocks, in ps
proc gate_worst_slack {name sinks} {
  set worst [get_property [get_pins $name/ENA] slack_max]
  foreach iterm $sinks {
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
      if {[get_property $pin direction] eq "output" || [get_property $pin name] in {D SI}} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
  }
  return $worst
}

# Whether a net reaches a port through buffers and inverters alone, forward or backward
proc reaches_port {net forward} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      if {$forward && [$iterm isInputSignal]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      } elseif {!$forward && [$iterm isOutputSignal]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Clock pins of the registers among a gate's sinks that drive or take a port, less those clocked apart on purpose
proc port_register_pins {sinks} {
  set pins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set apart 0
    foreach pattern $::env(PORT_REGISTER_OFFSET) {
      if {[string match $pattern [$inst getName]]} {
        set apart 1
      }
    }
    if {$apart} {
      continue
    }
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {($data ne "NULL" && [reaches_port [$data getNet] 0]) || ($output ne "NULL" && [reaches_port [$output getNet] 1])} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Earliest and latest clock arrival of a list of pins, in ps
proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

set gate_sink_limit $::env(LATE_GATE_SINKS)
set gate_delay_cell $::env(LATE_GATE_DELAY_CELL)
set gate_span_limit $::env(LATE_GATE_SPAN_UM)
set port_window $::env(PORT_REGISTER_WINDOW_PS)
set means [clock_mean_arrivals {clk ctrl_clk}]
set late_gates 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
foreach name $gates {
  set inst [$block findInst $name]
  set enable_slack [get_property [get_pins $name/ENA] slack_max]
  if {![string is double -strict $enable_slack] || $enable_slack >= 0} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set root [clock_root_net [$clock_iterm getNet]]
  if {![dict exists $means $root]} {
    continue
  }
  set mean [dict get $means $root]
  set gated [[$inst findITerm GCLK] getNet]
  lassign [gate_branch $gated] sinks buffers
  set port_pins [port_register_pins $sinks]

  # Drive the registers straight from a small gate that stands among them
  set removed 0
  lassign [$inst getLocation] low_x low_y
  set high_x $low_x
  set high_y $low_y
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set low_x [expr {min($low_x, $pin_x)}]
    set low_y [expr {min($low_y, $pin_y)}]
    set high_x [expr {max($high_x, $pin_x)}]
    set high_y [expr {max($high_y, $pin_y)}]
  }
  set span [expr {($high_x - $low_x + $high_y - $low_y) / double($dbu)}]
  if {[llength $sinks] <= $gate_sink_limit && $span <= $gate_span_limit} {
    foreach iterm $sinks {
      if {[$iterm getNet] ne $gated} {
        $iterm disconnect
        $iterm connect $gated
      }
    }
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && $output ne $gated} {
        odb::dbNet_destroy $output
      }
    }
    set removed [llength $buffers]
    estimate_parasitics -placement
  }

  # Delay the gate's clock while that helps
  lassign [$inst getLocation] x y
  set before [get_property [get_pins $name/CLK] arrival_max_rise]
  set worst [gate_worst_slack $name $sinks]
  set added 0
  for {set step 0} {$step < 8} {incr step} {
    set early 0
    if {[llength $port_pins] > 0} {
      lassign [arrival_range $port_pins] low high
      set early [expr {$low < $mean - $port_window}]
    }
    if {!$early && [get_property [get_pins $name/ENA] slack_max] >= 0} {
      break
    }
    set input [$clock_iterm getNet]
    insert_buffer -net [$input getName] -load_pins [get_pins $name/CLK] -buffer_cell $gate_delay_cell \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name late_gate_$late_gates -net_name late_gate_$late_gates
    estimate_parasitics -placement
    set trial [gate_worst_slack $name $sinks]
    set late 0
    if {[llength $port_pins] > 0} {
      lassign [arrival_range $port_pins] low high
      set late [expr {$high > $mean + $port_window}]
    }
    if {$late || (!$early && $trial <= $worst)} {
      set delay [lindex [net_driver [$clock_iterm getNet]] 0]
      set branch [$clock_iterm getNet]
      $clock_iterm disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $branch
      $clock_iterm connect $input
      estimate_parasitics -placement
      break
    }
    set worst $trial
    incr added
  }
  set range ""
  if {[llength $port_pins] > 0} {
    lassign [arrival_range $port_pins] low high
    set range [format ", %d on ports at %.1f to %.1f ps from the mean" [llength $port_pins] [expr {$low - $mean}] \
      [expr {$high - $mean}]]
  }
  puts [format "cts: %s clocks %d registers%s, %d branch buffers out, %d delay buffers in, clock %.1f to %.1f ps, enable slack %.1f to %.1f ps, worst %.1f ps" \
    $name [llength $sinks] $range $removed $added $before [get_property [get_pins $name/CLK] arrival_max_rise] \
    $enable_slack [get_property [get_pins $name/ENA] slack_max] [gate_worst_slack $name $sinks]]
  incr late_gates
}
puts "cts: $late_gates clock gates with their branch delay above the gate"
detailed_placement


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
estimate_parasitics -placement

# Clock late registers that capture too early
# Input budgets count from the clock's mean arrival, and the tree clocks many registers 20 to 60 ps ahead of
# it, which their input paths lose (sign-off of r16: the block-free registers 31 ps and the write data registers
# 12 ps ahead of the mean, -41.7 ps on dma_wready), as do register paths whose launch stands late (r18: 66 ps
# between the ends of retire_stored to buf_ready). After the repair, registers whose setup slack stays under the
# limit and that stand ahead of the mean plus the target get delay buffers on their clock pins, the registers of
# one leaf net together, round by round. A round's buffer comes out again where it takes a register past the
# window around the mean that sign-off allows registers on port paths, or where it does not raise the worse of
# the registers' capture slack and their launch slack. Timing is then repaired again.
proc inst_launch_slack {inst} {
  set worst 1e9
  foreach mterm {Q QN} {
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$mterm] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Worst setup slack at the data pins of registers, in ps
proc inst_capture_slack {inst} {
  set worst 1e9
  foreach mterm {D SI} {
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$mterm] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Worse of the capture and launch slack of a group of registers, in ps
proc group_slack {insts} {
  set worst 1e9
  foreach inst $insts {
    set worst [expr {min($worst, [inst_launch_slack $inst], [inst_capture_slack $inst])}]
  }
  return $worst
}

proc group_arrivals {insts} {
  set pins {}
  foreach inst $insts {
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return [arrival_range $pins]
}

set port_slack_limit $::env(USEFUL_SKEW_SLACK_PS)
set port_target $::env(USEFUL_SKEW_TARGET_PS)
set port_delay_cell $::env(USEFUL_SKEW_DELAY_CELL)
set means [clock_mean_arrivals {clk ctrl_clk}]
set port_groups [dict create]
set port_group_clock [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $port_slack_limit] {
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$end instance]]
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set clock [get_name [get_property $path endpoint_clock]]
  if {![dict exists $means $clock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] >= [dict get $means $clock] + $port_target} {
    continue
  }
  dict lappend port_groups [$net getName] $inst
  dict set port_group_clock [$net getName] $clock
}
set late_ports 0
set open_groups [dict keys $port_groups]
for {set round 0} {$round < 4 && [llength $open_groups] > 0} {incr round} {
  set trials {}
  foreach key $open_groups {
    set insts [dict get $port_groups $key]
    set clock [dict get $port_group_clock $key]
    set mean [dict get $means $clock]
    lassign [group_arrivals $insts] low high
    set before [group_slack $insts]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lappend pins [get_pins [$inst getName]/CLK]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set input [[[lindex $insts 0] findITerm CLK] getNet]
    insert_buffer -net [$input getName] -load_pins $pins -buffer_cell $port_delay_cell \
      -location [list [expr {$sum_x / [llength $insts] / $dbu}] [expr {$sum_y / [llength $insts] / $dbu}]] \
      -buffer_name late_port_$late_ports -net_name late_port_$late_ports
    incr late_ports
    lappend trials [list $key $input $low $high $before]
  }
  estimate_parasitics -placement
  set open_groups {}
  foreach trial $trials {
    lassign $trial key input low high before
    set insts [dict get $port_groups $key]
    set mean [dict get $means [dict get $port_group_clock $key]]
    lassign [group_arrivals $insts] new_low new_high
    set after [group_slack $insts]
    if {$new_high > $mean + $::env(PORT_REGISTER_WINDOW_PS) || $after <= $before} {
      # Take the round's buffer out again
      set clock_iterm [[lindex $insts 0] findITerm CLK]
      set branch [$clock_iterm getNet]
      set delay [lindex [net_driver $branch] 0]
      foreach inst $insts {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $branch
      puts [format "cts: %d registers on %s stay at %.1f to %.1f ps from the mean, slack %.1f ps (%.1f ps later)" \
        [llength $insts] $key [expr {$low - $mean}] [expr {$high - $mean}] $before $after]
      continue
    }
    puts [format "cts: %d registers on %s moved to %.1f to %.1f ps from the mean, slack %.1f to %.1f ps" \
      [llength $insts] $key [expr {$new_low - $mean}] [expr {$new_high - $mean}] $before $after]
    if {$new_low < $mean + $port_target} {
      set branch [[[lindex $insts 0] findITerm CLK] getNet]
      dict set port_groups [$branch getName] $insts
      dict set port_group_clock [$branch getName] [dict get $port_group_clock $key]
      lappend open_groups [$branch getName]
    }
  }
  estimate_parasitics -placement
}
puts "cts: $late_ports delay buffers tried on the clock pins of registers that capture early"

# Balance the two clocks again once every edit of the tree above is in
# The SRAM clock buffers, the late gates and the port delay buffers move the means after the first balance
# (r25: 1.7 ps after it, 16.2 ps at the end of this stage, 9.5 ps slow and 12.1 ps fast once routed). Each
# round tries each cell at the earlier root, keeps the one that leaves the difference nearest the aim, and
# stops when none brings it nearer or it lies within the target of the aim.
proc root_buffer {root} {
  set loads [lsearch -all -inline -not [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? "" : [$iterm getInst]}}] ""]
  if {[llength $loads] != 1} {
    error "cts: final balance, root [$root getName] has [llength $loads] loads after the buffer"
  }
  return [lindex $loads 0]
}
proc undo_root_buffer {inst root} {
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $root
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
set target $::env(CLOCK_BALANCE_TARGET_PS)
set aim $::env(CLOCK_BALANCE_AIM_PS)
set final_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set means [clock_mean_arrivals {clk ctrl_clk}]
  set difference [expr {[dict get $means clk] - [dict get $means ctrl_clk]}]
  puts [format "cts: final balance, mean insertion clk %.1f ps, ctrl_clk %.1f ps, difference %.1f ps" \
    [dict get $means clk] [dict get $means ctrl_clk] $difference]
  if {abs($difference - $aim) <= $target} {
    break
  }
  set early [expr {$difference > $aim ? "ctrl_clk" : "clk"}]
  set bterm [$block findBTerm $early]
  set root [$bterm getNet]
  set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
  set best_cell ""
  set best_difference $difference
  foreach cell $::env(CLOCK_BALANCE_CELLS) {
    set name clock_final_balance_$final_buffers
    insert_buffer -buffer_cell $cell -net [$root getName] -buffer_name $name \
      -location [list [expr {$x / double($dbu)}] 3.0]
    estimate_parasitics -placement
    set trial [clock_mean_arrivals {clk ctrl_clk}]
    set trial_difference [expr {[dict get $trial clk] - [dict get $trial ctrl_clk]}]
    puts [format "cts: final balance, %s at %s gives %.1f ps" $cell $early $trial_difference]
    if {abs($trial_difference - $aim) < abs($best_difference - $aim)} {
      set best_cell $cell
      set best_difference $trial_difference
    }
    undo_root_buffer [root_buffer $root] $root
    estimate_parasitics -placement
  }
  if {$best_cell eq ""} {
    puts "cts: final balance, no cell brings the difference nearer the aim"
    break
  }
  insert_buffer -buffer_cell $best_cell -net [$root getName] -buffer_name clock_final_balance_$final_buffers \
    -location [list [expr {$x / double($dbu)}] 3.0]
  estimate_parasitics -placement
  incr final_buffers
}
puts "cts: final balance, $final_buffers buffers at the roots"
detailed_placement
global_connect
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_means {clk ctrl_clk}
