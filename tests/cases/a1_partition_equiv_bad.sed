# Rounding inputs of the A1 partition tied low again, as in A0
/TIEHIx1/!s/(a1_round_high)/(1'b0)/g
