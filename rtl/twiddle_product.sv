// Butterfly term times twiddle

module twiddle_product (
  input  logic               clk,
  input  logic signed [9:0]  value_re,
  input  logic signed [9:0]  value_im,
  input  logic signed [10:0] value_sum,
  input  logic signed [18:0] twiddle_re,
  input  logic signed [19:0] twiddle_sum,
  input  logic signed [19:0] twiddle_difference,
  output logic signed [27:0] product_re,
  output logic signed [27:0] product_im
);

  // Three real products: k1 = Wr (xr + xi), k2 = xr (Wi - Wr), k3 = xi (Wr + Wi);
  // re = k1 - k3 and im = k1 + k2. Each twiddle operand is a signed upper part
  // times 2**10 plus an unsigned lower part, and the sums wrap at 28 bits,
  // where the product always fits.
  logic signed [19:0] first_high;
  logic signed [20:0] first_low;
  logic signed [19:0] second_high;
  logic signed [19:0] second_low;
  logic signed [19:0] third_high;
  logic signed [19:0] third_low;

  logic signed [20:0] sum_re_high;
  logic signed [21:0] sum_re_low;
  logic signed [20:0] sum_im_high;
  logic signed [21:0] sum_im_low;

  // Form the partial products
  always_ff @(posedge clk) begin
    first_high <= value_sum * $signed(twiddle_re[18:10]);
    first_low <= value_sum * $signed({1'b0, twiddle_re[9:0]});
    second_high <= value_re * $signed(twiddle_difference[19:10]);
    second_low <= value_re * $signed({1'b0, twiddle_difference[9:0]});
    third_high <= value_im * $signed(twiddle_sum[19:10]);
    third_low <= value_im * $signed({1'b0, twiddle_sum[9:0]});
  end

  // Combine real and imaginary parts, upper and lower halves apart
  always_ff @(posedge clk) begin
    sum_re_high <= 21'(first_high) - 21'(third_high);
    sum_re_low <= 22'(first_low) - 22'(third_low);
    sum_im_high <= 21'(first_high) + 21'(second_high);
    sum_im_low <= 22'(first_low) + 22'(second_low);
  end

  // Join the halves
  always_ff @(posedge clk) begin
    product_re <= 28'((28'(sum_re_high) <<< 10) + 28'(sum_re_low));
    product_im <= 28'((28'(sum_im_high) <<< 10) + 28'(sum_im_low));
  end

endmodule
