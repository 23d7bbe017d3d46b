// Predistorter rounding tie

module awg_round_tie (
  output logic round_bit
);

  // Drive the rounding input high
  // The predistorter output then rounds half up, as in revision A1.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(round_bit)
  );

endmodule
