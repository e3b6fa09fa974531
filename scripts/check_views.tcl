# Hand-off views port timing

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "$name does not name a readable file: $path"
  }
  return $path
}

# Worst path of one kind from or to a port
proc worst_path {direction port delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "no $delay path [expr {$direction eq "input" ? "from" : "to"}] [get_full_name $port]"
  }
  return [lindex $paths 0]
}

proc path_end_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# Count the drivers that the parasitics leave out, and those of them whose net has a load
# An unused macro output or carry output drives no wire, so the extraction writes no net for it.
proc count_unannotated {corner} {
  set text ""
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set lines [split $text "\n"]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  set loaded 0
  set listed 0
  set section ""
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
      set section [expr {$part eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr loaded
    }
  }
  if {$listed != $unannotated + $partial} {
    error "report_parasitic_annotation listed $listed drivers, not [expr {$unannotated + $partial}]"
  }
  puts $::out "spef $unannotated $partial $loaded"
  return "parasitics: $unannotated drivers unannotated, $partial partially, $loaded of them with loads"
}

proc read_flat {corner} {
  set platform [need PLATFORM_DIR]
  set lib_dir [file join $platform lib NLDM]
  set code [dict get {slow SS fast FF} $corner]

  # Read the kit's cells and macros at one corner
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

  # Link the final netlist
  set netlist [need_file NETLIST]
  puts "check_views: $corner, linking $netlist"
  read_verilog $netlist
  link_design [need DESIGN]
  puts "check_views: $corner, netlist [llength [get_cells *]] instances, [llength [get_ports *]] ports"
  puts $::out "netlist [llength [get_cells *]] [llength [get_ports *]]"

  # Read the corner's parasitics
  set spef [need_file SPEF_FILE]
  puts "check_views: $corner, reading $spef"
  read_spef $spef
  puts "check_views: $corner, [count_unannotated $corner]"

  # Read the constraints with the tree built
  set ::clock_tree_built 1
  set sdc [need_file SDC_FILE]
  puts "check_views: $corner, reading $sdc"
  source $sdc
  set_propagated_clock [all_clocks]
  puts $::out "sdc [llength [all_clocks]]"
}

proc read_model {corner} {
  set lef [need_file LEF_FILE]
  set liberty [need_file LIBERTY_FILE]
  puts "check_views: $corner, reading $lef and $liberty"
  read_lef $lef
  read_liberty $liberty
  read_verilog [need_file WRAPPER_FILE]
  link_design [need WRAPPER_TOP]
  source [need_file WRAPPER_SDC]
}

# Read the design
set step [need STEP]
set corner [need CORNER]
set_thread_count [env_or NUM_THREADS 2]
set ::out [open [need RESULT_FILE] w]
if {[catch {
  read_lef [file join [need PLATFORM_DIR] lef asap7_tech_1x_201209.lef]
  switch $step {
    flat {
      read_flat $corner
    }
    model {
      read_model $corner
    }
    default {
      error "STEP is '$step', not flat or model"
    }
  }

  # Write the clocks
  foreach clock [all_clocks] {
    puts $::out "clock [get_name $clock] [get_property $clock period]"
  }

  # Time each port from or to an ideal clock edge at the block's pin
  # The flat design's budgets count from a reference register's clock, which a block view cannot hold, so each
  # input is given a plain input delay of zero here, as the view was characterised.
  foreach name [need PORTS] {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "port $name not found"
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set clock [get_name [get_property [worst_path input $port max] startpoint_clock]]
      if {$step eq "flat"} {
        unset_input_delay $port
        set_input_delay 0 -clock [get_clocks $clock] $port
      }
      set figures {}
      foreach delay {max min} {
        set path [worst_path input $port $delay]
        set end [get_property $path endpoint]
        if {$step eq "flat" && [$end is_top_level_port]} {
          error "the $delay path from $name ends at the port [get_full_name $end]"
        }
        lappend figures [get_property $path slack] [get_name [get_property $path endpoint_clock]] [get_full_name $end]
      }
      puts $::out "input $name $clock $figures"
      puts "check_views: $corner, $name: setup slack [lindex $figures 0] at [lindex $figures 2], hold slack [lindex $figures 3]"
    } elseif {$direction eq "output"} {
      set figures {}
      foreach delay {max min} {
        set path [worst_path output $port $delay]
        set clock [get_name [get_property $path startpoint_clock]]
        lappend figures [path_end_arrival $path] [get_full_name [get_property $path startpoint]]
      }
      puts $::out "output $name $clock $figures"
      puts "check_views: $corner, $name: arrival [lindex $figures 0] late, [lindex $figures 2] early from [lindex $figures 1]"
    } else {
      error "port $name is $direction"
    }
  }
} message]} {
  close $::out
  puts "check_views: ERROR, $step $corner: $message"
  exit 1
}
puts $::out "end"
close $::out
puts "check_views: $step $corner done"
exit 0
