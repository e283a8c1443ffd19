// Tie-low cell, ASAP7 cell view

module tie_low (
  output low
);

  TIELOx1_ASAP7_75t_R u_cell (
    .L(low)
  );

endmodule
