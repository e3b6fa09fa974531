# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en drives no net"
}

# Swap each plain flop for the scan flop of the same drive and threshold
# The reset synchronisers stay plain flops outside the chains. Rebuilt instances would lose the constraints'
# exceptions on their D pins, and a chain must not start or end on a synchroniser.
set synchroniser_pattern {u_rst_sync_*}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
    continue
  }
  if {[string match $synchroniser_pattern [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan flop for $master"
  }
  # Rebuild the instance under its own name, since the scan flop has more pins than the plain one,
  # and keep it in the placement group that the floorplan gave the plain one
  set name [$inst getName]
  set group [$inst getGroup]
  set pins [dict create]
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Refuse flops that have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match $synchroniser_pattern [$inst getName]]} {
    error "scan_swap: [$inst getName] ($master) has no scan twin"
  }
}

# Put the test enable of every clock gate on scan_en or a buffer of it
proc from_scan_enable {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {![from_scan_enable [$test_enable getNet]]} {
    puts "scan_swap: [$inst getName] test enable moved to scan_en"
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}
if {$kept != 4} {
  error "scan_swap: found $kept reset synchroniser flops, expected 4"
}
puts "scan_swap: $swapped flops swapped to scan flops, $kept synchroniser flops kept, $gates clock gates on scan_en"
