source [file dirname [info script]]/settings.tcl

# detailed route on M2 to M7; M8 and M9 carry only the supply grid. The
# router stops after 24 iterations, since on this design each takes minutes;
# what is left stands in its DRC report for the ECO stage and the decks
read_db $::env(FLOW_BUILD)/global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "detail_route: the database has no global route"
}

detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/detail_route_drc.rpt \
  -droute_end_iter 24 -drc_report_iter_step 8 -verbose 1

# asap7's technology has no antenna rules, so this finds nothing by design
check_antennas -report_file $::env(FLOW_BUILD)/reports/detail_route_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/detail_route.odb
