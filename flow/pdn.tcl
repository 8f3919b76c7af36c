source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/floorplan.odb
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_left [microns [$keepout xMin]]
set keepout_bottom [microns [$keepout yMin]]
set keepout_right [microns [$keepout xMax]]
set keepout_top [microns [$keepout yMax]]

# decap ring around the keep-out
set decap [[ord::get_db] findMaster $decap_cell]
set decap_width [$decap getWidth]
set reach [expr {$keepout_row_halo + $decap_ring_width}]
set ring [lmap value [list [expr {$keepout_left - $reach}] [expr {$keepout_bottom - $reach}] \
  [expr {$keepout_right + $reach}] [expr {$keepout_top + $reach}]] {ord::microns_to_dbu $value}]
lassign $ring ring_left ring_bottom ring_right ring_top

set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $ring_left && [$box xMin] < $ring_right
      && [$box yMax] > $ring_bottom && [$box yMin] < $ring_top} {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ring_top || [$box yMax] <= $ring_bottom
      || [$box xMin] >= $ring_right || [$box xMax] <= $ring_left} {
    continue
  }
  set step [$row getSpacing]
  set start [expr {max([$box xMin], [$box xMin] + (($ring_left - [$box xMin] + $step - 1) / $step) * $step)}]
  set end [expr {min([$box xMax], $ring_right)}]
  for {set x $start} {$x + $decap_width <= $end} {incr x $step} {
    set free 1
    foreach other $occupied {
      lassign $other left bottom right top
      if {$x < $right && $x + $decap_width > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set inst [odb::dbInst_create $block $decap keepout_decap_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend occupied [list $x [$box yMin] [expr {$x + $decap_width}] [$box yMax]]
    incr count
    incr x [expr {$decap_width - $step}]
  }
}
puts "pdn: $count decap cells around the keep-out"

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump arrays, VSS offset by half a pitch, none at the keep-out
set half [expr {$bump_pitch / 2}]
set columns {}
for {set x [expr {fmod($width, $half) / 2 + $half / 2}]} {$x < $width} {set x [expr {$x + $half}]} {
  lappend columns $x
}
set rows {}
for {set y [expr {fmod($height, $half) / 2 + $half / 2}]} {$y < $height} {set y [expr {$y + $half}]} {
  lappend rows $y
}

set bumps {VDD {} VSS {}}
for {set i 0} {$i < [llength $columns]} {incr i} {
  for {set j 0} {$j < [llength $rows]} {incr j} {
    if {($i + $j) % 2} {
      continue
    }
    set x [lindex $columns $i]
    set y [lindex $rows $j]
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    if {$x + $bump_size / 2 > $keepout_left && $x - $bump_size / 2 < $keepout_right
        && $y + $bump_size / 2 > $keepout_bottom && $y - $bump_size / 2 < $keepout_top} {
      continue
    }
    dict lappend bumps $net [list $x $y]
  }
}

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $lower_straps {
  lassign $strap offset strap spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $strap -spacing $spacing -pitch $pitch -offset $offset
}

# upper straps
# M9 runs under the bump columns. Beside each side of the keep-out the
# nearest M9 strap of each rail is widened, as far as it stays clear of the
# keep-out, to carry the current of the cut straps round it, and a rail with
# no strap on that side gets one halfway to the next strap, as wide as the
# room allows. M7 and M8 form meshes of straps, alternating rails, every
# m7_mesh_step and m8_mesh_step um from the first bump column and row, which
# pdngen cuts at the keep-out; every strap of M8 is at its layer's widest.
proc beside {straps net side edge limit wide clearance} {
  set nearest ""
  set next $limit
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] position other width
    set distance [expr {($position - $edge) * $side}]
    if {$distance - $width / 2 < $clearance} {
      continue
    }
    if {$other eq $net && ($nearest eq "" || $distance < ($nearest_position - $edge) * $side)} {
      set nearest $i
      set nearest_position $position
      set nearest_width $width
    }
    if {($position - $width / 2 * $side - $next) * $side < 0} {
      set next [expr {$position - $width / 2 * $side}]
    }
  }
  if {$nearest ne ""} {
    # half the room: to the keep-out, and to every other strap
    set room [expr {($nearest_position - $edge) * $side - $clearance}]
    for {set i 0} {$i < [llength $straps]} {incr i} {
      lassign [lindex $straps $i] position other width
      if {$i != $nearest} {
        set room [expr {min($room, abs($position - $nearest_position) - $width / 2 - $clearance)}]
      }
    }
    set width [expr {max($nearest_width, min($wide, 2 * $room))}]
    return [lreplace $straps $nearest $nearest [list $nearest_position $net $width]]
  }
  set room [expr {abs($next - $edge) - 2 * $clearance}]
  if {$room < 2.0} {
    error "pdn: no room for a $net strap beside the keep-out at $edge"
  }
  set width [expr {min($wide, $room)}]
  return [concat $straps [list [list [expr {($edge + $next) / 2}] $net $width]]]
}

