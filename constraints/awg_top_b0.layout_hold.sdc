# B0 top output hold for the layout stages

# Ask the sample streams for 35 ps more hold
# Flat timing takes the outputs' reference pin in a partition, whose clock path shares only the
# trunk with the output registers, so the 5% derates act on nearly the whole insertion there
# (about 34 ps at FF). The clock tree, route and ECO stages read this file after each mode's own
# constraints, so that their hold repair leaves that much. Sign-off and the hand-off files read
# only the mode's own constraints.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_output_delay {*}$core_clock -min -35 [get_ports {tx_data[*] tx_tag[*] tx_frame[*] tx_valid[*]}]
