# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 32

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Trace a pin back through buffers, inverters and clock gates to the port that drives it
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group scan flops by clock domain
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {$clock ni {clk ctrl_clk}} {
    error "scan_stitch: [$inst getName] is clocked from '$clock'"
  }
  dict lappend domains $clock $inst
  if {[string match *rst_n [source_port [$inst findITerm D]]]} {
    lappend first_stages $inst
  }
}
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
  puts "scan_stitch: [llength $flops] flops on $clock"
}
puts "scan_stitch: [llength $first_stages] reset synchroniser first stages"

# Share the chains between the domains by flop count
set shares [dict create]
set given 0
dict for {clock flops} $domains {
  set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_count} {
  set largest ""
  dict for {clock flops} $domains {
    if {$largest eq "" || [llength $flops] / double([dict get $shares $clock]) > \
          [llength [dict get $domains $largest]] / double([dict get $shares $largest])} {
      set largest $clock
    }
  }
  dict incr shares $largest
  incr given
}

# Cut each domain into strips by x; go north along the west half of a strip and back south along the east half
# Within each band of the strip, flops behind the same clock gate follow each other. A shift path between a gated
# and a free branch of the tree sees their skew and would need hold buffers.
set band [expr {int($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]
set chains {}
dict for {clock flops} $domains {
  set share [dict get $shares $clock]
  set placed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set branch [[[$inst findITerm CLK] getNet] getName]
    lappend placed [list $inst $x $y [format "%06d %s %09d" [expr {$y / $band}] $branch $y]]
  }
  set placed [lsort -integer -index 1 $placed]
  set size [expr {int(ceil([llength $placed] / double($share)))}]
  for {set strip 0} {$strip < $share} {incr strip} {
    set members [lrange $placed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set west [lsort -index 3 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -decreasing -index 3 [lrange $members $half end]]
    set order {}
    foreach entry [concat $west $east] {
      lappend order [lindex $entry 0]
    }
    # Keep a reset synchroniser's first stage off the chain end
    if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
      for {set last [expr {[llength $order] - 2}]} {$last >= 0} {incr last -1} {
        if {[lsearch -exact $first_stages [lindex $order $last]] < 0} {
          set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
          break
        }
      }
    }
    set mean_x [expr {[lindex $members 0 1] + [lindex $members end 1]}]
    lappend chains [list $mean_x $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a chain end, replacing its tie
proc drive_scan_out {index source inst} {
  set name "scan_out\[$index\]"
  set block [ord::get_db_block]
  set net [port_net $name]
  set load ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      break
    }
    set driver_inst [$driver getInst]
    if {[string match TIE* [[$driver_inst getMaster] getName]]} {
      $driver disconnect
      set used 0
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver_inst
      }
      break
    }
    set input [single_input $driver_inst]
    if {$input eq ""} {
      error "scan_stitch: $name is driven by [$driver_inst getName], not by a tie"
    }
    set load $input
    set net [$input getNet]
  }
  if {$load ne ""} {
    $load disconnect
    $load connect $source
    return
  }
  set flavor [lindex [split [[$inst getMaster] getName] _] end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster "BUFx2_ASAP7_75t_$flavor"] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect [port_net $name]
  set location [$inst getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

# Stitch scan_in[i] through chain i to scan_out[i]
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: chain, position, clock, instance"
puts $chain_file "# Each scan flop passes on its inverted state (SI to QN)."
set index 0
foreach chain $chains {
  lassign $chain mean_x clock order
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${index}_$position"]
    puts $chain_file "$index $position $clock [$inst getName]"
    incr position
  }
  drive_scan_out $index $previous [lindex $order end]
  puts "scan_stitch: chain $index on $clock, $position flops"
  incr index
}
close $chain_file
global_connect
puts "scan_stitch: $index chains written to $::env(SCAN_CHAINS_FILE)"
