source [file dirname [info script]]/settings.tcl

read_db $::env(FLOW_BUILD)/stitch.odb
source [file dirname [info script]]/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/port_clock.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# wire estimates
# Both were fitted to the extracted parasitics of a routed database. The
# clock value holds only while no clock net runs round the keep-out, which
# the trunk below ensures.
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance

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

# regions of the trunk
lassign [keepout_box $block] kx0 ky0 kx1 ky1
set die [$block getDieArea]
set clearance [expr {round($clock_trunk_clearance * 1000)}]
set west_middle [expr {$kx0 / 2}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set keepout_middle [expr {($ky0 + $ky1) / 2}]

proc clock_region {x y} {
  global kx0 ky0 kx1 ky1 west_middle die_middle keepout_middle
  if {$x < $kx0} {
    return west_[expr {$y < $die_middle ? "s" : "n"}][expr {$x < $west_middle ? "w" : "e"}]
  }
  if {$x > $kx1} {
    return east_[expr {$y < $keepout_middle ? "s" : "n"}]
  }
  return [expr {$y < $ky0 ? "south" : "north"}]
}

# clock gates beside their registers
# A gate whose registers lie in more than one region of the trunk is
# cloned, one copy for each region with at least the set number of its
# registers, since one subtree over the whole gate spanned up to 233 um and
# ran round the keep-out. Smaller groups join the nearest copy, and a group
# over the set size or span is halved until it fits, so that every gated
# subtree has the same depth. Every copy has the gate's enable and test
# enable, and sits at its registers' centre.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_clock_gate $inst]}]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# halves across the wider side until no part has more than the limit or
# spans more than the span (dbu) on either side, keeping parts of at least
# the smallest group of a copy, or of the smallest wide part where a part
# is too wide
# Small groups were once kept whole at any width: the south copy of
# u_box_loop.spline[0]'s gate took 11 registers over 36 x 80 um round the
# keep-out's south-west corner, and its leaf net read 297 ps of slew at
# global route (run signoff-o).
proc bisect {members limit span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $limit && max($width, $height) <= $span} {
    return [list $members]
  }
  if {[llength $members] < 2 * ([llength $members] <= $limit ? $::clock_group_span_min : $::clock_gate_split_min)} {
    return [list $members]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]]
}

set group_span [expr {round($clock_group_span * 1000)}]
set gates {}
set clones 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [clock_region $x $y] [list $iterm $x $y]
    }
  }
  if {![dict size $groups]} {
    continue
  }
  set large {}
  dict for {region members} $groups {
    if {[llength $members] >= $clock_gate_split_min} {
      dict set large $region $members
    }
  }
  if {[dict size $large] < 2} {
    set large [dict create [lindex [dict keys $groups] 0] [concat {*}[dict values $groups]]]
  }
  dict for {region members} $groups {
    if {[dict exists $large $region]} {
      continue
    }
    lassign [group_centre $members] mx my
    set nearest ""
    set distance 1e18
    dict for {other kept} $large {
      lassign [group_centre $kept] ox oy
      if {abs($ox - $mx) + abs($oy - $my) < $distance} {
        set distance [expr {abs($ox - $mx) + abs($oy - $my)}]
        set nearest $other
      }
    }
    dict set large $nearest [concat [dict get $large $nearest] $members]
  }
  set pieces {}
  dict for {region members} $large {
    foreach piece [bisect $members $clock_gate_split_max $group_span] {
      dict set pieces $region[expr {[dict exists $pieces $region] ? "_[dict size $pieces]" : ""}] $piece
    }
  }
  set large $pieces
  set first 1
  dict for {region members} $large {
    lassign [group_centre $members] gx gy
    if {$first} {
      place_at $inst $gx $gy
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$region"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $clone $gx $gy
    lappend gates $clone
    incr clones
  }
}

