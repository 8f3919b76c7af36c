if {![file readable $::env(GATE_ODB)]} {
  puts "write_netlist: cannot run: no database $::env(GATE_ODB)"
  exit 2
}
read_db $::env(GATE_ODB)

# fill, tap and decap cells have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(GATE_NETLIST)
