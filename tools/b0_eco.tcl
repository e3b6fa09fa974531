# Revision B0 ECO

proc fail {message} {
  puts "b0_eco: FAIL, $message"
  exit 2
}

foreach name {IN_ODB OUT_ODB SDC_FILES PLATFORM_DIR SIGNAL_LAYERS CLOCK_LAYERS LAYER_ADJUSTMENT ROUNDS HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Read both corners' libraries
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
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

# Read the routed A0 database
puts "b0_eco: reading $::env(IN_ODB)"
read_db $::env(IN_ODB)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
set rcx_rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# Extract the wires and give them to the timer
# extract_parasitics alone leaves laypnr's timer without wire parasitics (STA-9772; round 0 of r30's ECO read
# hold -32.6 ps at the slow corner on cell delays alone), so the wires are written out and read back.
set eco_spef [file rootname $::env(OUT_ODB)]_eco.spef
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::eco_spef
  read_spef $::eco_spef
}

# Hold the clock tree, the registers and the macros where they stand
set block [ord::get_db_block]
set held 0
set queue {}
foreach port {clk ctrl_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
set locked {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]
      || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    incr held
  }
}
puts "b0_eco: $held clock tree cells, registers and macros held"

# Read the B0 constraints on extracted wires
# The port budgets count from the register nearest each clock's mean arrival, which is chosen on these wires.
define_process_corner -ext_model_index 0 slow
extract_for_timing
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  puts "b0_eco: constraints $sdc"
  source $sdc
}
set_propagated_clock [all_clocks]
# Aim the data transition repair below the B0 limit by the margin, since sign-off's extraction reads
# transitions a few percent above the router's (B0 layout of r16: 113.7 ps at the sign-off against 110)
if {[info exists ::env(SLEW_MARGIN_PCT)] && $::env(SLEW_MARGIN_PCT) ne ""} {
  set data_limit [expr {110.0 * (100.0 - $::env(SLEW_MARGIN_PCT)) / 100.0}]
  puts [format "b0_eco: data transition repaired to %.1f ps" $data_limit]
  set_max_transition $data_limit [current_design]
}

# Record every logic instance's cell and place before the ECO
proc physical_only {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}
set start [dict create]
foreach inst [$block getInsts] {
  if {![physical_only $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Count the logic instances added, resized, moved and removed since the start
proc eco_changes {block start} {
  set added 0
  set resized 0
  set moved 0
  set seen 0
  foreach inst [$block getInsts] {
    if {[physical_only $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    incr seen
    lassign [dict get $start $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  return [list $added $resized $moved [expr {[dict size $start] - $seen}]]
}

# Find the worst transition on data nets
proc worst_data_transition {block} {
  set worst 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Report one round's figures
proc eco_round_report {round block start} {
  lassign [eco_changes $block $start] added resized moved removed
  lassign [worst_data_transition $block] transition pin
  set setup_slow [worst_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  puts [format "b0_eco: round %d, %d added, %d resized, %d moved, %d removed, setup %.2f ps (slow), hold %.2f ps (slow) %.2f ps (fast), worst data transition %.1f ps at %s, %d transition and %d load violations" \
    $round $added $resized $moved $removed [expr {$setup_slow}] [expr {$hold_slow}] [expr {$hold_fast}] $transition $pin \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [expr {$added + $resized + $moved + $removed}]
}

# Repair hold and transition on extracted wires, one round at a time
# Each round routes its changes and extracts again; cells stay where they are and setup is kept. The rounds end
# when one changes nothing.
eco_round_report 0 $block $start
set changed 0
for {set round 1} {$round <= $::env(ROUNDS)} {incr round} {
  repair_routed_timing -extract_args [list -ext_model_file $rcx_rules] -rounds 1 \
    -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -repair_args {-skip_cell_moves -skip_remap} -hold_args {-skip_cell_moves}
  extract_for_timing
  set total [eco_round_report $round $block $start]
  if {$total == $changed} {
    puts "b0_eco: round $round changed nothing, the rounds end"
    break
  }
  set changed $total
}

# Give the held cells their status back
# They were locked through the repair, since its legalising moved a held register by one site (r22).
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# Report the result on a fresh extraction
extract_for_timing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
puts [format "b0_eco: setup %.2f ps, hold %.2f ps, %d transition and %d load violations" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $::env(OUT_ODB)
puts "b0_eco: wrote $::env(OUT_ODB)"
