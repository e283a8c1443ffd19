// Power key

module power_key (
  input  logic [14:0] power,
  input  logic [5:0]  exponent,
  output logic [21:0] key
);

  logic [3:0]  zeros;
  logic [14:0] mantissa;
  logic [6:0]  key_exponent;

  // Count the zeros above the leading one
  always_comb begin
    zeros = 4'd15;
    for (int i = 0; i < 15; i++) begin
      if (power[i])
        zeros = 4'(14 - i);
    end
  end

  // Normalize to the leading one
  assign mantissa = power << zeros;

  // Add the power exponent X = 2E to the leading-one position plus 14
  assign key_exponent = {exponent, 1'b0} + 7'd28 - {3'd0, zeros};

  assign key = (power == 15'd0) ? 22'd0 : {key_exponent, mantissa};

endmodule
