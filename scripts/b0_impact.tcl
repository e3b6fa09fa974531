# B0 rule impact

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "b0_impact: FAIL, $name does not name a readable file"
    exit 2
  }
  return $::env($name)
}

set def_file [require_file DEF_FILE]
set spef_files [dict create slow [require_file SPEF_SLOW] fast [require_file SPEF_FAST]]
set sdc_file [env_or SDC_FILE constraints/func.sdc]
set platform [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set hold_buffer [env_or HOLD_BUFFER BUFx2_ASAP7_75t_R]
set report_dir [env_or REPORT_DIR build/checks/b0_impact]
file mkdir $report_dir
set_thread_count [env_or NUM_THREADS 2]

# Rule sets of the specification's targets: name, hold uncertainty, data transition (ps)
set rule_sets {{A0 5 150} {B0 10 110}}
set clock_transition 90
set instance_limit_pct 3.0
set area_limit_pct 7.0

# Read the libraries of both corners
set lib_dir [file join $platform lib NLDM]
set flavours {L LVT R RVT SL SLVT}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach {tag flavour} $flavours {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
foreach macro $macros {
  read_lef [file join $platform lef $macro.lef]
}
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach {tag flavour} $flavours {
    foreach pattern [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                       OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                       SEQ_${flavour}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_$pattern]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}
puts "b0_impact: libraries of the slow and fast corners read"

# Read the routed design and its parasitics
puts "b0_impact: reading $def_file"
read_def $def_file
dict for {corner spef} $spef_files {
  puts "b0_impact: reading $corner parasitics $spef"
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# Count instances and standard cell area
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set instances 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr instances
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  }
}
set buffer_master [[ord::get_db] findMaster $hold_buffer]
if {$buffer_master eq "NULL"} {
  puts "b0_impact: FAIL, no cell $hold_buffer"
  exit 2
}
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight] / ($units * $units)}]
puts [format "b0_impact: %d instances without tap and fill cells, standard cell area %.1f um2" $instances $cell_area]

# Measure the hold buffer's shortest delay on the design's own instances of it
set delays {}
foreach inst [get_cells -quiet -filter "ref_name == $hold_buffer" *] {
  foreach edge [get_timing_edges -from [get_pins -of_objects $inst -filter "direction == input"] \
                  -to [get_pins -of_objects $inst -filter "direction == output"]] {
    foreach property {delay_min_rise delay_min_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && $delay > 0} {
        lappend delays $delay
      }
    }
  }
  if {[llength $delays] >= 400} {
    break
  }
}
if {[llength $delays] == 0} {
  puts "b0_impact: FAIL, no delay of a $hold_buffer instance to size hold buffers by"
  exit 2
}
set delays [lsort -real $delays]
set buffer_delay [lindex $delays [expr {[llength $delays] / 2}]]
puts [format "b0_impact: hold buffer %s, median shortest delay %.1f ps over %d arcs, %.3f um2" \
  $hold_buffer $buffer_delay [llength $delays] $buffer_area]

# Report one rule set at both corners and the work it leaves to the ECO
proc report_rules {name hold transition} {
  global clock_transition report_dir buffer_delay buffer_area instances cell_area instance_limit_pct area_limit_pct
  set_clock_uncertainty -hold $hold [all_clocks]
  set_max_transition $transition [current_design]
  set_max_transition -clock_path $clock_transition [all_clocks]
  puts "b0_impact: rules $name, hold uncertainty $hold ps, data transition $transition ps"

  set worst_hold [dict create]
  set slew_nets [dict create]
  foreach corner {slow fast} {
    # Collect the failing hold endpoints
    set count 0
    set total 0.0
    set worst 0.0
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack >= 0} {
        continue
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      incr count
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
      if {![dict exists $worst_hold $endpoint] || [dict get $worst_hold $endpoint] > $slack} {
        dict set worst_hold $endpoint $slack
      }
    }
    puts [format "b0_impact:   %-4s hold: %d endpoints below zero, total %.1f ps, worst %.1f ps" \
      $corner $count $total $worst]

    # Collect the pins over their transition limit
    set file [file join $report_dir slew_${name}_$corner.txt]
    report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -scenes $corner > $file
    set data_pins 0
    set clock_pins 0
    set worst_slew 0.0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {![string match "*(VIOLATED)*" $line]} {
        continue
      }
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
        puts "b0_impact: FAIL, cannot read '$line' in $file"
        exit 2
      }
      lassign $line pin limit slew slack
      if {abs($limit - $clock_transition) < 0.01} {
        incr clock_pins
        continue
      }
      incr data_pins
      set worst_slew [expr {max($worst_slew, $slew)}]
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        set net [get_full_name [get_nets -of_objects $object]]
      } else {
        set bterm [[ord::get_db_block] findBTerm $pin]
        if {$bterm eq "NULL"} {
          puts "b0_impact: FAIL, no pin or port $pin"
          exit 2
        }
        set net [[$bterm getNet] getName]
      }
      dict set slew_nets $net 1
    }
    close $handle
    puts [format "b0_impact:   %-4s transition: %d data pins over %d ps (worst %.1f ps), %d clock pins over %d ps" \
      $corner $data_pins $transition $worst_slew $clock_pins $clock_transition]
  }

  # Estimate the cells the ECO adds or resizes
  set hold_buffers 0
  set total_hold 0.0
  dict for {endpoint slack} $worst_hold {
    incr hold_buffers [expr {int(ceil(-$slack / $buffer_delay))}]
    set total_hold [expr {$total_hold + $slack}]
  }
  set slew_fixes [dict size $slew_nets]
  set changed [expr {$hold_buffers + $slew_fixes}]
  set changed_pct [expr {100.0 * $changed / $instances}]
  set area_pct [expr {100.0 * $hold_buffers * $buffer_area / $cell_area}]
  puts [format "b0_impact:   %d endpoints below zero at either corner, total %.1f ps" [dict size $worst_hold] $total_hold]
  puts [format "b0_impact:   estimate: %d hold buffers, %d nets to resize or buffer for transition" \
    $hold_buffers $slew_fixes]
  set instance_verdict [expr {$changed_pct <= $instance_limit_pct ? "within" : "OVER"}]
  set area_verdict [expr {$area_pct <= $area_limit_pct ? "within" : "OVER"}]
  puts [format "b0_impact:   %d changed instances, %.2f%% of %d, %s the %.0f%% limit" \
    $changed $changed_pct $instances $instance_verdict $instance_limit_pct]
  puts [format "b0_impact:   hold buffer area %.1f um2, %.2f%% of cell area, %s the %.0f%% limit" \
    [expr {$hold_buffers * $buffer_area}] $area_pct $area_verdict $area_limit_pct]
  return [expr {$instance_verdict eq "within" && $area_verdict eq "within"}]
}

set verdicts [dict create]
foreach rules $rule_sets {
  dict set verdicts [lindex $rules 0] [report_rules {*}$rules]
}

# Judge the B0 estimate against the ECO limits
if {[dict get $verdicts B0]} {
  puts "b0_impact: PASS, the B0 estimate is within the ECO limits"
  exit 0
}
puts "b0_impact: FAIL, the B0 estimate exceeds the ECO limits"
exit 1