# ungated registers
# the clk registers without a gate get a buffer for each region's group,
# split like the gates' groups, so that their subtrees have a gate's depth
# The flops without scan are grouped too: left on the taps, the core reset
# register came 204 ps before the registers' mean after the first route of
# run signoff-o, and it is a port register of in_ready and out_valid.
set root [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [clock_region $x $y] [list $iterm $x $y]
  }
}
set group_master [[ord::get_db] findMaster $clock_trunk_buffer]
set register_groups {}
dict for {region members} $groups {
  foreach piece [bisect $members $clock_gate_split_max $group_span] {
    lassign [group_centre $piece] gx gy
    set name clkgroup_[llength $register_groups]
    set inst [odb::dbInst_create $block $group_master $name]
    place_at $inst $gx $gy
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach member $piece {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $root
    lappend register_groups $inst
  }
}
detailed_placement
puts "cts: [llength $gates] clock gates at their registers' centre, $clones of them copies of gates split by region;\
  [llength $register_groups] groups of ungated registers"

# trunk
# The clock pin lies on the south edge, west of the keep-out. The trunk
# runs north to a hub off the keep-out's south-west corner, and branches
# leave the hub for eight taps, each at the centre of the gates and
# ungated registers of one region: four quarters west of the keep-out, one
# south, one north and two east of it. The branches to the north and east
# run along the keep-out's sides, clear of it by the clearance, so that no
# clock net crosses it and every net keeps the length that the placement
# estimate assumes.
proc place_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  return $inst
}

# a chain of buffers from the driver of net along the path (points in dbu),
# one every reach and, when asked, one at the start and one at the end;
# returns the net that the last buffer drives
proc lay_chain {net path reach master prefix {at_start 0} {at_end 1}} {
  global chain_count
  set block [ord::get_db_block]
  set points [expr {$at_start ? [lrange $path 0 1] : {}}]
  set walked 0
  set last 0
  set next $reach
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $walked + $length} {
      set t [expr {double($next - $walked) / $length}]
      lappend points [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]
      set last $next
      incr next $reach
    }
    incr walked $length
  }
  # no buffer a few um short of the end
  if {$last > 0 && $walked - $last < $reach / 4} {
    set points [lrange $points 0 end-2]
  }
  if {$at_end} {
    lappend points {*}[lrange $path end-1 end]
  }
  foreach {x y} $points {
    set inst [place_buffer $master ${prefix}_$chain_count $x $y]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$chain_count]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    incr chain_count
  }
  return $net
}

set root [[$block findBTerm clk] getNet]
set regions {}
foreach iterm [$root getITerms] {
  lassign [$iterm getAvgXY] found x y
  dict lappend regions [clock_region $x $y] [list $iterm $x $y]
}
foreach iterm [$root getITerms] {
  $iterm disconnect
}

set master [[ord::get_db] findMaster $clock_trunk_buffer]
set reach [expr {round($clock_trunk_reach * 1000)}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {[$pin_box yMax] + 2000}]
set hub_x [expr {$kx0 - $clearance}]
set hub_y [expr {$ky0 - $clearance}]
set chain_count 0
set trunk [lay_chain $root [list $px $py $px $hub_y $hub_x $hub_y] $reach $master clktrunk 1 0]

set east_x [expr {$kx1 + $clearance}]
set north_y [expr {$ky1 + $clearance}]
set east ""
set taps {}
foreach region [lsort [dict keys $regions]] {
  set members [dict get $regions $region]
  lassign [group_centre $members] tx ty
  set tx [expr {round($tx)}]
  set ty [expr {round($ty)}]
  switch -glob $region {
    west_* {set path [list $hub_x $hub_y $tx $hub_y $tx $ty]}
    south {set path [list $hub_x $hub_y $hub_x [expr {min($ty, $hub_y)}] $tx [expr {min($ty, $hub_y)}]]}
    north {set path [list $hub_x $hub_y $hub_x $north_y $tx $north_y $tx [expr {max($ty, $north_y)}]]}
    east_* {
      if {$east eq ""} {
        set east [lay_chain $trunk [list $hub_x $hub_y $east_x $hub_y] $reach $master clktrunk 1 0]
      }
      set tx [expr {max($tx, $east_x)}]
      set path [list $east_x $hub_y $east_x $ty $tx $ty]
    }
  }
  # Every branch starts with a buffer at its root, so that the hub and the
  # east end drive only short wires. Without one, the east end's net was
  # also the south-east tap, the builder's tree below it took in the
  # north-east branch, and that branch's gates came 85 ps after the
  # others' (cts-s: 127 ps from the east end to the branch's first buffer).
  set from [expr {[string match east_* $region] ? $east : $trunk}]
  set tap [lay_chain $from $path $reach $master clkbranch 1 0]
  foreach member $members {
    [lindex $member 0] connect $tap
  }
  if {$tap ni $taps} {
    lappend taps $tap
  }
  puts [format "cts: region %s, %d sinks, tap %s at (%.1f, %.1f)" $region [llength $members] [$tap getName] \
    [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]]
}
set trunk_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^clk(trunk|branch)_} [$inst getName]]} {
    lappend trunk_insts $inst
  }
}
puts "cts: [llength $trunk_insts] trunk and branch buffers"

