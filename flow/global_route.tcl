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
# a net whose driver and far sinks face each other across the keep-out has
# no legal pattern route, and the router takes dozens of slow iterations to
# find the way round. Its far sinks get a buffer just past the keep-out's
# nearer corner, so that both halves route as plain L shapes.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set kx0 [$keepout xMin]
set kx1 [$keepout xMax]
set ky0 [$keepout yMin]
set ky1 [$keepout yMax]
set clearance [expr {round($detour_clearance * 1000)}]
set detours 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set across_x [expr {$dy > $ky0 && $dy < $ky1 && ($dx < $kx0 || $dx > $kx1)}]
  set across_y [expr {$dx > $kx0 && $dx < $kx1 && ($dy < $ky0 || $dy > $ky1)}]
  if {!$across_x && !$across_y} {
    continue
  }
  set far {}
  set total 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$across_x && $y > $ky0 && $y < $ky1 && (($dx < $kx0 && $x > $kx1) || ($dx > $kx1 && $x < $kx0))} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set total [expr {$total + $y}]
    } elseif {$across_y && $x > $kx0 && $x < $kx1 && (($dy < $ky0 && $y > $ky1) || ($dy > $ky1 && $y < $ky0))} {
      lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set total [expr {$total + $x}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set middle [expr {($total / [llength $far] + ($across_x ? $dy : $dx)) / 2}]
  if {$across_x} {
    set bx [expr {$dx < $kx0 ? $kx1 + $clearance : $kx0 - $clearance}]
    set by [expr {$middle < ($ky0 + $ky1) / 2 ? $ky0 - $clearance : $ky1 + $clearance}]
  } else {
    set by [expr {$dy < $ky0 ? $ky1 + $clearance : $ky0 - $clearance}]
    set bx [expr {$middle < ($kx0 + $kx1) / 2 ? $kx0 - $clearance : $kx1 + $clearance}]
  }
  insert_buffer -buffer_cell $detour_buffer -load_pins [get_pins $far] \
    -location [list [expr {$bx / 1000.0}] [expr {$by / 1000.0}]] \
    -buffer_name detour_$detours -net_name detour_$detours
  incr detours
}
puts "global_route: $detours nets buffered round the keep-out"
detailed_placement
global_connect

pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(FLOW_BUILD)/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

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
