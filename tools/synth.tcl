# virtio_rx synthesis

set top virtio_rx
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $out_dir with $::env(SYNTH_THREADS) threads"

# Read the slow corner
# LVT comes first and sets the units. Flops come from LVT alone; RVT and SLVT add combinational cells only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Read cell and macro outlines
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef $lef_dir/fakeregfile_64x64.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar cells
# Scan flops are swapped in after the floorplan, and every flop left here needs an SDFH twin, which DFFHQx4,
# DFFLQx4 and the set/reset flop lack. Clock gates come only from the clock_gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the text
# The sign-off RTL check pairs registers by name and stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_files [split [string trim $::env(RTL_FILES)]]
puts "synth: [llength $rtl_files] RTL files"
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting [string trim $::env(SYNTH_PARAMETERS)] {
        puts "synth: top parameter $setting"
        lappend parameters -parameter $setting
    }
}
read_rtl -top $top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for what layout loses
# Paths that synthesis builds with time to spare by its estimate come out slower after placement and routing.
# A late derate 5% above the layout's makes it build every path with that much more margin.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay
set_clock_uncertainty -setup 100 [all_clocks]

# Count port delays from the registers' clock edge
# The specification's port budgets count from the mean clock arrival at the registers. With no latency the
# tool times ports that way; else it counts them from the clock pin, which gives inputs the depth of its
# estimated tree as spare time and takes the same from outputs.
set_clock_latency 0 [all_clocks]

# Keep the wrapper clock gates
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gate cells held"
set_dont_touch $gates

# Build
synthesize -stages $out_dir/stages

# Write the netlist and records
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Report
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt

# Count cells by kind
set cells [get_cells *]
set flops [get_cells * -filter "ref_name =~ DFF*"]
set buffers [get_cells * -filter "is_buffer"]
set inverters [get_cells * -filter "is_inverter"]
set macros [get_cells * -filter "is_macro"]
set clock_gates [get_cells * -filter "ref_name =~ ICG*"]
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
set macro_area 0.0
foreach cell $macros {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "flops [llength $flops]"
puts $summary "buffers [llength $buffers]"
puts $summary "inverters [llength $inverters]"
puts $summary "clock_gates [llength $clock_gates]"
puts $summary "macros [llength $macros]"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "standard_cell_area_um2 [format %.1f [expr {$area - $macro_area}]]"
puts $summary "worst_slack_ps [format %.1f [worst_slack]]"
close $summary
puts "synth: [llength $cells] cells, [llength $flops] flops, [llength $buffers] buffers, [llength $inverters] inverters"
puts "synth: area [format %.1f $area] um2, of which standard cells [format %.1f [expr {$area - $macro_area}]] um2"
