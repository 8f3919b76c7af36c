source [file dirname [info script]]/settings.tcl

# timing eco on the routed database with extracted parasitics
read_db $::env(FLOW_BUILD)/detail_route.odb
set ::clock_tree_built 1
# The port budgets count from the register nearest each clock's mean
# arrival, which at_mean_arrival picks while the constraints are read. The
# extracted parasitics are therefore read first, so that the pick is made
# on the routed arrivals, as in sign-off. Read the other way round, on
# run signoff-t's final database, the pick on unloaded wires timed in_last's
# worst path at SS 15.8 ps better than sign-off.
rename read_sdc eco_read_sdc
proc read_sdc {args} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FLOW_BUILD)/detail_route.spef
  }
  eco_read_sdc {*}$args
}
source [file dirname [info script]]/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# the scan enable stays free, as in the tree stage
unset_case_analysis [get_ports scan_en]

shift_input_hold_budgets

source [file dirname [info script]]/detour.tcl
source [file dirname [info script]]/port_clock.tcl
source [file dirname [info script]]/clock_slew.tcl
set setup [worst_slack -max]
set hold [worst_slack -min]
set late_ports [late_port_registers $port_clock_margin]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, port registers worst %+.1f ps from their clock's mean,\
  %d clock drivers of port registers late by more than %.1f ps" $setup $hold [worst_port_register_offset] \
  [dict size $late_ports] $port_clock_margin]
if {$setup >= 0 && $hold >= 0 && [dict size $late_ports] == 0} {
  puts "eco: nothing to repair"
  write_db $::env(FLOW_BUILD)/eco_repair.odb
  exit
}

# what the repair may change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# a cell's master without its Vt: the kit's three Vt flavors of a cell
# differ only in their Vt layers, so a cell whose Vt alone changes keeps its
# place; its nets lose their wires all the same when the repair swaps its
# master (run signoff-v: 2,424 nets without a wire after this stage
# destroyed 475), and the ECO's route routes them again
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {}]
}

set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_signature $net]
  }
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [footprint $inst] [$inst getLocation]]
}

route_adjustments
global_route -start_incremental
# port registers late on the first route's parasitics are clocked from an
# earlier net of their domain (flow/port_clock.tcl); the moved branches
# have no extracted wire until the route, so the figure after it is an
# estimate
# The moves are made only where the worst port register misses the
# trigger, two thirds of the specification's port skew limit of 45.45 ps,
# and are undone when the estimate after them is worse than before. In run
# signoff-q the worst was +26.7 ps, within the limit, and the step hung six
# leaf buffers on the output of u_out_buffer's head clock gate: its own
# estimate read +61.7 ps after the moves, and sign-off read +95.8 ps at SS
# on 64 port registers.
set port_clock_trigger 30.0
set worst_before [worst_port_register_offset]
if {abs($worst_before) > $port_clock_trigger} {
  set inputs {}
  foreach inst [$block getInsts] {
    if {[is_clock_buffer $inst]} {
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL"} {
        dict set inputs [$inst getName] [[$input getNet] getName]
      }
    }
  }
  set moved [rehang_late_port_registers $port_clock_margin $port_clock_reach $port_clock_distance_weight]
  set worst_after [worst_port_register_offset]
  if {abs($worst_after) > abs($worst_before)} {
    set undone 0
    dict for {name net_name} $inputs {
      set input [[$block findInst $name] findITerm A]
      if {[[$input getNet] getName] ne $net_name} {
        $input disconnect
        $input connect [$block findNet $net_name]
        incr undone
      }
    }
    puts [format "eco: %d clock buffers of port registers moved and %d moved back, since the estimate after\
      the moves, %+.1f ps, was worse than %+.1f ps before" $moved $undone $worst_after $worst_before]
  } else {
    puts [format "eco: %d clock buffers of port registers moved, worst port register offset now %+.1f ps" \
      $moved $worst_after]
  }
} else {
  puts [format "eco: no clock buffer of port registers moved, since the worst port register, %+.1f ps,\
    is within the trigger of %.1f ps" $worst_before $port_clock_trigger]
}

