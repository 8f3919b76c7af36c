source [file dirname [info script]]/settings.tcl

# clock tree, then setup and hold repair with the tree's real latencies
read_db $::env(FLOW_BUILD)/stitch.odb
source [file dirname [info script]]/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# the platform's clock wire estimate is M2-like; the tree runs on M5 and up
set_wire_rc -clock -layer M5

# the SRAMs' clock pins leave the net while the tree is built, since the
# builder would put them on a macro tree of their own with an arrival apart
# from the registers'; they are hung on the register tree afterwards
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams $inst [[$pin getNet] getName]
    $pin disconnect
  }
}

# dummy loads are left out: with two corners loaded the builder picks an
# inverter of the fast corner's library and finds no master for it (CTS-0118)
set clock_buffers [list {*}$clock_buffer_list]
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -obstruction_aware -dont_use_dummy_load
set_propagated_clock [all_clocks]

# clock nets across the keep-out, before the subtrees are balanced
source [file dirname [info script]]/detour.tcl
set detours [detour_keepout 1 $clock_detour_buffer $detour_clearance $detour_step clkdetour]
puts "cts: $detours clock nets buffered round the keep-out"

# long clock wires
# The builder places a subtree's buffers by its topology and then moves
# those that land in the keep-out to the nearest free site, which can be
# on another side of it than their sinks. In run signoff-k a leaf buffer of
# u_lane[1].u_lane.u_scale_re's stage 2 clock stood 146 um from its ten
# registers, and clock slew reached 342.9 ps at TT against 60 ps; 53 clock
# nets then had a sink over 60 um from their driver. Sinks (registers,
# gates and macros, not the builder's own buffers) farther than the reach
# from their driver are grouped by squares of the reach, and each group
# gets a buffer at its centre and repeaters back along an L-shaped path
# clear of the keep-out, one every reach um.
proc segment_crosses {x0 y0 x1 y1 kx0 ky0 kx1 ky1} {
  if {$y0 == $y1} {
    return [expr {$y0 > $ky0 && $y0 < $ky1 && max($x0, $x1) > $kx0 && min($x0, $x1) < $kx1}]
  }
  return [expr {$x0 > $kx0 && $x0 < $kx1 && max($y0, $y1) > $ky0 && min($y0, $y1) < $ky1}]
}

proc clock_repeaters {reach buffer prefix} {
  set block [ord::get_db_block]
  lassign [keepout_box $block] kx0 ky0 kx1 ky1
  set span [expr {round($reach * 1000)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]]} {
      lappend nets $net
    }
  }
  set added 0
  set groups 0
  set blocked 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far [dict create]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      # the builder's own branches, between its buffers, are balanced and left as they are
      if {[regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $span} {
        dict lappend far "[expr {$x / $span}],[expr {$y / $span}]" [list $iterm $x $y]
      }
    }
    dict for {key members} $far {
      set pins {}
      foreach member $members {
        set iterm [lindex $member 0]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      lassign [group_centre $members] gx gy
      set gx [expr {round($gx)}]
      set gy [expr {round($gy)}]
      # the L path from the group back to the driver, across or along first
      set path ""
      foreach {cx cy} [list $dx $gy $gx $dy] {
        if {![segment_crosses $gx $gy $cx $cy $kx0 $ky0 $kx1 $ky1]
            && ![segment_crosses $cx $cy $dx $dy $kx0 $ky0 $kx1 $ky1]} {
          set path [list $gx $gy $cx $cy $dx $dy]
          break
        }
      }
      if {$path eq ""} {
        incr blocked
        continue
      }
      incr groups
      # points every reach um along the path from the group, while more
      # than the reach of path is left
      set length [expr {abs($gx - $dx) + abs($gy - $dy)}]
      set points [list $gx $gy]
      for {set walked $span} {$length - $walked > $span} {incr walked $span} {
        set first [expr {abs($gx - [lindex $path 2]) + abs($gy - [lindex $path 3])}]
        if {$walked <= $first} {
          set t [expr {double($walked) / max($first, 1)}]
          lappend points [expr {round($gx + $t * ([lindex $path 2] - $gx))}] [expr {round($gy + $t * ([lindex $path 3] - $gy))}]
        } else {
          set second [expr {$length - $first}]
          set t [expr {double($walked - $first) / max($second, 1)}]
          lappend points [expr {round([lindex $path 2] + $t * ($dx - [lindex $path 2]))}] \
            [expr {round([lindex $path 3] + $t * ($dy - [lindex $path 3]))}]
        }
      }
      set loads $pins
      foreach {px py} $points {
        set name ${prefix}_$added
        insert_buffer -buffer_cell $buffer -load_pins $loads \
          -location [list [expr {$px / 1000.0}] [expr {$py / 1000.0}]] \
          -buffer_name $name -net_name $name
        # the names get a suffix, so the buffer is found by its output net
        set driven [get_nets -of_objects [lindex $loads 0]]
        set inserted [get_cells -of_objects [get_pins -of_objects $driven -filter "direction == output"]]
        set loads [get_pins -of_objects $inserted -filter "direction == input"]
        incr added
      }
    }
  }
  return [list $groups $added $blocked]
}
lassign [clock_repeaters $clock_repeater_reach $clock_repeater_buffer clkreach] groups added blocked
puts "cts: $groups far sink groups of clock nets buffered with $added buffers, $blocked left whose paths cross the keep-out"

