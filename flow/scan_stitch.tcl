source [file dirname [info script]]/settings.tcl

# scan stitching by location, after placement
# chains 0 to 7 take the clk flops, cut from one walk over the die into
# lengths that differ by one at most; chain 8 takes the
# reg_clk flops. Synchronizer and reset flops have no scan twin and are in
# no chain. SDFHx1 has only QN, so every stage inverts: the scan shift
# simulation expects a bit to leave a chain of n flops inverted n times.
read_db $::env(FLOW_BUILD)/place.odb
source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells

# the source port of a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan_stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# serpentine walk: strips of strip_height, left to right, then right to left
proc walk {insts strip_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# flops behind one clock gate share a subtree, so a chain walks each gate's
# flops in turn, which keeps the skew on most shift paths to that of one
# subtree; the groups are visited in the order of a walk over their centers
proc walk_groups {insts fine_strip coarse_strip} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centers {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $members]
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set strip [expr {int($cy / $coarse_strip)}]
    lappend centers [list $strip [expr {$strip % 2 ? -$cx : $cx}] $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $centers]]] {
    lappend ordered {*}[walk [dict get $groups [lindex $item 2]] $fine_strip]
  }
  puts "scan_stitch: [dict size $groups] clock groups"
  return $ordered
}

set strip_height [expr {round(8 * $row_height * 1000)}]
set group_strip [expr {round(80 * $row_height * 1000)}]
set clk_flops [walk_groups [dict get $domains clk] $strip_height $group_strip]
set reg_flops [walk_groups [dict get $domains reg_clk] $strip_height $group_strip]
set clk_chains 8
set total [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains $reg_flops

# a scan output's port buffer is fed by the tie cell until its chain ends
proc port_buffer_input {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan_stitch: no buffer drives $port"
}

set chain 0
foreach flops $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName]/SI is already connected"
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $qn connect $previous
    }
  }
  set buffer_input [port_buffer_input $block "scan_out\[$chain\]"]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts [format "scan_stitch: chain %d, %d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}

# tie cells that fed only the scan outputs are gone with them
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "scan_stitch: [$inst getName] fed nothing else and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# port buffers and the scan enable's tree
# the enable is left free here, so that it is buffered and so that the
# clock tree stage repairs hold on the shift paths; signoff holds it by case
# analysis in each mode
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/stitch.odb

# the chains as stitched, for the scan shift simulation
set file [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
set chain 0
foreach flops $chains {
  puts $file "chain $chain [llength $flops]"
  foreach inst $flops {
    puts $file "  [$inst getName]"
  }
  incr chain
}
close $file
