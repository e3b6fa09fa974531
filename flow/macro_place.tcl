# Macro placement

set ::block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set core_x [expr {[$core xMin] / double($::dbu)}]
set ::core_y [expr {[$core yMin] / double($::dbu)}]
set core_w [expr {[$core dx] / double($::dbu)}]
set core_h [expr {[$core dy] / double($::dbu)}]

# Scale the zones of the 344 x 215 um plan to this core
set scale_x [expr {$core_w / 344.0}]
set scale_y [expr {$core_h / 215.0}]
puts "macro_place: core $core_w x $core_h um, zone scale $scale_x x $scale_y"

set ::grid [$tech getManufacturingGrid]
set ::row_height [expr {[[[lindex [$::block getRows] 0] getSite] getHeight] / double($::dbu)}]
set m4_grid [$::block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set ::m4_origin [lindex $m4_tracks 0]
set ::m4_pitch [expr {[lindex $m4_tracks 1] - $::m4_origin}]

proc find_macros {master_name name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place one macro at x y, raised to the first row where its M4 pins lie on track
proc place_one {name x y orient} {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  set x_dbu [expr {int(round($x * $::dbu / $::grid)) * $::grid}]
  set rows [expr {int(round(($y - $::core_y) / $::row_height))}]
  set pin {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  foreach step {0 1 2 3 4 5 6 7 8} {
    set y_dbu [expr {int(round(($::core_y + ($rows + $step) * $::row_height) * $::dbu))}]
    $inst setLocation $x_dbu $y_dbu
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - $::m4_origin) % $::m4_pitch == 0} {
      break
    }
  }
  $inst setPlacementStatus FIRM
  set halo [expr {int(2.0 * $::dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "macro_place: %-56s %-4s %8.3f %8.3f" $name $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
  return $inst
}

# Add a soft placement blockage in core coordinates
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $::block [expr {int($x1 * $::dbu)}] [expr {int($y1 * $::dbu)}] \
    [expr {int($x2 * $::dbu)}] [expr {int($y2 * $::dbu)}]]
  $blockage setSoft
  puts [format "macro_place: soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

# Place facing pairs west to east, pin edges toward a channel, with a soft blockage over its open end
proc place_pairs {names x_start x_end y channel mouth mouth_depth} {
  set width [expr {[[[$::block findInst [lindex $names 0]] getMaster] getWidth] / double($::dbu)}]
  set pairs [expr {[llength $names] / 2}]
  set pair_width [expr {2 * $width + $channel}]
  set gap [expr {$pairs > 1 ? ($x_end - $x_start - $pairs * $pair_width) / ($pairs - 1) : 0}]
  if {$gap < 0} {
    set gap 0
  }
  set x $x_start
  foreach {west east} $names {
    place_one $west $x $y MY
    set box [[place_one $east [expr {$x + $width + $channel}] $y R0] getBBox]
    set mouth_x [expr {$x + $width}]
    if {$mouth eq "north"} {
      set mouth_y [expr {[$box yMax] / double($::dbu) - $mouth_depth}]
    } else {
      set mouth_y [expr {[$box yMin] / double($::dbu) - $::mouth_reach}]
    }
    soft_blockage $mouth_x $mouth_y [expr {$mouth_x + $channel}] [expr {$mouth_y + $mouth_depth + $::mouth_reach}]
    set x [expr {$x + $pair_width + $gap}]
  }
}

set staging [find_macros fakeram_256x128 "*u_staging_buffer*"]
set buffer_store [find_macros fakeram_256x128 "*u_buffer_store*"]
set queue_state [find_macros fakeram_256x128 "*u_queue_state*"]
set iotlb [find_macros fakeram_256x128 "*u_iotlb*"]
set region_table [find_macros fakeram7_64x256 "*u_region_table*"]
set request_queue [find_macros fakeregfile_64x64 "*u_miss_handler*"]
foreach {group count} {staging 8 buffer_store 4 queue_state 1 iotlb 4 region_table 4 request_queue 1} {
  if {[llength [set $group]] != $count} {
    error "macro_place: found [llength [set $group]] $group macros, expected $count"
  }
}

set sram_height 84.0
set channel 12.0
# The east-west buses of the staging and north rows pass the channel mouths, where the overflow gathered. The
# blockages keep logic 12 um into each channel and 6 um out of it clear, leaving those tracks to the buses.
set mouth_depth 12.0
set ::mouth_reach 6.0

# Pair each staging slice's two halves across one channel
# A slice's half select then takes both its inputs from one channel, and the slice's write data ends at one
# pair. With the halves four macros apart (r22, r23), the read data registers of the west half were placed east
# of the row, and their read wires ran along the row's south edge and over it on M6, where the global route
# overflowed.
set staging_pairs [lrepeat 8 ""]
foreach name $staging {
  if {![regexp {g_half\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]} $name -> half slice]} {
    error "macro_place: no half and slice in $name"
  }
  lset staging_pairs [expr {2 * $slice + $half}] $name
}
if {[lsearch $staging_pairs ""] >= 0} {
  error "macro_place: staging slices not found by half and slice"
}

# Place the staging pairs along the south row
set south_y [expr {$::core_y + 4.0 * $scale_y}]
place_pairs $staging_pairs [expr {$core_x + 24.0 * $scale_x}] [expr {$core_x + 212.0 * $scale_x}] \
  $south_y $channel north $mouth_depth

# Keep logic out of the strip under the staging row
# The strip is a few rows tall. Cells there drew the read path into its few east-west tracks, where the global
# route overflowed. Its taps stay, so the blockage is soft.
set staging_low 1e9
set staging_west 1e9
set staging_east 0
foreach name $staging_pairs {
  set box [[$::block findInst $name] getBBox]
  set staging_low [expr {min($staging_low, [$box yMin] / double($::dbu))}]
  set staging_west [expr {min($staging_west, [$box xMin] / double($::dbu))}]
  set staging_east [expr {max($staging_east, [$box xMax] / double($::dbu))}]
}
soft_blockage $staging_west $::core_y $staging_east $staging_low

# Place buffer store, IOTLB and queue state along the north row
set north_y [expr {$::core_y + 211.0 * $scale_y - $sram_height}]
set north_names [concat $buffer_store $iotlb]
set north_x_end [expr {$core_x + 228.0 * $scale_x - 16.72}]
place_pairs $north_names [expr {$core_x + 24.0 * $scale_x}] [expr {$north_x_end - 2.0}] \
  $north_y $channel south $mouth_depth
place_one [lindex $queue_state 0] $north_x_end $north_y R0

# Place the region table 2 x 2 around its channel, the west column turned R180
set region_channel 25.0
set region_width 33.25
set region_height 46.8
set region_x [expr {$core_x + 230.0 * $scale_x}]
set region_top [expr {$::core_y + 211.0 * $scale_y}]
# Rows are raised by up to eight rows to put pins on track, so the stack keeps that much apart
set row_step [expr {8 * $::row_height}]
set region_bottom [expr {$region_top - 2 * $region_height - 2 * $row_step}]
set region_low ""
foreach {west east} $region_table row {0 1} {
  set y [expr {$region_bottom + $row * ($region_height + $row_step)}]
  place_one $west $region_x $y R180
  place_one $east [expr {$region_x + $region_width + $region_channel}] $y R0
  if {$row == 0} {
    set region_low [expr {min([[[$::block findInst $west] getBBox] yMin], [[[$::block findInst $east] getBBox] yMin]) \
      / double($::dbu)}]
  }
}
soft_blockage [expr {$region_x + $region_width}] [expr {$region_low - $::mouth_reach}] \
  [expr {$region_x + $region_width + $region_channel}] [expr {$region_low + $mouth_depth}]

# Place the request queue south-east, pins toward the control logic
# Its centre stands midway between a VDD and a VSS bump column of the bump plan (x 354.36 and 330.16 um):
# flush with the corner, it read the worst static drop on both rails (r16: 5.39% on VSS).
place_one [lindex $request_queue 0] [expr {$core_x + 310.8 * $scale_x}] $south_y R0

