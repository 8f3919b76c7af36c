source [file dirname [info script]]/settings.tcl

# filler, supplies and the final views, written before any extraction
read_db $::env(FLOW_BUILD)/eco.odb
set block [ord::get_db_block]

filler_placement $filler_cells
global_connect
check_placement -verbose

set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "finish: $fill filler cells"

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v