# tree below the taps and below every gate
set clock_nets [lmap net $taps {$net getName}]
lappend clock_nets [[[$block findBTerm reg_clk] getNet] getName]
foreach inst $gates {
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
}
foreach inst $register_groups {
  lappend clock_nets [[[$inst findITerm Y] getNet] getName]
}
# dummy loads are left out: with two corners loaded the builder picks an
# inverter of the fast corner's library and finds no master for it (CTS-0118)
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf [lindex $clock_buffer_list end] -buf_list $clock_buffer_list \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -obstruction_aware -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

set detours [detour_keepout 1 $clock_repeater_buffer $detour_clearance $detour_step clkdetour]
puts "cts: $detours clock nets buffered round the keep-out"

# The balance is judged on legal places: the repair's legalization had
# moved gate copies and the builder's roots up to 22 um apart, and the
# latest register by 16 ps.
detailed_placement

# balance
# Each gate's subtree, and each group of ungated registers, is an entry.
# Every entry whose registers' mean arrival is short of the target
# percentile of the entries' means gets buffers ahead of it.
proc tree_registers {net} {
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
        if {[is_clock_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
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

# buffers on a gate's output, between the gate and its subtree
proc delay_gated {inst count buffer prefix} {
  global balance_count
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $buffer -net [[[$inst findITerm GCLK] getNet] getName] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${prefix}_$balance_count -net_name ${prefix}_$balance_count
    incr balance_count
  }
}

proc delay_pin {name count buffer prefix} {
  global balance_count
  set pin [get_pins $name]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${prefix}_$balance_count -net_name ${prefix}_$balance_count
    incr balance_count
  }
}

set entries {}
set entry_gates {}
foreach tap $taps {
  foreach net [buffer_tree_nets $tap] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        set sinks [tree_registers [[$inst findITerm GCLK] getNet]]
        set entry "[$inst getName]/CLK"
        dict set entry_gates $entry $inst
      } elseif {[string match clkgroup_* [$inst getName]]} {
        set sinks [tree_registers [[$inst findITerm Y] getNet]]
        set entry "[$inst getName]/A"
      } else {
        continue
      }
      if {[llength $sinks]} {
        dict set entries $entry $sinks
      }
    }
  }
}

estimate_parasitics -placement
set means {}
dict for {entry sinks} $entries {
  dict set means $entry [mean_arrival $sinks]
}
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int($balance_percentile * ([llength $sorted] - 1))}]]
puts [format "cts: %d entries, mean arrivals %.1f to %.1f ps, balance target %.1f ps" [dict size $means] \
  [lindex $sorted 0] [lindex $sorted end] $target]

# Balance buffers ahead of a gate run on every cycle. In run signoff-q the
# 1,373 of them, all ahead of their gates or register groups, took 4.10 mW
# of the idle run's 7.22 mW of clock tree power at TT, and the half-rate
# run's standard-cell power came to 61.04% of full load against 60%. So a
# gate's buffers go below it, on its gated clock, where they stop with the
# gate, except for those that its enable needs ahead of it: below, the
# enable meets the gate's clock earlier by their delay, so only as many
# stay ahead as bring the enable's setup slack, read here before any
# balance, to the margin. A register group has no gate, and its buffers
# stay ahead.
set ahead_left {}
dict for {entry sinks} $entries {
  if {[dict exists $entry_gates $entry]} {
    set gate [dict get $entry_gates $entry]
    set slack [get_property [get_pins "[string range $entry 0 end-4]/ENA"] slack_max]
    dict set ahead_left $entry [expr {max(0, int(ceil(($balance_enable_margin - $slack) / $balance_buffer_delay)))}]
  } else {
    dict set ahead_left $entry 1000000
  }
}
set balance_below 0
proc delay_entry {entry count} {
  global ahead_left entry_gates balance_buffer balance_below
  if {$count <= 0} {
    return
  }
  set ahead [expr {min($count, [dict get $ahead_left $entry])}]
  delay_pin $entry $ahead $balance_buffer clkbalance
  dict set ahead_left $entry [expr {[dict get $ahead_left $entry] - $ahead}]
  if {$count > $ahead} {
    delay_gated [dict get $entry_gates $entry] [expr {$count - $ahead}] $balance_buffer clkbalance
    incr balance_below [expr {$count - $ahead}]
  }
}

