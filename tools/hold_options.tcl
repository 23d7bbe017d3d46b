# Hold repair options

# Pad only the ends that miss the margin
# The tool's hold repair also pads ends that already meet its margin, to keep some slack in hand.
# With HOLD_PADDING set to 0 the repair is given -hold_missed_only, which repairs the ends below
# the margin up to it and keeps nothing more in hand. Without the setting the options are empty.
set hold_repair_options {}
if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} {
  set hold_repair_options [list -hold_missed_only]
  puts "hold repair: ends that meet the margin get no padding"
}
