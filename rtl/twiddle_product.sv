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
  // re = k1 - k3 and im = k1 + k2. Each twiddle operand is split into a signed
  // upper part times 2**14 and unsigned 7-bit middle and lower parts, so that
  // no partial product is wider than 11 by 8 bits. The sums wrap at 28 bits,
  // where the product always fits.
  logic signed [15:0] first_high;
  logic signed [18:0] first_middle;
  logic signed [18:0] first_low;
  logic signed [15:0] second_high;
  logic signed [17:0] second_middle;
  logic signed [17:0] second_low;
  logic signed [15:0] third_high;
  logic signed [17:0] third_middle;
  logic signed [17:0] third_low;

  logic signed [16:0] sum_re_high;
  logic signed [19:0] sum_re_middle;
  logic signed [19:0] sum_re_low;
  logic signed [16:0] sum_im_high;
  logic signed [19:0] sum_im_middle;
  logic signed [19:0] sum_im_low;

  // Form the partial products
  always_ff @(posedge clk) begin
    first_high <= value_sum * $signed(twiddle_re[18:14]);
    first_middle <= value_sum * $signed({1'b0, twiddle_re[13:7]});
    first_low <= value_sum * $signed({1'b0, twiddle_re[6:0]});
    second_high <= value_re * $signed(twiddle_difference[19:14]);
    second_middle <= value_re * $signed({1'b0, twiddle_difference[13:7]});
    second_low <= value_re * $signed({1'b0, twiddle_difference[6:0]});
    third_high <= value_im * $signed(twiddle_sum[19:14]);
    third_middle <= value_im * $signed({1'b0, twiddle_sum[13:7]});
    third_low <= value_im * $signed({1'b0, twiddle_sum[6:0]});
  end

  // Combine real and imaginary parts, each third apart
  always_ff @(posedge clk) begin
    sum_re_high <= 17'(first_high) - 17'(third_high);
    sum_re_middle <= 20'(first_middle) - 20'(third_middle);
    sum_re_low <= 20'(first_low) - 20'(third_low);
    sum_im_high <= 17'(first_high) + 17'(second_high);
    sum_im_middle <= 20'(first_middle) + 20'(second_middle);
    sum_im_low <= 20'(first_low) + 20'(second_low);
  end

  // Join the thirds
  always_ff @(posedge clk) begin
    product_re <= 28'((28'(sum_re_high) <<< 14) + (28'(sum_re_middle) <<< 7) + 28'(sum_re_low));
    product_im <= 28'((28'(sum_im_high) <<< 14) + (28'(sum_im_middle) <<< 7) + 28'(sum_im_low));
  end

endmodule
