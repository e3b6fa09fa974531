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
# driver moves the clock edge by a few picoseconds, where a new buffer would move it by a whole stage.
estimate_parasitics -global_routing
set strongest [[ord::get_db] findMaster $::env(CLOCK_STRONG_BUFFER)]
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
  if {!$leaf || $driver eq "" || $worst <= $::env(CLOCK_SLOW_SLEW_PS) || ![string match BUF* [[$driver getMaster] getName]]
      || [$driver getMaster] eq $strongest} {
    continue
  }
  puts [format "grt_post: %s driver %s from %s, worst transition %.1f ps" [$net getName] [$driver getName] \
    [[$driver getMaster] getName] $worst]
  $driver swapMaster $strongest
  incr upsized
}
puts "grt_post: $upsized clock drivers upsized"

# Repair timing again where the stronger drivers moved clock edges
if {$upsized > 0} {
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
