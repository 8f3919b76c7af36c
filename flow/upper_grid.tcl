# upper supply grid: more M8 straps and wider M9 straps
#
# M8 and M9 carry no signal (signal and clock routing end at M7), so the
# straps can be added to a routed database. Written to compare variants of
# the grid of run signoff-k, which had one M8 strap per rail every 50 um:
# current rode up to 25 um along the 0.544 um M7 straps to reach the bumps;
# more M8 straps cut that run, and wider M9 straps carry it along the bump
# columns. The grid stage now builds a mesh of that kind itself
# (flow/pdn.tcl).
#
# upper_grid M8_PITCH M8_WIDTH M9_WIDTH
#   M8_PITCH   pitch of each rail's M8 straps, um (0: none added)
#   M8_WIDTH   their width, um
#   M9_WIDTH   width of every M9 strap, um (0: unchanged); never narrower
#              than the strap already there
# New M8 straps lie on the lattice of the grid stage's straps (each rail's
# straps at multiples of M8_PITCH from its own), and one that would come
# within 1 um of another rail's M8 strap is left out.
proc upper_grid {m8_pitch m8_width m9_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]

  # the grid stage's straps: centre, rail and width
  set straps {M8 {} M9 {}}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8"} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
        } elseif {$layer eq "M9"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        } else {
          continue
        }
        set entry [list [format %.3f $centre] $name [format %.3f $width]]
        if {[lsearch -exact [dict get $straps $layer] $entry] < 0} {
          dict lappend straps $layer $entry
        }
      }
    }
  }

  define_pdn_grid -name upper -voltage_domains CORE
  set added 0
  if {$m8_pitch > 0} {
    foreach name {VDD VSS} {
      # the lattice of this rail's straps
      set base ""
      foreach strap [dict get $straps M8] {
        lassign $strap centre net width
        if {$net eq $name && ($base eq "" || $centre < $base)} {
          set base $centre
        }
      }
      set start [expr {$base - floor(($base - $core_bottom) / $m8_pitch) * $m8_pitch}]
      for {set y $start} {$y + $m8_width / 2 <= $core_top} {set y [expr {$y + $m8_pitch}]} {
        if {$y - $m8_width / 2 < $core_bottom} {
          continue
        }
        set free 1
        foreach strap [dict get $straps M8] {
          lassign $strap centre net width
          set gap [expr {abs($centre - $y) - $width / 2 - $m8_width / 2}]
          if {($net ne $name && $gap < 1.0) || ($net eq $name && abs($centre - $y) < 0.01)} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        add_pdn_stripe -grid upper -layer M8 -nets $name -width $m8_width -pitch [expr {2 * $core_top}] \
          -offset [expr {$y - $core_bottom}] -number_of_straps 1
        incr added
      }
    }
  }
  set widened 0
  if {$m9_width > 0} {
    foreach strap [dict get $straps M9] {
      lassign $strap centre net width
      if {$width >= $m9_width} {
        continue
      }
      add_pdn_stripe -grid upper -layer M9 -nets $net -width $m9_width -pitch [expr {4 * $core_top}] \
        -offset [expr {$centre - $core_left}] -number_of_straps 1
      incr widened
    }
  }
  add_pdn_connect -grid upper -layers {M7 M8}
  add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch {0.114 0.114}
  pdngen
  puts "upper_grid: $added M8 straps added at $m8_pitch um a rail, $widened M9 straps widened to $m9_width um"
}
