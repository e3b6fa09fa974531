# Repairs after global routing

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set block [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]
global_route -start_incremental
estimate_parasitics -global_routing

# Repair the trees of the test controls with their case analysis lifted
# Mission mode holds scan_en and test_mode constant, which hides the transitions of their nets from repair.
unset_case_analysis $test_controls
repair_design_helper
set_case_analysis 0 $test_controls

# Give clock nets whose sinks see a slow edge the strongest driver
# Long clock wires read up to twice their placement estimate here, and the clock limit is 90 ps. A stronger
# driver moves the clock edge by a few picoseconds, where a new buffer would move it by a whole stage. A clock
# gate that drives its registers straight takes the stronger gate, since its branch has no buffer: r40's
# discard entries, 21 registers on one ICGx2, reached 65 ps at TT against sign-off's 60.
estimate_parasitics -global_routing
set strongest [[ord::get_db] findMaster $::env(CLOCK_STRONG_BUFFER)]
set strong_gate [[ord::get_db] findMaster $::env(CLOCK_STRONG_GATE)]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set worst 0.0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set worst [expr {max($worst, [get_property [pin_of $iterm] slew_max])}]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
  }
  # Upsize leaf drivers only, since a stronger driver higher up moves a whole subtree ahead of its siblings
  if {!$leaf || $driver eq "" || $worst <= $::env(CLOCK_SLOW_SLEW_PS)} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master] && [$driver getMaster] ne $strongest} {
    set stronger $strongest
  } elseif {[string match ICG* $master] && [$driver getMaster] ne $strong_gate} {
    set stronger $strong_gate
  } else {
    continue
  }
  puts [format "grt_post: %s driver %s from %s to %s, worst transition %.1f ps" [$net getName] [$driver getName] \
    $master [$stronger getName] $worst]
  $driver swapMaster $stronger
  incr upsized
}
puts "grt_post: $upsized clock drivers upsized"

# Take out hold buffers that setup-critical paths no longer need
# The repair after the tree puts hold buffers on placement estimates, before the tree stage moves port
# registers' clocks, and no later step takes one out: on r32g five hold buffers (200 ps at SS) stood on
# buf_data[27] to its record register, with +3.1 ps of setup and +53.7 ps of hold at FF. A hold buffer on a
# path under the routed setup margin goes where the hold slack through it, less its own delay, still keeps
# the hold margin and 2 ps, one buffer at a time, so that each decision sees the last.
estimate_parasitics -global_routing
set hold_keep [expr {$::env(HOLD_SLACK_MARGIN) + 2.0}]
set trimmed 0
set candidates {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 3000 -endpoint_path_count 1 \
  -slack_max $::env(ROUTED_SETUP_MARGIN)] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    if {[string match hold* $name] && $name ni $candidates} {
      lappend candidates $name
    }
  }
}
foreach name $candidates {
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set output [get_pins $name/Y]
  set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
  if {[get_property $output slack_min] - $delay < $hold_keep} {
    continue
  }
  remove_buffers [list $name]
  incr trimmed
}
puts "grt_post: $trimmed hold buffers taken out of setup-critical paths"

# Repair timing again where hold buffers went or the stronger drivers moved clock edges
if {$upsized > 0 || $trimmed > 0} {
  estimate_parasitics -global_routing
  repair_timing_helper
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_post.rpt

# Report what is left against the limits, test controls included
estimate_parasitics -global_routing
unset_case_analysis $test_controls
report_check_types -max_slew -max_capacitance -violators
puts [format "grt_post: %d transition and %d load violations, worst slack %.1f ps and %.2f fF" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_slew_check_slack] [sta::max_capacitance_check_slack]]
set_case_analysis 0 $test_controls
