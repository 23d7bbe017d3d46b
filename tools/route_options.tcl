# Route stage options

# Leave out the buffering against crosstalk where the flow asks
# The tool's design repair also buffers nets into hardened blocks and wires over them so that
# switching neighbours cannot slow their edges, which no sign-off limit asks for. With
# CROSSTALK_BUFFERS set to 0 that buffering is switched off, and the database keeps the switch
# for the ECO and finish stages.
if {[info exists ::env(CROSSTALK_BUFFERS)] && !$::env(CROSSTALK_BUFFERS)} {
  set_signoff_parts -noise_cures 0
  puts "route: no buffering against crosstalk"
}
