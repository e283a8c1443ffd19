// Twiddle product rounded to 17 fraction bits

module complex_multiplier (
  input  logic               clk,
  input  logic signed [18:0] left_re,
  input  logic signed [18:0] left_im,
  input  logic signed [18:0] right_re,
  input  logic signed [18:0] right_im,
  output logic signed [18:0] product_re,
  output logic signed [18:0] product_im
);

  // Each of the four real products is split into 10-bit halves of both
  // operands. The rounding constant 2**16 rides in the lower sums.
  localparam logic signed [31:0] HALF = 32'sd65536;

  logic signed [18:0] left [4];
  logic signed [18:0] right [4];
  logic signed [17:0] high_high [4];
  logic signed [19:0] high_low [4];
  logic signed [19:0] low_high [4];
  logic signed [20:0] low_low [4];
  logic signed [28:0] upper [4];
  logic signed [30:0] lower [4];
  logic signed [29:0] real_upper;
  logic signed [31:0] real_lower;
  logic signed [29:0] imaginary_upper;
  logic signed [31:0] imaginary_lower;

  // Pair the operands: re*re, im*im, re*im, im*re
  assign left[0] = left_re;
  assign right[0] = right_re;
  assign left[1] = left_im;
  assign right[1] = right_im;
  assign left[2] = left_re;
  assign right[2] = right_im;
  assign left[3] = left_im;
  assign right[3] = right_re;

  // Form the partial products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      high_high[i] <= $signed(left[i][18:10]) * $signed(right[i][18:10]);
      high_low[i] <= $signed(left[i][18:10]) * $signed({1'b0, right[i][9:0]});
      low_high[i] <= $signed({1'b0, left[i][9:0]}) * $signed(right[i][18:10]);
      low_low[i] <= $signed({1'b0, left[i][9:0]}) * $signed({1'b0, right[i][9:0]});
    end
  end

  // Add the partial products of equal weight
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      upper[i] <= (29'(high_high[i]) <<< 10) + 29'(high_low[i]);
      lower[i] <= (31'(low_high[i]) <<< 10) + 31'(low_low[i]);
    end
  end

  // Combine the real and imaginary parts
  always_ff @(posedge clk) begin
    real_upper <= 30'(upper[0]) - 30'(upper[1]);
    real_lower <= 32'(lower[0]) - 32'(lower[1]) + HALF;
    imaginary_upper <= 30'(upper[2]) + 30'(upper[3]);
    imaginary_lower <= 32'(lower[2]) + 32'(lower[3]) + HALF;
  end

  // Join the halves and drop the fraction
  always_ff @(posedge clk) begin
    product_re <= 19'(((42'(real_upper) <<< 10) + 42'(real_lower)) >>> 17);
    product_im <= 19'(((42'(imaginary_upper) <<< 10) + 42'(imaginary_lower)) >>> 17);
  end

endmodule
