# Extraction options

# List every coupling by its pair of nets
# Without -pairs the extraction keeps only part of the coupling as capacitors between nets and
# adds the rest to each net's ground capacitance, where a factor on the couplings cannot reach it.
# Each net's total capacitance is the same either way.
lappend extraction_options -pairs