# pdngen measures an offset from the core's corner to the strap's centre
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set straps {}
for {set i 0} {$i < [llength $columns]} {incr i} {
  lappend straps [list [lindex $columns $i] [expr {$i % 2 ? "VSS" : "VDD"}] $strap_width]
}
set wide [dict get $keepout_strap_width M9]
foreach net {VDD VSS} {
  set straps [beside $straps $net -1 $keepout_left $core_left $wide $keepout_strap_clearance]
  set straps [beside $straps $net 1 $keepout_right $core_right $wide $keepout_strap_clearance]
}
# The kit's deck allows M9 (and M8) at most 2.0 um wide (M9.W.5), with
# 1.0 um between wide shapes (M9.S.8): run signoff-n's 15 um M9 straps
# failed M9.W.5 at all 14 of them (runs record route-r7). So each strap
# is laid as a bundle of straps of the widest width, that far apart,
# centred where the strap would stand.
set m9_pieces {}
foreach strap $straps {
  lassign $strap position net width
  set count [expr {max(1, int(floor(($width + $upper_strap_gap) / ($upper_strap_max_width + $upper_strap_gap))))}]
  set piece [expr {min($width, $upper_strap_max_width)}]
  set span [expr {$count * $piece + ($count - 1) * $upper_strap_gap}]
  for {set k 0} {$k < $count} {incr k} {
    set centre [expr {$position - $span / 2 + $piece / 2 + $k * ($piece + $upper_strap_gap)}]
    lappend m9_pieces $net $centre
    add_pdn_stripe -grid core -layer M9 -nets $net -width $piece -pitch $bump_pitch \
      -offset [expr {$centre - $core_left}] -number_of_straps 1
  }
  puts [format "pdn: M9 %s strap at %.3f, %.1f um wide: %d straps of %.1f um, %.1f um apart" \
    $net $position $width $count $piece $upper_strap_gap]
}

# the mesh: from the first bump column or row (a VDD one), back by whole
# steps to the first strap that fits inside the core, then a pair of rails
# every two steps
foreach {layer first origin end width step} [list \
    M7 [lindex $columns 0] $core_left $core_right $m7_strap_width $m7_mesh_step \
    M8 [lindex $rows 0] $core_bottom $core_top $m8_strap_width $m8_mesh_step] {
  set position $first
  set nets {VDD VSS}
  while {$position - $step - $width / 2 >= $origin} {
    set position [expr {$position - $step}]
    set nets [lreverse $nets]
  }
  add_pdn_stripe -grid core -layer $layer -nets $nets -width $width \
    -spacing [expr {$step - $width}] -pitch [expr {2 * $step}] \
    -offset [expr {$position - $origin}]
  puts [format "pdn: %s mesh from %.3f (%s), %.3f um wide, a rail every %.2f um" \
    $layer $position [lindex $nets 0] $width [expr {2 * $step}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
global_connect

# the platform gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# bump sites, five points along each M9 strap of the rail under each pad,
# a line each, since a log line of several thousand characters came out
# garbled
foreach net {VDD VSS} {
  set count 0
  foreach bump [dict get $bumps $net] {
    lassign $bump x y
    foreach {other centre} $m9_pieces {
      if {$other ne $net || abs($centre - $x) > $bump_size / 2} {
        continue
      }
      foreach step {-2 -1 0 1 2} {
        puts [format "pdn: source %s %s %.3f %.3f" $net $top_supply_layer $centre [expr {$y + $step * $bump_size / 4}]]
        incr count
      }
    }
  }
  puts "pdn: [llength [dict get $bumps $net]] $net bumps, $count source points"
}

write_db $::env(FLOW_BUILD)/pdn.odb
