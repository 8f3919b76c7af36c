source [file dirname [info script]]/settings.tcl

# detailed route of the whole design after the ECO's repair
read_db $::env(FLOW_BUILD)/eco_repair.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "eco_route: the database has no global route"
}

# Every signal and clock wire is destroyed and the whole design is routed
# again from the global route's guides, which the repair stage updated for
# the nets that it changed. An incremental route that kept the old wires
# stopped at the end of its first pass on DRT-1231, a pin without an access
# point, on the scan enable pin of u_lane[1].u_lane.u_scale_re.stage1_rows[45]
# whose cell, neighbours and net were unchanged (runs eco-h and eco-i; in
# eco-j the first attempt stopped the same way, and a second one with that
# net's wire destroyed could not finish in the session), and its first pass
# found as many violations as a route from scratch (34,868 at 80%, runs
# record route-r3), so keeping the old wires saved no time.
#
# Iterations 0 to ECO_ROUTE_END_ITER (8 unless make is told otherwise): in
# run eco-k iterations 0 to 8 took 2 h 33 min of 3 h 17 min and left 356
# violations, the four after them 248, and iterations 0 to 2 took 1 h 43
# min and left 6,534 (runs record route-r4). What is left stands in the
# DRC report and in sign-off's routing and lvs checks.
if {![info exists ::env(ECO_ROUTE_END_ITER)] || ![string is integer -strict $::env(ECO_ROUTE_END_ITER)]} {
  error "eco_route: ECO_ROUTE_END_ITER must be an iteration number"
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: $destroyed net wires destroyed, routed again from the guides"

detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER) -drc_report_iter_step 4 -verbose 1

# asap7's technology has no antenna rules, so this finds nothing by design
check_antennas -report_file $::env(FLOW_BUILD)/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/eco.odb

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "eco_route: after, estimated setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > \
  $::env(FLOW_BUILD)/reports/eco_electrical_after.rpt
