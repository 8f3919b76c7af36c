set root [file normalize [file dirname [info script]]/..]

# ports of the interface document's port table, each bus from the bit
# written first
proc specified_pins {document} {
  set channel [open $document]
  set lines [split [read $channel] \n]
  close $channel

  set start [lsearch -exact $lines Ports]
  if {$start < 0 || ![regexp {^-+$} [lindex $lines $start+1]]} {
    error "views: no port table in $document"
  }
  set pins {}
  for {set i [expr {$start + 2}]} {$i < [llength $lines] - 1} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^[-~=]+$} [lindex $lines $i+1]] && $line ne ""} {
      break
    }
    if {![regexp {^   \* - ``(\w+)(?:\[(\d+):(\d+)\])?``$} $line -> name first last]} {
      continue
    }
    if {$first eq ""} {
      lappend pins $name
      continue
    }
    set step [expr {$first > $last ? -1 : 1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend pins $name\[$bit\]
    }
  }
  if {![llength $pins]} {
    error "views: the port table of $document lists no ports"
  }
  return $pins
}

# the text before the first pin, each PIN block by name, the names in file
# order, the supply pins, and the text after the last pin
proc read_abstract {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set head {}
  set tail {}
  set blocks {}
  set names {}
  set supplies {}
  set pin ""
  foreach line $lines {
    if {$pin ne ""} {
      dict lappend blocks $pin $line
      if {[regexp {^\s+USE\s+(POWER|GROUND)\s*;} $line]} {
        lappend supplies $pin
      }
      if {[regexp {^  END (\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
      }
    } elseif {[regexp {^  PIN (\S+)\s*$} $line -> pin]} {
      if {[llength $tail]} {
        error "views: pin $pin of $file stands apart from the other pins"
      }
      if {[dict exists $blocks $pin]} {
        error "views: pin $pin appears twice in $file"
      }
      dict lappend blocks $pin $line
      lappend names $pin
    } elseif {[llength $names]} {
      lappend tail $line
    } else {
      lappend head $line
    }
  }
  if {$pin ne ""} {
    error "views: pin $pin of $file has no END"
  }
  return [list $head $blocks $names $supplies $tail]
}

# the pins that the abstract must list, in order: the specified ports, then
# its supply pins as written
proc expected_order {file} {
  global root
  lassign [read_abstract $file] head blocks names supplies tail
  set specified [specified_pins $root/doc/interface.rst]
  foreach pin $names {
    if {$pin ni $specified && $pin ni $supplies} {
      error "views: $file has a pin $pin that the interface document does not list"
    }
  }
  foreach pin $specified {
    if {$pin ni $names} {
      error "views: $file has no pin $pin"
    }
  }
  return [concat $specified $supplies]
}

proc order_abstract {file output} {
  global root
  lassign [read_abstract $file] head blocks names supplies tail

  # the flow places the edges' pins from its own lists, which must follow the
  # interface document too
  source $root/flow/settings.tcl
  set listed [concat $south_clock_pins $west_pins $east_pins $south_pins]
  set documented {}
  foreach pin [specified_pins $root/doc/interface.rst] {
    set port [regsub {\[\d+\]$} $pin {}]
    if {$port ne [lindex $documented end]} {
      lappend documented $port
    }
  }
  if {$listed ne $documented} {
    error "views: the pin lists of the flow settings ($listed) differ from the interface document ($documented)"
  }

  set channel [open $output w]
  puts $channel [join $head \n]
  foreach pin [expected_order $file] {
    puts $channel [join [dict get $blocks $pin] \n]
  }
  puts $channel [join $tail \n]
  close $channel
}

proc check_abstract {file} {
  lassign [read_abstract $file] head blocks names supplies tail
  set expected [expected_order $file]
  set position 0
  foreach pin $names want $expected {
    incr position
    if {$pin ne $want} {
      error "views: pin $position of $file is $pin, where the interface document puts $want"
    }
  }
  puts "views: the [llength $names] pins of $file follow the interface document"
}

lassign $argv command file output
set failed [catch {
  switch $command {
    order { order_abstract $file $output }
    check { check_abstract $file }
    default { error "views: usage: views_pins.tcl order WRITTEN OUTPUT | check ABSTRACT" }
  }
} message]
if {$failed} {
  puts stderr $message
  exit 1
}
