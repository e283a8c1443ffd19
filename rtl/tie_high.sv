// Tie-high cell

module tie_high (
  output logic high
);

  assign high = 1'b1;

endmodule
