source [file dirname [info script]]/settings.tcl

# detailed route of the nets that the ECO changed
# a retry (see below) starts from the database that the stopped attempt
# wrote, with the wires round the failing pin removed
if {[info exists ::env(ECO_ROUTE_RETRY)] && $::env(ECO_ROUTE_RETRY) ne ""} {
  read_db $::env(ECO_ROUTE_RETRY)
} else {
  read_db $::env(FLOW_BUILD)/eco_repair.odb
}
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![grt::have_routes]} {
  error "eco_route: the database has no global route"
}
if {![info exists ::env(ECO_ROUTE_END_ITER)] || ![string is integer -strict $::env(ECO_ROUTE_END_ITER)]} {
  error "eco_route: ECO_ROUTE_END_ITER must be an iteration number"
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
puts "eco_route: $open nets without a wire"

# An incremental route can stop on DRT-1231 (a pin without an access
# point) at a cell that the ECO did not touch, as in runs eco-h, eco-i and
# signoff-o (u_out_buffer.g_entry[6].entry[80]$_DFF_P_/D, in the second
# optimization iteration). The router's error carries only the message
# number, so its output is captured with tee and the pin is read from it.
# The nets of that pin's cell and of the cells beside it in its row (the
# cell's outline widened by 1 um each side) then lose their wires, which
# makes the router compute their access points afresh. The router's state
# after an error is not trusted: the database is written to
# eco_route_retry.odb and the stage exits with code 3, and make runs the
# stage again on that database (flow/flow.mk, up to four attempts). A
# failure that names no pin, or leaves no wire to free, stops the stage.
proc eco_free_around {block name margin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: DRT-1231 names $name, which is not in the design"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y0 [expr {[$box yMin] + 1}]
  set y1 [expr {[$box yMax] - 1}]
  set freed {}
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {[$b xMax] <= $x0 || [$b xMin] >= $x1 || [$b yMax] <= $y0 || [$b yMin] >= $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend freed [$net getName]
      }
    }
  }
  return $freed
}
if {$open} {
  set drt_log ""
  if {[catch {
    # tee expands its command as a list, without substitution
    tee -variable drt_log [list detailed_route \
      -output_drc $::env(FLOW_BUILD)/reports/eco_drc.rpt \
      -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1]
  } message]} {
    if {![regexp {DRT-1231} "$message $drt_log"]} {
      error "eco_route: $message"
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $drt_log]
    if {![llength $pins]} {
      error "eco_route: DRT-1231 without a pin name in the router's output"
    }
    set margin [[ord::get_db_tech] getDbUnitsPerMicron]
    set freed {}
    foreach {match pin} $pins {
      # the router prints the database name, escapes and all
      set name [regsub {/[^/]+$} $pin {}]
      lappend freed {*}[eco_free_around $block $name $margin]
    }
    if {![llength $freed]} {
      error "eco_route: DRT-1231 at [lindex $pins 1], and no wire near its cell to free"
    }
    puts "eco_route: stopped on DRT-1231 at [lindex $pins 1];\
      [llength $freed] wires freed: [join $freed { }]"
    write_db $::env(FLOW_BUILD)/eco_route_retry.odb
    exit 3
  }
} else {
  puts "eco_route: nothing to route"
}

# asap7's technology has no antenna rules, so this finds nothing by design
check_antennas -report_file $::env(FLOW_BUILD)/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}

write_db $::env(FLOW_BUILD)/eco.odb
