source [file dirname [info script]]/settings.tcl

# detailed route of the nets that the ECO's repair rebuilt
read_db $::env(FLOW_BUILD)/eco_repair.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "eco_route: the database has no global route"
}

# 12 iterations: past the eighth each takes minutes on this design for a
# few violations (runs drt-f and drt-h), and what is left stands in the DRC
# report and the decks' result
detailed_route \
  -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt -droute_end_iter 12 -verbose 1
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/eco.odb

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "eco_route: after, estimated setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > \
  $::env(FLOW_BUILD)/reports/eco_electrical_after.rpt
