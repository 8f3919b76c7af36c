# the centre of a group whose members are lists of an object, x and y
proc group_centre {members} {
  set gx 0.0
  set gy 0.0
  foreach member $members {
    set gx [expr {$gx + [lindex $member 1]}]
    set gy [expr {$gy + [lindex $member 2]}]
  }
  return [list [expr {$gx / [llength $members]}] [expr {$gy / [llength $members]}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets across the keep-out
# a net whose driver and far sinks face each other across the keep-out has
# no legal pattern route, and the global router takes dozens of slow
# iterations to find the way round. Its far sinks get a buffer at each of
# the two corners on the shorter side, so that every part has only legal L
# shapes. The corners' offsets step through a band, to spread the wires.
proc keepout_box {block} {
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  return [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
}

proc detour_keepout {clocks buffer clearance step prefix} {
  set block [ord::get_db_block]
  lassign [keepout_box $block] kx0 ky0 kx1 ky1
  set detours 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || ([$net getSigType] eq "CLOCK") != $clocks} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set across_x [expr {$dy > $ky0 && $dy < $ky1 && ($dx < $kx0 || $dx > $kx1)}]
    set across_y [expr {$dx > $kx0 && $dx < $kx1 && ($dy < $ky0 || $dy > $ky1)}]
    if {!$across_x && !$across_y} {
      continue
    }
    set far {}
    set total 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$across_x && $y > $ky0 && $y < $ky1 && (($dx < $kx0 && $x > $kx1) || ($dx > $kx1 && $x < $kx0))} {
        lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + $y}]
      } elseif {$across_y && $x > $kx0 && $x < $kx1 && (($dy < $ky0 && $y > $ky1) || ($dy > $ky1 && $y < $ky0))} {
        lappend far [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + $x}]
      }
    }
    if {![llength $far]} {
      continue
    }
    set middle [expr {($total / [llength $far] + ($across_x ? $dy : $dx)) / 2}]
    set offset [expr {round(($clearance + ($detours % $::detour_positions) * $step) * 1000)}]
    if {$across_x} {
      set near_x [expr {$dx < $kx0 ? $kx0 - $offset : $kx1 + $offset}]
      set far_x [expr {$dx < $kx0 ? $kx1 + $offset : $kx0 - $offset}]
      set side_y [expr {$middle < ($ky0 + $ky1) / 2 ? $ky0 - $offset : $ky1 + $offset}]
      lassign [list $near_x $side_y $far_x $side_y] nx ny fx fy
    } else {
      set near_y [expr {$dy < $ky0 ? $ky0 - $offset : $ky1 + $offset}]
      set far_y [expr {$dy < $ky0 ? $ky1 + $offset : $ky0 - $offset}]
      set side_x [expr {$middle < ($kx0 + $kx1) / 2 ? $kx0 - $offset : $kx1 + $offset}]
      lassign [list $side_x $near_y $side_x $far_y] nx ny fx fy
    }

    # the far corner's buffer first, then the near one ahead of it
    insert_buffer -buffer_cell $buffer -load_pins $far \
      -location [list [expr {$fx / 1000.0}] [expr {$fy / 1000.0}]] \
      -buffer_name ${prefix}_${detours}_far -net_name ${prefix}_${detours}_far
    set far_net [get_nets -of_objects [lindex $far 0]]
    set far_buffer [get_cells -of_objects [get_pins -of_objects $far_net -filter "direction == output"]]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins -of_objects $far_buffer -filter "direction == input"] \
      -location [list [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]] \
      -buffer_name ${prefix}_${detours}_near -net_name ${prefix}_${detours}_near
    incr detours
  }
  return $detours
}

# nets with sinks beside two opposite sides of the keep-out
# where the driver lies beside neither side, the router's tree can still
# join the two groups of sinks straight through the keep-out. Each group gets
# a buffer outside the corner of its side that is nearer the driver.
proc keepout_band {x y kx0 ky0 kx1 ky1} {
  if {$y > $ky0 && $y < $ky1} {
    if {$x < $kx0} {
      return W
    }
    if {$x > $kx1} {
      return E
    }
  }
  if {$x > $kx0 && $x < $kx1} {
    if {$y < $ky0} {
      return S
    }
    if {$y > $ky1} {
      return N
    }
  }
  return ""
}

proc detour_sides {buffer clearance step prefix} {
  set block [ord::get_db_block]
  lassign [keepout_box $block] kx0 ky0 kx1 ky1
  set detours 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach {first second} {W E S N} {
      set driver ""
      set groups [dict create]
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set band [keepout_band $x $y $kx0 $ky0 $kx1 $ky1]
        if {[$iterm isOutputSignal]} {
          set driver [list $x $y $band]
        } elseif {$band eq $first || $band eq $second} {
          dict lappend groups $band [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {$driver eq "" || [dict size $groups] < 2 || [lindex $driver 2] in [list $first $second]} {
        continue
      }
      lassign $driver dx dy
      set offset [expr {round(($clearance + ($detours % $::detour_positions) * $step) * 1000)}]
      dict for {band pins} $groups {
        switch $band {
          W {set bx [expr {$kx0 - $offset}]; set by [expr {$dy > ($ky0 + $ky1) / 2 ? $ky1 + $offset : $ky0 - $offset}]}
          E {set bx [expr {$kx1 + $offset}]; set by [expr {$dy > ($ky0 + $ky1) / 2 ? $ky1 + $offset : $ky0 - $offset}]}
          S {set by [expr {$ky0 - $offset}]; set bx [expr {$dx > ($kx0 + $kx1) / 2 ? $kx1 + $offset : $kx0 - $offset}]}
          N {set by [expr {$ky1 + $offset}]; set bx [expr {$dx > ($kx0 + $kx1) / 2 ? $kx1 + $offset : $kx0 - $offset}]}
        }
        insert_buffer -buffer_cell $buffer -load_pins $pins \
          -location [list [expr {$bx / 1000.0}] [expr {$by / 1000.0}]] \
          -buffer_name ${prefix}_${detours}_$band -net_name ${prefix}_${detours}_$band
      }
      incr detours
    }
  }
  return $detours
}

# the global router's capacity, set by every stage that routes globally
# M2 carries the cells' pin access, and in run drt-f most detailed-route
# violations were there (15,867 of 53,102 end-of-line keep-out on M2 after
# the first pass) with 52% of its global capacity used against 20 to 43%
# on M4 to M7. Reserving more of M2 and M3 moves demand up: in run grt-h
# M2 demand fell from 499,695 to 367,190 with no overflow and the worst
# slack with global-route parasitics rose from -317.5 to -238.7 ps (setup)
# and -99.0 to -76.0 ps (hold); runs record route-r3. Until run eco-k the
# ECO's incremental global route ran without these adjustments.
#
# There are no region adjustments beside the keep-out. Commit 015d736 gave
# the router 60% less at the keep-out's corners and 40% less along its
# sides, in regions that overlapped the keep-out's gcells; there the
# router's capacity, already zero, underflowed (GRT-0114 "Underflow in
# reduce: cap, reducedCap: 0, 65533", 634 times) and the derated resources
# came out 8 to 12 times the original on every layer. Run signoff-m's
# global route then did not converge in 3.5 hours (runs record route-r6).
proc route_adjustments {} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$::max_routing_layer 0.2
}
