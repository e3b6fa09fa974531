# Pin placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_w [expr {[$die dx] / double($dbu)}]
set ::die_h [expr {[$die dy] / double($dbu)}]

proc track_list {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Order a group bus by bus in the order of its patterns, bits ascending
proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [ports_matching [list $pattern]]] {
      if {[lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Place one port on the track nearest a point along an edge, or on the next track with its neighbours free
# Tracks within ::pin_track_spacing tracks of a placed pin on the same edge and layer are taken.
set ::pin_track_spacing 2
set ::taken [dict create]
proc place_on_edge {port edge along layer} {
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set tracks [track_list $layer $axis]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {int(round(($along * $dbu - $origin) / double($pitch)))}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set free 1
    for {set near -$::pin_track_spacing} {$near <= $::pin_track_spacing} {incr near} {
      if {[dict exists $::taken "$edge $layer [expr {$index + $step + $near}]"]} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {!$free} {
    error "pins: no free $layer track near $along um on the $edge edge for $port"
  }
  incr index $step
  dict set ::taken "$edge $layer $index" $port
  set value [expr {($origin + $index * $pitch) / double($dbu)}]
  switch $edge {
    west {
      set location [list 0 $value]
    }
    east {
      set location [list $::die_w $value]
    }
    south {
      set location [list $value 0]
    }
    north {
      set location [list $value $::die_h]
    }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  dict set ::placed $port $edge
}

# Spread ports evenly between two points of an edge, alternating over the given layers
proc place_group {ports edge from to layers} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_on_edge $port $edge [expr {$from + ($index + 0.5) * $step}] $layer
    incr index
  }
  puts [format "pins: %3d on %-5s %7.2f to %7.2f um on %s" $count $edge $from $to $layers]
}

set ::placed [dict create]

# Place the host write port on the east edge
# The write data pins stand in a band of their own, at a fifth of the edge's spread pitch, with the
# valid, ready and last pins at its centre. dma_wready opens the gates of every write data register, and
# those registers drive their pins straight, so the band sets both the ready fanout's reach and the
# output wires (runs r07 and r08: about 100 ps of buffers along a 160 um band).
proc bit_range {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
set address [ordered_ports {dma_awvalid dma_awready dma_awid* dma_awaddr* dma_awlen* dma_awsize* dma_awburst* \
  dma_awcache* dma_awprot*}]
set data [concat [bit_range dma_wdata 0 127] [bit_range dma_wstrb 0 15] {dma_wvalid dma_wready dma_wlast} \
  [bit_range dma_wstrb 16 31] [bit_range dma_wdata 128 255]]
set response [ordered_ports {dma_bvalid dma_bready dma_bid* dma_bresp*}]
set data_from [expr {0.30 * $::die_h}]
set data_to [expr {$data_from + 0.28 * [llength $data]}]
place_group $address east [expr {0.04 * $::die_h}] [expr {0.27 * $::die_h}] {M4 M6}
place_group $data east $data_from $data_to {M4 M6}
place_group $response east [expr {$data_to + 2.0}] [expr {$data_to + 2.0 + 0.56 * [llength $response]}] {M4 M6}

# Keep the write data registers against the band
# The registers drive their pins through one multiplexer, and placement drew them toward the line store, so a
# buffer chain of about 100 ps followed their clock-to-output (run r12: dma_wdata -7 ps). A region along the band
# holds both output slots, their valid bits, the read pointer and its copies and the register of the leaving
# beat, which dma_wready reaches, and other cells may share it.
set core [$block getCoreArea]
set depth [expr {int($::env(PORT_REGISTER_DEPTH_UM) * $dbu)}]
set region [odb::dbRegion_create $block write_data_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $depth}] [expr {int($data_from * $dbu)}] [$core xMax] \
  [expr {int($data_to * $dbu)}]
set group [odb::dbGroup_create $region write_data_registers]
set members 0
foreach inst [$block getInsts] {
  foreach pattern {u_dma_engine.g_slot* u_dma_engine.rd_copy* u_dma_engine.slot_rd* u_dma_engine.slot_valid*
      u_dma_engine.left_valid*} {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts [format "pins: %d write data registers within %.1f um of the east edge" $members \
  $::env(PORT_REGISTER_DEPTH_UM)]

# Place the packet stream on the west edge
# As on the east edge, the data pins stand in a band at a fifth of the spread pitch with the controls at its
# centre, since tvalid enables the line ring's clock gates (run r09: rx_axis_tvalid into the ring gates).
set stream [concat [bit_range rx_axis_tdata 0 127] [bit_range rx_axis_tkeep 0 15] \
  [ordered_ports {rx_axis_tvalid rx_axis_tready rx_axis_tlast rx_axis_tdest* rx_axis_tuser*}] \
  [bit_range rx_axis_tkeep 16 31] [bit_range rx_axis_tdata 128 255]]
set stream_from [expr {0.06 * $::die_h}]
place_group $stream west $stream_from [expr {$stream_from + 0.28 * [llength $stream]}] {M4 M6}

# Place buffer records over the buffer store and used records east of them
place_group [ordered_ports {buf_valid buf_ready buf_data*}] north [expr {0.06 * $::die_w}] [expr {0.36 * $::die_w}] {M5}
place_group [ordered_ports {used_valid used_ready used_data*}] north [expr {0.40 * $::die_w}] [expr {0.62 * $::die_w}] {M5}

# Place each scan chain's pins on the south edge under its own strip
# The stitcher cuts the flops into as many strips by x as there are chains, west to east, and each chain starts
# and ends at its strip's south end: scan_in at a quarter of the strip and scan_out at three quarters. Run r22 had
# all 64 pins under the west half of the staging row, so chains of the east ran up to 270 um along the 4 um strip
# below the macros and over them on M6, where most of its 121 tracks over capacity at global routing lay.
set chains [llength [ports_matching {scan_in*}]]
set strip [expr {($::die_w - 8.0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  place_on_edge "scan_in\[$chain\]" south [expr {4.0 + ($chain + 0.25) * $strip}] M5
  place_on_edge "scan_out\[$chain\]" south [expr {4.0 + ($chain + 0.75) * $strip}] M5
}
puts [format "pins: %3d scan pins on south, one pair every %.2f um" [expr {2 * $chains}] $strip]

# Place clocks, resets, test controls, control and interrupt on the south edge, clear of the scan pins
place_group [ordered_ports {scan_en test_mode rst_n clk ctrl_clk ctrl_rst_n}] south \
  [expr {0.52 * $::die_w}] [expr {0.60 * $::die_w}] {M5}
place_group [ordered_ports {csr_awvalid csr_awready csr_awaddr* csr_wvalid csr_wready csr_wdata* csr_wstrb* \
  csr_bvalid csr_bready csr_bresp* csr_arvalid csr_arready csr_araddr* csr_rvalid csr_rready csr_rdata* \
  csr_rresp* irq}] south [expr {0.62 * $::die_w}] [expr {0.97 * $::die_w}] {M5}

# Refuse a port without a place
foreach bterm [$block getBTerms] {
  if {![dict exists $::placed [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
    error "pins: port [$bterm getName] has no edge"
  }
}
puts "pins: [dict size $::placed] ports placed"
