# Port registers and their clock arrivals, for the tree stage and the ECO.
# Needs net_driver (flow/detour.tcl) and propagated clocks.

# ports whose budgets count from their clock's mean register arrival
set port_inputs {in_* out_ready reg_req reg_write reg_addr* reg_wdata*}
set port_outputs {in_ready out_valid out_last out_data* reg_ack reg_rdata* reg_irq}

# the clock pins of the scan registers on a path from an input port or to
# an output port
proc port_register_clock_pins {} {
  set ends {}
  foreach path [find_timing_paths -from [get_ports $::port_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -to [get_ports $::port_outputs] -group_path_count 100000 \
      -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path startpoint]] 1
  }
  set clock_pins {}
  foreach name [dict keys $ends] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin ne "" && [string match SDFH* [[[$clock_pin instance] cell] name]]} {
      dict set clock_pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $clock_pins]
}

# each clock's mean late arrival at its scan registers, in ps
proc register_mean_arrivals {clocks} {
  set means {}
  foreach clock $clocks {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
      if {[string match SDFH* [[[$pin instance] cell] name]] && [get_name [get_property $pin clocks]] eq $clock} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    if {$count == 0} {
      error "port_clock: no register on clock $clock"
    }
    dict set means $clock [expr {$total / $count}]
  }
  return $means
}

# port registers later than their clock's mean by more than the margin,
# grouped by the instance that drives their clock pin: a dict of driver
# name to the offsets of its port registers, in ps
proc late_port_registers {margin} {
  set means [register_mean_arrivals {clk reg_clk}]
  set offsets {}
  foreach name [port_register_clock_pins] {
    set pin [get_pins $name]
    set clock [get_name [get_property $pin clocks]]
    set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq ""} {
      error "port_clock: no driver on the clock net of $name"
    }
    dict lappend offsets [[$driver getInst] getName] $offset
  }
  set late {}
  dict for {driver values} $offsets {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean > $margin} {
      dict set late $driver $values
    }
  }
  return $late
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

# the nets below a net, through buffers, the net itself included
proc buffer_tree_nets {net} {
  set nets {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_clock_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# the nets of one clock domain: the buffer tree below the net at the head
# of the buffer chain above the given net (the clock port's net, or a
# clock gate's output)
proc clock_domain_nets {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [buffer_tree_nets $net]
}

# The tree stage balances port registers on placement estimates, which
# read a long clock wire too fast (runs record route-r6: 28.6 ps against
# 76.4 ps with global-route parasitics on the wire to the late output
# buffer registers). On the routed database the buffer that clocks late
# port registers is hung on another net of the same clock domain: the one
# with a sink within the reach whose arrival, plus the weight for each um
# from that sink, comes nearest the arrival that brings the group's mean to
# its clock's mean. Returns the number of buffers moved.
proc rehang_late_port_registers {margin reach weight} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name offsets} [late_port_registers $margin] {
    set late [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set inst [$block findInst $name]
    if {![is_clock_buffer $inst]} {
      puts [format "port_clock: %d port registers %.1f ps late behind %s, which is no buffer; left" \
        [llength $offsets] $late $name]
      continue
    }
    set input [$inst findITerm A]
    set current [$input getNet]
    set arrival [get_property [get_pins $name/A] arrival_max_rise]
    set target [expr {$arrival - $late}]
    lassign [$input getAvgXY] found ix iy
    # the buffer's own subtree is no candidate
    set below {}
    foreach net [buffer_tree_nets [[$inst findITerm Y] getNet]] {
      dict set below [$net getName] 1
    }
    set best ""
    set best_cost [expr {abs($late)}]
    foreach net [clock_domain_nets $current] {
      if {$net eq $current || [dict exists $below [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $ix) + abs($y - $iy)) / 1000.0}]
        if {$distance > $reach} {
          continue
        }
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set estimate [expr {[get_property [get_pins $sink] arrival_max_rise] + $weight * $distance}]
        set cost [expr {abs($estimate - $target)}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_sink $sink
          set best_estimate $estimate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts [format "port_clock: %d port registers %.1f ps late behind %s; no net within %.0f um comes nearer" \
        [llength $offsets] $late $name $reach]
      continue
    }
    $input disconnect
    $input connect $best
    incr moved
    puts [format "port_clock: %s (%d port registers %.1f ps late) moved from %s to %s, beside %s (%.1f um),\
      input arrival %.1f ps, estimate %.1f ps, target %.1f ps" $name [llength $offsets] $late [$current getName] \
      [$best getName] $best_sink $best_distance $arrival $best_estimate $target]
  }
  return $moved
}

# the worst offset of a port register from its clock's mean, in ps
proc worst_port_register_offset {} {
  set means [register_mean_arrivals {clk reg_clk}]
  set worst 0.0
  foreach name [port_register_clock_pins] {
    set pin [get_pins $name]
    set offset [expr {[get_property $pin arrival_max_rise] - [dict get $means [get_name [get_property $pin clocks]]]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
