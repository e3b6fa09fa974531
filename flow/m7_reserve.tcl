# M7 track reservation

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer M7]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Find the supply stacks from M6 to M9, which land on M7 where an M6 strap crosses an M9 strap of its net
set margin_x [expr {int(0.1 * $dbu)}]
set margin_y [expr {int(0.2 * $dbu)}]
set stacks {}
foreach net {VDD VSS} {
  set straps_m6 {}
  set straps_m9 {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M6 {
          lappend straps_m6 [list [$box yMin] [$box yMax]]
        }
        M9 {
          lappend straps_m9 [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach column $straps_m9 {
    foreach row $straps_m6 {
      lappend stacks [list [expr {[lindex $column 0] - $margin_x}] [expr {[lindex $row 0] - $margin_y}] \
        [expr {[lindex $column 1] + $margin_x}] [expr {[lindex $row 1] + $margin_y}]]
    }
  }
}
puts "m7_reserve: [llength $stacks] supply stacks cross M7"

# Block every third M7 track for the tile's buses, one wire wide over the die, broken only at supply stacks
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set reserved 0
set pieces 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  set gaps {}
  foreach stack $stacks {
    lassign $stack x1 y1 x2 y2
    if {$x + $half_width > $x1 && $x - $half_width < $x2} {
      lappend gaps [list $y1 $y2]
    }
  }
  set y [$die yMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_low gap_high
    if {$gap_low > $y} {
      odb::dbObstruction_create $block $layer [expr {$x - $half_width}] $y [expr {$x + $half_width}] $gap_low
      incr pieces
    }
    set y [expr {max($y, $gap_high)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] $y [expr {$x + $half_width}] [$die yMax]
    incr pieces
  }
  incr reserved
}
puts "m7_reserve: $reserved of [llength $tracks] M7 tracks reserved in $pieces pieces"
