source [file dirname [info script]]/settings.tcl

# detailed route on M2 to M7; M8 and M9 carry only the supply grid. This
# route only gives the ECO's repair its extracted parasitics: the ECO's own
# route (flow/eco_route.tcl) destroys every wire and routes the whole design
# again from the guides. So the router stops after its first pass, which
# routes every net with the violations that a first pass leaves; in run
# drt-h the passes after it took 1 h 50 min of its 2 h 19 min and changed
# the wire length by 0.3% (1,116,120 to 1,112,563 um) and the vias by 1.3%.
# The violations stand in its DRC report.
read_db $::env(FLOW_BUILD)/global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "detail_route: the database has no global route"
}

detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/detail_route_drc.rpt \
  -droute_end_iter 0 -verbose 1

# asap7's technology has no antenna rules, so this finds nothing by design
check_antennas -report_file $::env(FLOW_BUILD)/reports/detail_route_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/detail_route.odb
