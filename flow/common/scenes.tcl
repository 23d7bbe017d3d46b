# Timing scenes of both levels

# List the cell libraries of one corner
proc corner_libraries {flavour} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${flavour}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_211120.lib.gz
    }
  }
  return $files
}

# Read the constraints of both modes
# Behind the tree the port budgets count from the registers' mean arrival, so the files are read
# again once ::clock_tree_built is set.
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {[info exists ::env(LAYOUT_HOLD_SDC)]} {
    read_sdc -mode func $::env(LAYOUT_HOLD_SDC)
    read_sdc -mode shift $::env(LAYOUT_HOLD_SDC)
  }
  set_mode func
}

# Hold SLVT to the specification's 25% of the cells
# Timing repair swaps flavours freely, so every stage that repairs counts them again.
proc check_flavours {label} {
  array set flavours {R 0 L 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![regexp {^(FILLER|TAPCELL)} $master]} {
      incr flavours($flavour)
      incr cells
    }
  }
  set share [expr {100.0 * $flavours(SL) / $cells}]
  puts [format "%s: cells RVT %d LVT %d SLVT %d, SLVT %.1f%%" $label $flavours(R) $flavours(L) $flavours(SL) $share]
  if {$share > 25.0} {
    error "$label: SLVT is [format %.1f $share]% of the cells, above 25%"
  }
}

# Report setup and hold by scene
proc report_scenes {label} {
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    puts [format "%s: %-8s setup WNS %8.1f ps, TNS %8.1f ps, hold WNS %6.1f ps, TNS %7.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Repair slew, load and fan-out, scan_en included
# Both modes hold scan_en constant, which hides its slew, so the case analysis is lifted for the
# repair and set again after it.
proc repair_design_all {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
}
