// Twiddle square rounded to 17 fraction bits

module complex_square (
  input  logic               clk,
  input  logic signed [18:0] value_re,
  input  logic signed [18:0] value_im,
  output logic signed [18:0] square_re,
  output logic signed [18:0] square_im
);

  // The real part is (re + im)(re - im) and the imaginary part 2 re im. Each
  // product is split into 10-bit halves; the rounding constant rides in the
  // lower sum, at 2**16 for the real part and 2**15 for the doubled part.
  localparam logic signed [31:0] HALF_REAL = 32'sd65536;
  localparam logic signed [31:0] HALF_DOUBLED = 32'sd32768;

  logic signed [18:0] held_re;
  logic signed [18:0] held_im;
  logic signed [19:0] sum;
  logic signed [19:0] difference;

  logic signed [19:0] sum_high_difference_high;
  logic signed [20:0] sum_high_difference_low;
  logic signed [20:0] sum_low_difference_high;
  logic signed [20:0] sum_low_difference_low;
  logic signed [17:0] re_high_im_high;
  logic signed [19:0] re_high_im_low;
  logic signed [19:0] re_low_im_high;
  logic signed [20:0] re_low_im_low;

  logic signed [30:0] real_upper;
  logic signed [31:0] real_lower;
  logic signed [28:0] doubled_upper;
  logic signed [31:0] doubled_lower;

  // Form the sum and difference
  always_ff @(posedge clk) begin
    sum <= 20'(value_re) + 20'(value_im);
    difference <= 20'(value_re) - 20'(value_im);
    held_re <= value_re;
    held_im <= value_im;
  end

  // Form the partial products
  always_ff @(posedge clk) begin
    sum_high_difference_high <= $signed(sum[19:10]) * $signed(difference[19:10]);
    sum_high_difference_low <= $signed(sum[19:10]) * $signed({1'b0, difference[9:0]});
    sum_low_difference_high <= $signed({1'b0, sum[9:0]}) * $signed(difference[19:10]);
    sum_low_difference_low <= $signed({1'b0, sum[9:0]}) * $signed({1'b0, difference[9:0]});
    re_high_im_high <= $signed(held_re[18:10]) * $signed(held_im[18:10]);
    re_high_im_low <= $signed(held_re[18:10]) * $signed({1'b0, held_im[9:0]});
    re_low_im_high <= $signed({1'b0, held_re[9:0]}) * $signed(held_im[18:10]);
    re_low_im_low <= $signed({1'b0, held_re[9:0]}) * $signed({1'b0, held_im[9:0]});
  end

  // Add the partial products of equal weight
  always_ff @(posedge clk) begin
    real_upper <= (31'(sum_high_difference_high) <<< 10) + 31'(sum_high_difference_low);
    real_lower <= (32'(sum_low_difference_high) <<< 10) + 32'(sum_low_difference_low) + HALF_REAL;
    doubled_upper <= (29'(re_high_im_high) <<< 10) + 29'(re_high_im_low);
    doubled_lower <= (32'(re_low_im_high) <<< 10) + 32'(re_low_im_low) + HALF_DOUBLED;
  end

  // Join the halves and drop the fraction
  always_ff @(posedge clk) begin
    square_re <= 19'(((42'(real_upper) <<< 10) + 42'(real_lower)) >>> 17);
    square_im <= 19'(((42'(doubled_upper) <<< 10) + 42'(doubled_lower)) >>> 16);
  end

endmodule
