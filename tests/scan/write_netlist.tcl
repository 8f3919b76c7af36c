read_db $::env(SCAN_ODB)

# fill, tap and decap cells have supply pins only and no model to simulate
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && [$master getType] ne "BLOCK"} {
      lappend physical [$master getName]
    }
  }
}
puts "write_netlist: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
