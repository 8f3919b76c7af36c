source [file dirname [info script]]/settings.tcl

# global route, then repair with its parasitics
read_db $::env(FLOW_BUILD)/cts_repair.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# the scan enable stays free, as in the tree stage
unset_case_analysis [get_ports scan_en]

# nets across the keep-out
source [file dirname [info script]]/detour.tcl
set detours [detour_keepout 0 $detour_buffer $detour_clearance $detour_step detour]
puts "global_route: $detours nets buffered round the keep-out"
detailed_placement
global_connect

pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(FLOW_BUILD)/reports/global_route_congestion.rpt
write_db $::env(FLOW_BUILD)/global_route_unrepaired.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# the worst paths with their clock arrivals, and the skew, before repair
set report $::env(FLOW_BUILD)/reports/global_route_paths.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 >> $report
report_clock_skew >> $report

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 0 -max_passes 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/reports/global_route_repair_congestion.rpt
global_connect

estimate_parasitics -global_routing
report_tns -max
report_wns -max
report_tns -min
report_wns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

write_db $::env(FLOW_BUILD)/global_route.odb
