// Tie-high cell, ASAP7 cell view

module tie_high (
  output high
);

  TIEHIx1_ASAP7_75t_R u_cell (
    .H(high)
  );

endmodule