# Clock gates whose enable misses its setup by less than the margin take
# balance buffers from their gated clock ahead of them. The tree stage put
# a gate's buffers below it, on its gated clock, where they stop with the
# gate, unless the enable's slack on placement estimates asked for them
# ahead (flow/cts.tcl). Ahead, each buffer delays the gate's clock, and so
# the enable's setup check, by its own delay, while the gate's registers
# keep their arrival. In run signoff-t the output buffer's entry gates,
# with two to four buffers below them, missed by up to 34.0 ps from
# out_ready.
set gate_enable_margin 20.0
proc first_below {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match clkbalance_* [[[lindex $loads 0] getInst] getName]]} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}
proc move_ahead {gate buffer} {
  set gated [[$gate findITerm GCLK] getNet]
  set out [[$buffer findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  set clock_in [$gate findITerm CLK]
  set tree [$clock_in getNet]
  $clock_in disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tree
  $clock_in connect $out
}
set gate_slacks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack < $gate_enable_margin} {
      dict set gate_slacks [$inst getName] $slack
    }
  }
}
set moved_ahead 0
dict for {name slack} $gate_slacks {
  set gate [$block findInst $name]
  set count [expr {int(ceil(($gate_enable_margin - $slack) / $balance_buffer_delay))}]
  for {set step 0} {$step < $count} {incr step} {
    set buffer [first_below $gate]
    if {$buffer eq ""} {
      break
    }
    move_ahead $gate $buffer
    incr moved_ahead
  }
}
puts [format "eco: %d clock gates with enable slack under %.1f ps, %d balance buffers moved ahead of them" \
  [dict size $gate_slacks] $gate_enable_margin $moved_ahead]

repair_clock_slew $clock_slew_limit $clock_slew_reach $clock_repeater_buffer clkslew
# long wires that the global route bent round the keep-out break the slew
# and capacitance limits first (route-r2: 305 ps at a flop's output, 226 ps
# at a clock leaf); those are buffered before the timing repair
report_check_types -max_slew -max_capacitance -violators > \
  $::env(FLOW_BUILD)/reports/eco_electrical_before.rpt
repair_design
# In run eco-k the setup repair used all of its 100 passes (mostly swaps to
# SLVT, 2,371 of 2,542 changes) and stopped at -73.0 ps, with SLVT cells at
# 8.23% against the 35% allowed. With 400 passes, then hold, then setup
# again, a trial on the same database reached -34.5 ps (setup) with hold at
# -27.9 ps on a few scan paths that setup left no room to delay; hold gets
# one more pass after the last setup repair.
#
# The first setup repair runs with no parasitics source, so that the nets of
# a cell that it resizes keep their extracted parasitics; it cannot buffer
# then. The hold repair and what follows run with the placement as the
# source: a net that they change loses its extracted parasitics and is
# estimated from its placement, while every other net keeps them. Before,
# with no source throughout, the hold repair read its new buffers' nets
# without wires: in run signoff-t it put three buffers on in_last ahead of
# its fanout, whose enable path to the walk gate it read at +42.3 ps before
# them, and sign-off read -62.7 ps. With the placement as the source
# throughout, in run signoff-u, the setup repair's buffers and resized
# cells were read on estimates, and paths from two registers of wide fanout read
# -56.8 ps at SS after the route against +0.1 ps in the ECO. The last setup
# repair inserts no buffer.
repair_timing -setup -repair_tns 0 -max_passes 400
est::set_parasitics_src placement
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin -max_buffer_percent 5
repair_timing -setup -repair_tns 0 -max_passes 100 -skip_buffering -skip_gate_cloning
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin -max_buffer_percent 5

# only new and resized cells move in legalization; a cell whose Vt alone
# changed stays
# They keep a site free on each side, so that the pins of the routed cells
# beside them keep their access points in the incremental route.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [footprint $inst] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend placed [$inst getName]
  }
}
if {[llength $placed]} {
  set_placement_padding -instances [get_cells $placed] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are rebuilt
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [list [footprint $inst] [$inst getLocation]]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    dict set touched $name 1
  }
}

puts "eco: [llength $changed] new, moved or resized cells, [dict size $touched] nets changed"

# the changed nets lose their wires and are routed again from new guides,
# while every other wire stays
set destroyed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed wires destroyed"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_BUILD)/reports/eco_congestion.rpt
global_connect

# the routing is a stage of its own (flow/eco_route.tcl), so that a route
# that stops is not preceded by the repair again
write_db $::env(FLOW_BUILD)/eco_repair.odb
