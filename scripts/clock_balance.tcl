# Clock insertion balance

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {DEF_FILE SPEF_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "clock_balance: FAIL, $name does not name a readable file"
    exit 2
  }
}
set corner [env_or CORNER slow]
if {$corner ni {slow fast}} {
  puts "clock_balance: FAIL, CORNER is '$corner', not slow or fast"
  exit 2
}
set sdc_file [env_or SDC_FILE constraints/func.sdc]
set platform [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set limit [env_or CLOCK_BALANCE_PS 10]
set clocks [env_or CLOCKS {clk ctrl_clk}]
set_thread_count [env_or NUM_THREADS 2]

# Read one corner's libraries, since pin arrivals do not name a corner
set lib_dir [file join $platform lib NLDM]
set code [dict get {slow SS fast FF} $corner]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach {tag flavour} {L LVT R RVT SL SLVT} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  foreach pattern [list AO_${flavour}_${code}_nldm_211120.lib.gz INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
                     OA_${flavour}_${code}_nldm_211120.lib.gz SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
                     SEQ_${flavour}_${code}_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$pattern]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
  read_liberty [file join $lib_dir $macro.lib]
}

# Read the design and its parasitics
puts "clock_balance: reading $::env(DEF_FILE) and $corner parasitics $::env(SPEF_FILE)"
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# Compare the mean insertion delays
source [file join [file dirname [file normalize [info script]]] clock_report.tcl]
set means [report_clock_means $clocks]
set difference [expr {[dict get $means [lindex $clocks 0]] - [dict get $means [lindex $clocks 1]]}]
if {abs($difference) <= $limit} {
  puts [format "clock_balance: PASS, %s mean insertion differs by %.1f ps, limit %s ps" $corner $difference $limit]
  exit 0
}
puts [format "clock_balance: FAIL, %s mean insertion differs by %.1f ps, limit %s ps" $corner $difference $limit]
exit 1
