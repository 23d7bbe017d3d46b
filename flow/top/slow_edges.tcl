# Slow edges at the top's cells

source flow/common/platform.tcl
source flow/top/config.tcl
source flow/top/views.tcl
source flow/top/scenes.tcl

# Open the final top on its extracted wires
open_top_scenes 7_final
set ::clock_tree_built 1
read_spef $results_dir/7_final.spef
set_mode func

# Count the cell inputs whose slowest edge at SS passes each mark
# The first mark is the route repair's own threshold for a slow edge. The partitions' pins are
# left out, since their views give no wire inside.
set marks {71.3 100 150}
set over [dict create]
foreach mark $marks {
  dict set over $mark 0
}
set total 0
set worst 0.0
set worst_pin ""
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $partition_cell} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    incr total
    set slew [get_property $pin slew_max]
    foreach mark $marks {
      if {$slew > $mark} {
        dict incr over $mark
      }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$total == 0} {
  error "slow edges: no cell input found in $results_dir/7_final.odb"
}
set counts [lmap mark $marks {format "%d over %s ps" [dict get $over $mark] $mark}]
puts [format "slow edges: %s, %d cell inputs at SS: %s, worst %.1f ps at %s" $results_dir $total \
  [join $counts {, }] $worst $worst_pin]
