# one corner a session, since with several corners loaded the model of a fast
# corner takes its clock-to-output delays from the slow one
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: a timing model needs exactly one corner, not '$corner'"
}

# parasitics
switch $::env(VIEWS_PARASITICS) {
  spef {
    utl::teeStringBegin
    read_spef $::env(VIEWS_SPEF)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING (STA|ORD)-\d+} $messages]} {
      error "views: $::env(VIEWS_SPEF) does not match $::env(VIEWS_ODB)"
    }
  }
  placement {
    puts "views: the $corner model rests on placement estimates of the wires, not on extracted parasitics"
    estimate_parasitics -placement
  }
  default {
    error "views: no parasitics source $::env(VIEWS_PARASITICS)"
  }
}

write_timing_model -library_name pme_engine_$corner -cell_name pme_engine $::env(VIEWS_OUTPUT)
