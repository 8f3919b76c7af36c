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
# report and the decks' result.
#
# On a routed block the router can stop on DRT-1231, a pin without an
# access point, on a net that was not touched and whose cell and neighbours
# are unchanged (runs eco-h and eco-i, both on the scan enable pin of
# u_lane[1].u_lane.u_scale_re.stage1_rows[45], runs record route-r3). The
# old wire of that pin's net is then destroyed and the route run again, up
# to four times.
set attempt 0
while {1} {
  incr attempt
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt -droute_end_iter 12 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
    error "eco_route: detailed route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: no cell $inst_name for the pin without access point"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "eco_route: attempt $attempt stopped on $inst_name/$pin_name, net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/eco.odb

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts [format "eco_route: after, estimated setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators > \
  $::env(FLOW_BUILD)/reports/eco_electrical_after.rpt
