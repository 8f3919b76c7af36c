# the supply straps on the top supply layer as the grid stage laid them,
# one line each: "strap NET LAYER XMIN YMIN XMAX YMAX" in um
# The grid stage's log names the straps it asked for; the database holds
# the ones that pdngen laid, which can be fewer (run signoff-o: two of the
# five straps of every M9 bundle were not laid, and sign-off's drop
# analysis found feed points on no wire).
read_db $::env(STRAPS_ODB)
set block [ord::get_db_block]
set layer $::env(STRAPS_LAYER)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "m9_straps: no net $name"
    exit 1
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      puts [format "strap %s %s %.3f %.3f %.3f %.3f" $name $layer \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      incr count
    }
  }
  puts "m9_straps: $name $count straps"
}
