source [file dirname [info script]]/settings.tcl

# detailed route on M2 to M7; M8 and M9 carry only the supply grid. The
# router stops after 8 iterations: in run drt-f (runs record route-r2) the
# first five took about 2 h 10 min on 10 threads and left 199 violations,
# the next three 97, and each later one 3 to 10 minutes for a few less. What is
# left stands in its DRC report and is taken up by the ECO stage's own
# detailed route over the whole design
read_db $::env(FLOW_BUILD)/global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "detail_route: the database has no global route"
}

detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/detail_route_drc.rpt \
  -droute_end_iter 8 -drc_report_iter_step 4 -verbose 1

# asap7's technology has no antenna rules, so this finds nothing by design
check_antennas -report_file $::env(FLOW_BUILD)/reports/detail_route_antennas.rpt
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/detail_route.odb
