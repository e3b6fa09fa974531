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

proc nearest_track {tracks value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {int(round(($value * $dbu - $origin) / double($pitch)))}]
  return [expr {($origin + $index * $pitch) / double($dbu)}]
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
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list 0 [nearest_track [track_list $layer y] $along]]
      }
      east {
        set location [list $::die_w [nearest_track [track_list $layer y] $along]]
      }
      south {
        set location [list [nearest_track [track_list $layer x] $along] 0]
      }
      north {
        set location [list [nearest_track [track_list $layer x] $along] $::die_h]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    dict set ::placed $port $edge
    incr index
  }
  puts [format "pins: %3d on %-5s %7.2f to %7.2f um on %s" $count $edge $from $to $layers]
}

set ::placed [dict create]

# Place the packet stream on the west edge
set stream [ordered_ports {rx_axis_tvalid rx_axis_tready rx_axis_tdest* rx_axis_tuser* rx_axis_tdata* \
  rx_axis_tkeep* rx_axis_tlast}]
place_group $stream west [expr {0.04 * $::die_h}] [expr {0.96 * $::die_h}] {M4 M6}

# Place the host write port on the east edge
set host [ordered_ports {dma_awvalid dma_awready dma_awid* dma_awaddr* dma_awlen* dma_awsize* dma_awburst* \
  dma_awcache* dma_awprot* dma_wvalid dma_wready dma_wdata* dma_wstrb* dma_wlast dma_bvalid dma_bready dma_bid* \
  dma_bresp*}]
place_group $host east [expr {0.04 * $::die_h}] [expr {0.96 * $::die_h}] {M4 M6}

# Place buffer records over the buffer store and used records east of them
place_group [ordered_ports {buf_valid buf_ready buf_data*}] north [expr {0.06 * $::die_w}] [expr {0.36 * $::die_w}] {M5}
place_group [ordered_ports {used_valid used_ready used_data*}] north [expr {0.40 * $::die_w}] [expr {0.62 * $::die_w}] {M5}

# Place scan, clocks, resets, control and interrupt on the south edge
place_group [ordered_ports {scan_in*}] south [expr {0.04 * $::die_w}] [expr {0.26 * $::die_w}] {M5}
place_group [ordered_ports {scan_out*}] south [expr {0.28 * $::die_w}] [expr {0.50 * $::die_w}] {M5}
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