# A buffer's delay there depends on its wire, so the first pass fills
# seven tenths of each gap and the second fills the rest with each entry's
# own delay for a buffer, to the nearest buffer.
set balance_count 0
set added {}
dict for {entry mean} $means {
  set count [expr {int(floor(0.7 * ($target - $mean) / $balance_buffer_delay))}]
  delay_entry $entry $count
  dict set added $entry [expr {max($count, 0)}]
}
estimate_parasitics -placement
set first_count $balance_count
dict for {entry sinks} $entries {
  set mean [mean_arrival $sinks]
  set count [dict get $added $entry]
  set step [expr {$count ? max(($mean - [dict get $means $entry]) / $count, $balance_buffer_delay) : $balance_buffer_delay}]
  delay_entry $entry [expr {int(round(($target - $mean) / $step))}]
}
puts "cts: balance buffers, $first_count in the first pass, [expr {$balance_count - $first_count}] in the second,\
  $balance_below of them below their gates"
estimate_parasitics -placement
set late {}
dict for {entry sinks} $entries {
  lappend late [list $entry [mean_arrival $sinks] [dict get $means $entry] [dict get $added $entry]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $late] 0 5] {
  puts [format "cts: late entry %s, mean %.1f ps, %.1f ps before, %d buffers in the first pass" {*}$item]
}
set sorted [lsort -real [lmap {entry sinks} $entries {mean_arrival $sinks}]]
puts [format "cts: %d balance buffers, entry means %.1f to %.1f ps" $balance_count [lindex $sorted 0] [lindex $sorted end]]

# SRAM clocks
# Each SRAM gets a buffer beside its clock pin, hung on the clk tree net,
# within the reach, whose arrival plus the buffer and its wire comes
# nearest a set lead ahead of the registers' mean. The macros' inputs need
# about 50 ps of hold, and their read data starts the longer paths, so an
# early clock serves both. A net of its own keeps the macro's pin load off
# the tree: hung directly, two banks on one net came 140 ps late.
estimate_parasitics -placement
set mean [dict get [register_mean_arrivals clk] clk]
set target [expr {$mean - $sram_clock_lead}]
puts [format "cts: clk registers' mean arrival %.1f ps, SRAM clock target %.1f ps" $mean $target]
set candidates {}
foreach net [buffer_tree_nets [[$block findBTerm clk] getNet]] {
  set driver [net_driver $net]
  if {$driver eq "" || [string match clkbalance_* [[$driver getInst] getName]]} {
    continue
  }
  set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  lappend candidates $net [get_property [get_pins $name] arrival_max_rise] [lrange [$driver getAvgXY] 1 2]
}
set sram_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {inst net_name} $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_cost 1e18
  foreach {net arrival location} $candidates {
    lassign $location dx dy
    set distance [expr {(abs($dx - $px) + abs($dy - $py)) / 1000.0}]
    if {$distance > $sram_clock_reach} {
      continue
    }
    set cost [expr {abs($arrival + $sram_clock_buffer_delay + $sram_clock_distance_weight * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clock net within $sram_clock_reach um of [$inst getName]"
  }
  set buffer [place_buffer $sram_master clksram_$index $px $py]
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block clksram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index
  puts [format "cts: %s clock from %s, driver arrival %.1f ps, %.1f um away" [$inst getName] [$best getName] \
    $best_arrival $best_distance]
}

# non-default rule on the trunk and branches
# Every clock net that drives only buffers and gates gets double spacing on
# the clock layers, at the layer's own width on the layers outside
# clock_ndr_wide_layers. With double width on M4 and M5, the first detailed
# route of run signoff-o kept 1,922 Rect Only violations on those layers
# after four iterations, 2,017 of its 2,115 on clock nets; and sign-off's
# deck of the same run failed M4 to M7 on the rules that a width be no
# even multiple of the minimum (W.3, 446 markers on M4, 7 on M6, 2 on M7)
# and that a wire not bend (AUX.3), at the double-width clock wires.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $clock_ndr_layers {
  set layer [$tech findLayer $name]
  if {$name in $clock_ndr_wide_layers} {
    lappend widths $name [expr {$clock_ndr_width_factor * [$layer getWidth] / 1000}]
  }
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / 1000}]
}
if {[llength $widths]} {
  create_ndr -name $clock_ndr -width $widths -spacing $spacings
} else {
  create_ndr -name $clock_ndr -spacing $spacings
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set branch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]] && ![is_clock_gate [$iterm getInst]]} {
      set branch 0
      break
    }
  }
  if {$branch} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr ruled
  }
}
puts "cts: $ruled trunk and branch nets on $clock_ndr"