# latency balance
# the builder hangs the clock gates on a tree of their own and builds each
# gated subtree apart, so subtrees reach their registers up to 100 ps apart.
# Each short subtree gets buffers ahead of its entry (the gate's clock pin,
# or the root of the ungated register tree) until its registers' mean
# arrival comes near the balance target.
proc tree_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CLKBUF)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set entries {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks]} {
      lappend entries "[$inst getName]/CLK" $sinks
    }
  }
}
set register_root [$block findNet clk_regs]
if {$register_root ne "NULL"} {
  foreach iterm [$register_root getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getInst]
      lappend entries "[$root getName]/A" [tree_sinks $register_root]
    }
  }
}

estimate_parasitics -placement
set groups {}
foreach {entry sinks} $entries {
  set clocks [get_property [get_pins [lindex $sinks 0]] clocks]
  if {[get_name $clocks] eq "clk"} {
    lappend groups $entry $sinks
  }
}
set means {}
foreach {entry sinks} $groups {
  lappend means [mean_arrival $sinks]
}
set sorted [lsort -real $means]
set target [lindex $sorted [expr {int($balance_percentile * ([llength $sorted] - 1))}]]
puts [format "cts: %d clk subtrees, mean arrivals %.1f to %.1f ps, balance target %.1f ps" \
  [llength $means] [lindex $sorted 0] [lindex $sorted end] $target]

set added 0
foreach pass {1 2} {
  set index 0
  foreach {entry sinks} $groups {
    set short [expr {$target - [lindex $means $index]}]
    set count [expr {int(floor($short / $balance_buffer_delay))}]
    set load [get_pins $entry]
    lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $balance_buffer -load_pins $load \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbalance_$added -net_name clkbalance_$added
      incr added
    }
    incr index
  }
  estimate_parasitics -placement
  set means {}
  foreach {entry sinks} $groups {
    lappend means [mean_arrival $sinks]
  }
  set sorted [lsort -real $means]
  puts [format "cts: balance pass %d, %d buffers so far, subtree means %.1f to %.1f ps" \
    $pass $added [lindex $sorted 0] [lindex $sorted end]]
}

source [file dirname [info script]]/port_clock.tcl

# each SRAM is hung on the ungated clk tree at the node whose arrival comes
# nearest a set lead ahead of the registers' mean, weighed against distance.
# The macros' inputs need about 50 ps of hold, and their read data starts
# the longer paths, so an early clock serves both.
source [file dirname [info script]]/port_clock.tcl

estimate_parasitics -placement
set mean [dict get [register_mean_arrivals clk] clk]
set target [expr {$mean - $sram_clock_lead}]
puts [format "cts: clk registers' mean arrival %.1f ps, SRAM clock target %.1f ps" $mean $target]

set candidates {}
foreach net [buffer_tree_nets [[$block findBTerm clk] getNet]] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lappend candidates $net [get_property [get_pins $name] arrival_max_rise] [lrange [$driver getAvgXY] 1 2]
}
foreach {inst net_name} $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_cost 1e18
  foreach {net arrival location} $candidates {
    lassign $location dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}]
    set cost [expr {abs($arrival - $target) + $sram_clock_distance_weight * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock node for [$inst getName]"
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, driver arrival %.1f ps, %.1f um away" [$inst getName] [$best getName] \
    $best_arrival $best_distance]
}

estimate_parasitics -placement
foreach {inst net_name} $srams {
  puts [format "cts: %s clock pin arrival %.1f ps" [$inst getName] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
}

# port registers
# the port budgets count from the registers' mean arrival, so a register on
# a port path that the tree clocks early is delayed by buffers ahead of its
# clock pin until it comes near the mean of its clock
set port_pins [port_register_clock_pins]
set means [register_mean_arrivals {clk reg_clk}]
set delayed 0
foreach name $port_pins {
  set pin [get_pins $name]
  set clock [get_name [get_property $pin clocks]]
  set early [expr {[dict get $means $clock] - [get_property $pin arrival_max_rise]}]
  set count [expr {int(round($early / $balance_buffer_delay))}]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $balance_buffer -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkport_$delayed -net_name clkport_$delayed
    incr delayed
  }
}
estimate_parasitics -placement
puts [format "cts: %d port registers, %d buffers ahead of early ones, worst offset from the mean %.1f ps" \
  [llength $port_pins] $delayed [worst_port_register_offset]]

report_clock_skew
write_db $::env(FLOW_BUILD)/cts.odb
