// Predistorter rounding tie

module awg_round_tie (
  output logic round_bit
);

  // Keep the kit tie cell as the driver, so that a metal change can move the net to a tie-high
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(round_bit)
  );

endmodule
