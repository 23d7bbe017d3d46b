# Crosstalk estimate with timing windows

# Clear the estimate
if {$crosstalk_window eq "off"} {
  set_signoff_aim -off
  set_signoff_parts -reset
  return
}

# Estimate crosstalk alone
# The aim also forecasts sign-off with terms fitted to it rather than taken from the wires: a
# share on late data, an early factor, stacked inputs and port delays that grow with the period.
# Share and early at 1, stacks and ports at 0 and the fitted terms off leave only what switching
# neighbours add. Under the aim, virtual clocks would also follow the tree, which is no crosstalk,
# so that part is off too.
set_signoff_aim -coupling $crosstalk_factor -share 1 -early 1 -stacks 0 -ports 0
set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms $crosstalk_window
set parts [get_signoff_parts]
puts "crosstalk window: set_signoff_aim [get_signoff_aim], set_signoff_parts $parts"

# Stop unless the fitted terms are off
# They act only beside the crosstalk terms, so the reading without crosstalk cannot show them.
if {![dict exists $parts -fitted_terms] || [dict get $parts -fitted_terms] != 0} {
  error "crosstalk window: the fitted terms are not off (set_signoff_parts $parts)"
}
