# Routed design report

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "route_report: FAIL, $message"
  exit 2
}

foreach name {ODB_FILE SDC_FILE DRC_REPORT REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {ODB_FILE SDC_FILE DRC_REPORT} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is not readable"
  }
}
set platform [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set rcx_rules [env_or RCX_RULES [file join $platform rcx_patterns.rules]]
set mode [env_or MODE func]
set_thread_count [env_or NUM_THREADS 4]
set items [dict create]

# Read both corners' libraries
set lib_dir [file join $platform lib NLDM]
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach pattern [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                       OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                       SEQ_${flavour}_${code}_nldm_220123.lib] {
      read_liberty -corner $corner [file join $lib_dir asap7sc7p5t_$pattern]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner [file join $lib_dir $macro.lib]
  }
}
puts "route_report: libraries of the slow and fast corners read"

# Read the routed database and its constraints
puts "route_report: reading $::env(ODB_FILE)"
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extract the routed wires
# The rules hold one model, so both corners time with the same parasitics.
set work_dir [file dirname $::env(REPORT_FILE)]
define_process_corner -ext_model_index 0 slow
puts "route_report: extracting parasitics with $rcx_rules"
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $work_dir route.spef]
write_spef $spef
read_spef $spef
dict set items parasitics extracted

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest each clock's mean arrival, so that register is chosen
# on the routed wires, as sign-off chooses it on the final layout.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report worst slack of each corner
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  dict set items slack:setup/$mode/$corner [format %.2f $setup]
  dict set items slack:hold/$mode/$corner [format %.2f $hold]
  puts [format "route_report: %s setup %.2f ps, hold %.2f ps" $corner $setup $hold]
}

# Count unconstrained endpoints
set setup_file [file join $work_dir check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $setup_file
set unconstrained 0
set bounded 0
set handle [open $setup_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  # Count an endpoint that only a set_max_delay reaches as constrained
  # The timer lists the reset synchronisers' first stages, whose only path is the bounded reset input.
  set pins [get_pins -quiet $name]
  set bound ""
  if {[llength $pins] == 1} {
    with_output_to_variable bound { report_checks -to $pins -path_delay max -format end }
  }
  if {[regexp {max_delay} $bound] && [regexp {\(MET\)|\(VIOLATED\)} $bound]} {
    incr bounded
  } else {
    incr unconstrained
    puts "route_report: unconstrained $name"
  }
}
close $handle
dict set items constrained $unconstrained
puts "route_report: $unconstrained unconstrained endpoints, $bounded more reached only by a maximum delay"

# Count signal nets without wires
set unrouted 0
set unrouted_names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength $unrouted_names] < 10} {
      lappend unrouted_names [$net getName]
    }
  }
}
dict set items routing:unrouted_nets $unrouted
puts "route_report: $unrouted unrouted nets $unrouted_names"

# Count supply pins without a net
set unconnected 0
set unconnected_names {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {[llength $unconnected_names] < 10} {
        lappend unconnected_names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
dict set items grid:unconnected_supply_pins $unconnected
puts "route_report: $unconnected unconnected supply pins $unconnected_names"

# Check macros against the die and each other
set die [$block getDieArea]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend bad_macros "$name unplaced"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
              || [$box yMax] > [$die yMax]} {
    lappend bad_macros "$name outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] \
          && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
dict set items placement:illegal_macros [llength $bad_macros]
puts "route_report: [llength $macros] macros, [llength $bad_macros] illegal [lrange $bad_macros 0 9]"

# Check the legality of all cells
if {[catch {check_placement -verbose} message]} {
  dict set items placement:illegal_cells 1
  puts "route_report: cell placement is not legal: $message"
} else {
  dict set items placement:illegal_cells 0
}

# Count the router's violations
set violations 0
set handle [open $::env(DRC_REPORT)]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $handle
dict set items routing:router_violations $violations
puts "route_report: $violations violations in $::env(DRC_REPORT)"

# Write the report
set handle [open $::env(REPORT_FILE) w]
puts $handle "design [$block getName]"
puts $handle "database $::env(ODB_FILE)"
dict for {key value} $items {
  puts $handle "$key $value"
}
close $handle
puts "route_report: wrote $::env(REPORT_FILE)"
