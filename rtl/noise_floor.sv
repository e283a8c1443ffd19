// Noise floor of the satellite

module noise_floor (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        power_valid,
  input  logic        power_first,
  input  logic        power_last,
  input  logic [59:0] powers,
  input  logic [5:0]  exponent,
  output logic [21:0] floor_key
);

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [15:0] pair_lower;
  logic [15:0] pair_upper;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [16:0] sum;
  logic        lower_done;
  logic [16:0] total_lower;
  logic        total_carry;
  logic [11:0] total_upper;
  logic        total_done;
  logic [28:0] total;
  logic        zeros_done;
  logic [4:0]  zeros;
  logic [4:0]  zeros_next;
  logic        bin_done;
  logic [21:0] bin_key;
  logic [14:0] mantissa;
  logic [6:0]  bin_exponent;

  // Pace the bin's sum through the stages
  // A bin whose powers are all 0 is left out of the floor, because its key
  // of 0 would mark every candidate detected.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      lower_done <= 1'b0;
      total_done <= 1'b0;
      zeros_done <= 1'b0;
      bin_done <= 1'b0;
    end else begin
      pair_valid <= power_valid;
      sum_valid <= pair_valid;
      lower_done <= sum_valid & sum_last;
      total_done <= lower_done;
      zeros_done <= total_done;
      bin_done <= zeros_done & (zeros != 5'd31);
    end
  end

  // Add the lanes in pairs, then the pairs
  always_ff @(posedge clk) begin
    pair_first <= power_first;
    pair_last <= power_last;
    pair_lower <= {1'b0, powers[14:0]} + {1'b0, powers[29:15]};
    pair_upper <= {1'b0, powers[44:30]} + {1'b0, powers[59:45]};
    sum_first <= pair_first;
    sum_last <= pair_last;
    sum <= {1'b0, pair_lower} + {1'b0, pair_upper};
  end

  // Accumulate the 16,384 powers of the bin
  // The upper twelve bits take the carry of the lower seventeen a cycle later, to keep the adder short.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first)
        {total_carry, total_lower} <= {1'b0, sum};
      else
        {total_carry, total_lower} <= {1'b0, total_lower} + {1'b0, sum};
    end else begin
      total_carry <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_first)
      total_upper <= 12'd0;
    else
      total_upper <= total_upper + {11'd0, total_carry};
  end

  assign total = {total_upper, total_lower};

  // Count the zeros above the leading one
  always_comb begin
    zeros_next = 5'd31;
    for (int i = 0; i < 29; i++) begin
      if (total[i])
        zeros_next = 5'(28 - i);
    end
  end

  always_ff @(posedge clk) begin
    if (total_done)
      zeros <= zeros_next;
  end

  // Form the floor key from the leading fifteen bits
  assign mantissa = 15'((total << zeros) >> 14);
  assign bin_exponent = {exponent, 1'b0} + 7'd28 - {2'd0, zeros};

  always_ff @(posedge clk) begin
    if (zeros_done)
      bin_key <= {bin_exponent, mantissa};
  end

  // Keep the smallest floor key of the satellite
  always_ff @(posedge clk) begin
    if (clear)
      floor_key <= 22'h3FFFFF;
    else if (bin_done && bin_key < floor_key)
      floor_key <= bin_key;
  end

endmodule
