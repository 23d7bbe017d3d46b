# Top supply straps

source flow/common/platform.tcl

read_db $results_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer_name $::env(STRAP_LAYER)

# List the die and every strap of the supply nets on the layer
# A via's boxes are skipped, so only the straps that the generator drew remain.
set die [$block getDieArea]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
  }
  puts "straps: [$net getName] has $count straps on $layer_name"
}
if {[llength $straps] == 0} {
  error "straps: no supply strap on $layer_name in $::env(STAGE)"
}

# Write them by net and from west to east
proc microns {values} {
  global dbu
  lmap value $values {format %.4f [expr {$value / double($dbu)}]}
}
set out [open $::env(STRAPS_FILE) w]
puts $out "# $layer_name supply straps of $design in $::env(STAGE), in um; written by flow/top/supply_straps.tcl"
puts $out "kind,net,x_min,y_min,x_max,y_max"
puts $out [join [list die {} {*}[microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] ,]
foreach strap [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $straps]]] {
  puts $out [join [list strap [lindex $strap 0] {*}[microns [lrange $strap 1 end]]] ,]
}
close $out
puts "straps: wrote $::env(STRAPS_FILE)"
