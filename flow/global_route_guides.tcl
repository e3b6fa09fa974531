# Global route for detailed routing, in OpenROAD
# The routed design's global route stage repairs timing on its own global routes and ends with an
# incremental route that leaves some gcell edges over the adjusted capacity (tools/README.rst tells why).
# This script routes the repaired placement once more from the DEF of that stage, on the same layers and
# with the same capacity adjustment, timed on the slow corner, and writes the guides that detailed
# routing follows.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "global_route_guides: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

set platform [need PLATFORM_DIR]
set def_file [need DEF_FILE]
set sdc_file [need SDC_FILE]
set guide_file [need GUIDE_FILE]
set report_file [need CONGESTION_REPORT]
set signal_layers [need SIGNAL_LAYERS]
set clock_layers [need CLOCK_LAYERS]
set adjustment [need LAYER_ADJUSTMENT]
set_thread_count [need NUM_THREADS]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set lib_dir [file join $platform lib NLDM]
foreach flavour {LVT RVT SLVT} {
  foreach pattern [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                     SEQ_${flavour}_SS_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$pattern]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_lef [file join $platform lef $macro.lef]
  read_liberty [file join $lib_dir $macro.lib]
}

puts "global_route_guides: reading $def_file"
read_def $def_file
read_sdc $sdc_file
source [file join [file dirname [file normalize [info script]]] layer_rc.tcl]
estimate_parasitics -placement

set_global_routing_layer_adjustment $signal_layers $adjustment
set_routing_layers -clock $clock_layers
set_routing_layers -signal $signal_layers
global_route -congestion_iterations 30 -verbose -congestion_report_file $report_file
write_guides $guide_file
puts "global_route_guides: wrote $guide_file"
