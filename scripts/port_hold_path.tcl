# Worst hold path from one input port

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_hold_path: ERROR, $name is not set"
    exit 1
  }
  return $::env($name)
}

# Read the kit and the final netlist at one corner
set platform [need PLATFORM_DIR]
set corner [need CORNER]
set code [dict get {slow SS fast FF} $corner]
set lib_dir [file join $platform lib NLDM]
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
read_verilog [need NETLIST]
link_design virtio_rx
read_spef [need SPEF_FILE]

# Drop the ports' driving cells, as the views were written
set sdc [open [need SDC_FILE]]
set text [read $sdc]
close $sdc
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  puts "port_hold_path: ERROR, no set_driving_cell line in [need SDC_FILE]; is it the views' SDC?"
  exit 1
}
file mkdir [need WORK_DIR]
set copy [file join [need WORK_DIR] port_hold_path.sdc]
set out [open $copy w]
puts $out [join $kept "\n"]
close $out
set ::clock_tree_built 1
source $copy
set_propagated_clock [all_clocks]
puts "port_hold_path: $corner, $dropped set_driving_cell lines left out"

# Report the path and the named cells' arcs
set port [get_ports [need PORT]]
unset_input_delay $port
set_input_delay 0 -clock [get_clocks [need CLOCK]] $port
report_checks -from $port -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
if {[info exists ::env(CELLS)]} {
  foreach cell $::env(CELLS) {
    report_edges -from [get_pins $cell/[need FROM_PIN]] -to [get_pins $cell/[need TO_PIN]]
  }
}
puts "port_hold_path: done"
