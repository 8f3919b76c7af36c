set platform $::env(PLATFORM_DIR)

if {$::env(POWER_ODB) ne ""} {
  read_db $::env(POWER_ODB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
}

# typical corner, with the flow's libraries and constraints
set ::clock_tree_built 1
source $::env(FLOW_DIR)/corners.tcl
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_ODB) ne ""} {
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power

if {$::env(POWER_INSTANCES) ne ""} {
  report_power -instances [get_cells *] > $::env(POWER_INSTANCES)
}
