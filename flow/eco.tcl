source [file dirname [info script]]/settings.tcl

# timing eco on the routed database with extracted parasitics
read_db $::env(FLOW_BUILD)/detail_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/detail_route.spef
}

# the scan enable stays free, as in the tree stage
unset_case_analysis [get_ports scan_en]

# The scan inputs are timed in the shift mode only, where each reaches its
# chain's first flop with the shift mode's budget (constraints/shift.sdc:
# at least 0 ps after the clock's mean arrival); the functional mode's
# constraints leave them out. Run signoff-k failed hold by -34.0 ps at FF
# on these paths, which no stage had repaired, so the ECO repairs them under
# that budget. The late budget of the shift mode belongs to its 10 ns period
# and is left out here.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]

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

set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_signature $net]
  }
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

route_adjustments
global_route -start_incremental
# port registers late on the first route's parasitics are clocked from an
# earlier net of their domain (flow/port_clock.tcl); the moved branches
# have no extracted wire until the route, so the figure after it is an
# estimate
set moved [rehang_late_port_registers $port_clock_margin $port_clock_reach $port_clock_distance_weight]
puts [format "eco: %d clock buffers of port registers moved, worst port register offset now %+.1f ps" \
  $moved [worst_port_register_offset]]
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
repair_timing -setup -repair_tns 0 -max_passes 400
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
repair_timing -setup -repair_tns 0 -max_passes 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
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
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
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

# The route stage (flow/eco_route.tcl) destroys every signal wire and routes
# the whole design again from the guides, so no wire is removed here. An
# incremental route of only the changed nets and the nets of the cells
# beside them stopped twice on DRT-1231 at an unchanged pin (runs eco-h and
# eco-i, runs record route-r3) and redid a whole-die first pass anyway.
# With the keep-out's region adjustments, an incremental route on the
# database of run drt-h, which was routed without them, stopped on
# GRT-0116 (congestion); the guides are kept with whatever overflow is
# left, which the congestion report gives, since the detailed router
# resolves a few overfull cells
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(FLOW_BUILD)/reports/eco_congestion.rpt
global_connect

# the routing is a stage of its own (flow/eco_route.tcl), so that a route
# that stops is not preceded by the repair again
write_db $::env(FLOW_BUILD)/eco_repair.odb
