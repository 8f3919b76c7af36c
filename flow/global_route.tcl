source [file dirname [info script]]/settings.tcl

# global route
read_db $::env(FLOW_BUILD)/cts_repair.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# the scan enable stays free, as in the tree stage
unset_case_analysis [get_ports scan_en]

# nets across the keep-out
source [file dirname [info script]]/detour.tcl
route_adjustments
set detours [detour_keepout 0 $detour_buffer $detour_clearance $detour_step detour]
puts "global_route: $detours nets buffered round the keep-out"
set sides [detour_sides $detour_buffer $detour_clearance $detour_step sides]
puts "global_route: $sides nets with sinks beside opposite sides of the keep-out buffered at its corners"
detailed_placement
global_connect

pin_access
# Overflow left after the last iteration does not stop the flow: the guides
# are kept, the congestion report lists each overflowed gcell, and the
# detailed route and sign-off's routing check show what it costs. The
# stage prints the report's marker count, so that its log states it.
set congestion $::env(FLOW_BUILD)/reports/global_route_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 100 -verbose -allow_congestion \
  -congestion_report_file $congestion
if {[file exists $congestion]} {
  set stream [open $congestion]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "global_route: $markers congestion markers in $congestion"
} else {
  puts "global_route: no congestion report written, no overflow left"
}

# Timing is not repaired here. With global-route parasitics every change is
# routed again incrementally, and on this design the hold repair ran for
# over 25 minutes without finishing its first pass (runs record route-r2);
# setup and hold are repaired in the ECO stage on the routed database with
# extracted parasitics.
write_db $::env(FLOW_BUILD)/global_route.odb

# the worst paths with their clock arrivals, and the slack, for the record
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set report $::env(FLOW_BUILD)/reports/global_route_paths.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 > $report
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > \
  $::env(FLOW_BUILD)/reports/global_route_electrical.rpt