# scan chains by clock entry
# The stitch walks each gate's flops before the tree splits gates into
# copies and groups, so chains hopped between subtrees 1,846 times, and
# those hops took all but two of the scan hold buffers (run cts-t, none
# inside one leaf). Each chain keeps its flops and its ends, and now visits
# the flops of one gate copy or register group together, in the order that
# the walk first reached them.
proc clock_entry {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[is_clock_gate $source] || [string match clkgroup_* [$source getName]]} {
      return [$source getName]
    }
    if {![is_clock_buffer $source]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  return [$net getName]
}

set chains_file $::env(FLOW_BUILD)/reports/scan_chains.txt
set stream [open $chains_file]
set chains {}
set counts {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain count]} {
    dict set chains $chain {}
    dict set counts $chain $count
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts: scan chain flop $name is not in the database"
    }
    dict lappend chains $chain $inst
  } elseif {$line ne ""} {
    error "cts: unparsed line in $chains_file: $line"
  }
}
close $stream
if {![dict size $chains]} {
  error "cts: no scan chains in $chains_file"
}
dict for {chain flops} $chains {
  if {[llength $flops] != [dict get $counts $chain]} {
    error "cts: chain $chain lists [llength $flops] flops, not [dict get $counts $chain]"
  }
}

set hops_before 0
set hops_after 0
set reordered {}
dict for {chain flops} $chains {
  set entries [dict create]
  foreach inst $flops {
    dict lappend entries [clock_entry $inst] $inst
  }
  set order [concat {*}[dict values $entries]]
  foreach old [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    incr hops_before [expr {[clock_entry $old] ne [clock_entry $next]}]
  }
  incr hops_after [expr {[dict size $entries] - 1}]

  set head [[[lindex $flops 0] findITerm SI] getNet]
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [[[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst] findITerm A]
  $tail disconnect
  $tail connect $previous
  dict set reordered $chain $order
}

# buffers that fed only a scan input before the reorder
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[[$inst findITerm A] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
puts "cts: scan hops between clock entries $hops_before before the reorder, $hops_after after;\
  $removed unloaded buffers removed"

# the chains as stitched now, for the scan shift simulation
set stream [open $chains_file w]
dict for {chain flops} $reordered {
  puts $stream "chain $chain [llength $flops]"
  foreach inst $flops {
    puts $stream "  [$inst getName]"
  }
}
close $stream

# figures of the tree
detailed_placement
estimate_parasitics -placement
foreach {inst net_name} $srams {
  puts [format "cts: %s clock pin arrival %.1f ps" [$inst getName] \
    [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
}
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match ICG* [[[$pin instance] cell] name]] && [get_name [get_property $pin clocks]] eq "clk"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "cts: clk at %d registers %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] [lindex $arrivals 0] \
  [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts [format "cts: worst port register offset from its clock's mean %.1f ps" [worst_port_register_offset]]
report_clock_skew
write_db $::env(FLOW_BUILD)/cts.odb
