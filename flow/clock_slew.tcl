# Clock slew repair on the routed database, for the ECO.
# Needs net_driver and group_centre (flow/detour.tcl), propagated clocks and
# parasitics.
#
# The specification bounds the slew at every register clock pin (60 ps at
# TT). The tree stage repeats only sinks farther than its reach from their
# driver, by placement estimates; on the first detailed route of run
# signoff-n (run ir-n) 154 register clock pins were still over the limit
# at TT, up to 155.3 ps; the six worst groups hang on leaf nets that span
# 23 to 89 um round the keep-out's south-west corner, their buffers up to
# 47 um from the registers (runs record route-r7). Here each clock net
# with register clock pins over the limit, by their late slew with the
# extracted parasitics at the slowest corner loaded, gets a buffer at the
# centre of each group of those pins (squares of the reach), which then
# drives them.

# the late slew of a pin over the loaded corners, in ps
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# returns the number of buffers inserted
proc repair_clock_slew {limit reach buffer prefix} {
  set block [ord::get_db_block]
  set span [expr {round($reach * 1000)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]] && [net_driver $net] ne ""} {
      lappend nets $net
    }
  }
  set added 0
  set pins_over 0
  set worst 0.0
  foreach net $nets {
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/CLK"]
      set slew [expr {[pin_slew $pin] * 1.0}]
      if {$slew <= $limit} {
        continue
      }
      incr pins_over
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] found x y
      dict lappend groups "[expr {$x / $span}],[expr {$y / $span}]" [list $pin $x $y]
    }
    dict for {key members} $groups {
      set pins [lmap member $members {lindex $member 0}]
      lassign [group_centre $members] gx gy
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [expr {$gx / 1000.0}] [expr {$gy / 1000.0}]] \
        -buffer_name ${prefix}_$added -net_name ${prefix}_$added
      incr added
    }
  }
  puts [format "clock_slew: %d register clock pins over %.1f ps (worst %.1f ps), %d buffers" \
    $pins_over $limit $worst $added]
  return $added
}
