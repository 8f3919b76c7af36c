read_db $::env(VIEWS_ODB)
set output $::env(VIEWS_OUTPUT)

switch $::env(VIEWS_VIEW) {
  netlist {
    # taps, decaps and fillers have no signal pin and stay out of the
    # integration netlist
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {!$signals} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $output
  }

  physical_netlist {
    # every cell, fill, taps and decaps included, with the supply pins
    # connected, for a chip-level LVS
    write_verilog -include_pwr_gnd $output
  }

  abstract {
    # every layer the block uses is closed over its whole outline, so the
    # chip's router passes over it on none of them
    write_abstract_lef -bloat_occupied_layers $output
  }

  parasitics {
    if {![design_is_routed]} {
      error "views: $::env(VIEWS_ODB) is not fully routed, so it has no parasitics to extract"
    }

    # the platform has one set of extraction rules, which serves every corner
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output
    if {![file exists $output]} {
      error "views: extraction wrote no $output"
    }
  }

  default {
    error "views: no view $::env(VIEWS_VIEW)"
  }
}
