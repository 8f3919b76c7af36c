proc cannot_run {message} {
  puts "port_skew: cannot run: $message"
  exit 2
}

if {![file readable $::env(PORT_SKEW_ODB)]} {
  cannot_run "no database $::env(PORT_SKEW_ODB)"
}
read_db $::env(PORT_SKEW_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {$::env(PORT_SKEW_SPEF) ne ""} {
  read_spef $::env(PORT_SKEW_SPEF)
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
set limit $::env(PORT_SKEW_LIMIT_PS)

# clock arrival of every flop, midway between early and late, in ps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set arrival {}
set clock_of {}
set pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macros [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $cell]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    cannot_run "$name is clocked by [llength $clocks] clocks"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  dict set arrival $name [expr {($early + $late) / 2.0}]
  dict set clock_of $name [get_name [lindex $clocks 0]]
  dict set pin_of $name [get_full_name $pin]
}
if {[dict size $arrival] == 0} {
  cannot_run "no flops with a clock arrival"
}

# insertion delay by clock
set mean {}
foreach clock [lsort -unique [dict values $clock_of]] {
  set times {}
  dict for {name clock_name} $clock_of {
    if {$clock_name eq $clock} {
      lappend times [dict get $arrival $name]
    }
  }
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set mean $clock $average
  puts [format "%s: %d flops, insertion delay min %.1f, mean %.1f, max %.1f ps at %s" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times] $corner]
  puts [format "FIGURE insertion_delay_%s_%s_min_ps %.1f" $clock $corner [tcl::mathfunc::min {*}$times]]
  puts [format "FIGURE insertion_delay_%s_%s_mean_ps %.1f" $clock $corner $average]
  puts [format "FIGURE insertion_delay_%s_%s_max_ps %.1f" $clock $corner [tcl::mathfunc::max {*}$times]]
}

# port paths
# only port ends with a port budget count, so the resets, which are bounded
# by a maximum delay without clock latency, are left out
set inputs {}
set outputs {}
foreach pattern $::env(PORT_SKEW_PORTS) {
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}
set registers {}
if {[llength $inputs]} {
  foreach path [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path startpoint_clock] ne "NULL"} {
      dict lappend registers [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]] \
        [get_full_name [get_property $path startpoint]]
    }
  }
}
if {[llength $outputs]} {
  foreach path [find_timing_paths -to $outputs -group_path_count 1000000 -endpoint_path_count 100000 \
      -unique_paths_to_endpoint] {
    if {[get_property $path endpoint_clock] ne "NULL"} {
      dict lappend registers [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]] \
        [get_full_name [get_property $path endpoint]]
    }
  }
}

# each port flop against its clock's mean arrival; clock gates and macros on
# port paths are counted only
set worst {}
set outside 0
set flops 0
set others {}
foreach name [lsort [dict keys $registers]] {
  if {$name eq ""} {
    continue
  }
  if {![dict exists $arrival $name]} {
    lappend others $name
    continue
  }
  incr flops
  set clock [dict get $clock_of $name]
  set offset [expr {[dict get $arrival $name] - [dict get $mean $clock]}]
  if {![dict exists $worst $clock] || abs($offset) > abs([dict get $worst $clock])} {
    dict set worst $clock $offset
  }
  if {abs($offset) > $limit} {
    incr outside
    set ports [lsort -unique [dict get $registers $name]]
    if {[llength $ports] > 3} {
      set ports [concat [lrange $ports 0 2] "and [expr {[llength $ports] - 3}] more"]
    }
    puts [format "  outside: %s (%s) at %+.1f ps from the %s mean, ports %s" [dict get $pin_of $name] $clock $offset \
      $clock [join $ports " "]]
  }
}
if {$flops == 0} {
  cannot_run "no flop on a path of the ports $::env(PORT_SKEW_PORTS)"
}
puts "$flops flops on port paths, [llength $others] clock gates or macros on port paths not judged"
dict for {clock offset} $worst {
  puts [format "FIGURE port_skew_%s_%s_ps %.1f" $clock $corner $offset]
}
if {$outside} {
  puts "port_skew: FAIL, $outside port flops more than $limit ps from their clock's mean arrival at $corner"
  exit 1
}
puts "port_skew: PASS, every port flop within $limit ps of its clock's mean arrival at $corner"
