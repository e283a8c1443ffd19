// Butterfly term times twiddle

module twiddle_product (
  input  logic               clk,
  input  logic               conjugate,
  input  logic signed [9:0]  value_re,
  input  logic signed [9:0]  value_im,
  input  logic signed [18:0] twiddle_re,
  input  logic signed [18:0] twiddle_im,
  output logic signed [27:0] product_re,
  output logic signed [27:0] product_im
);

  // Each twiddle component is a signed upper part times 2**10 plus an
  // unsigned lower part, so that no stage holds more than a 10 by 11 multiply.
  logic signed [8:0]  twiddle_re_high;
  logic signed [8:0]  twiddle_im_high;
  logic signed [10:0] twiddle_re_low;
  logic signed [10:0] twiddle_im_low;

  logic signed [18:0] re_re_high;
  logic signed [18:0] im_im_high;
  logic signed [18:0] re_im_high;
  logic signed [18:0] im_re_high;
  logic signed [19:0] re_re_low;
  logic signed [19:0] im_im_low;
  logic signed [19:0] re_im_low;
  logic signed [19:0] im_re_low;

  logic signed [19:0] sum_re_high;
  logic signed [19:0] sum_im_high;
  logic signed [20:0] sum_re_low;
  logic signed [20:0] sum_im_low;

  assign twiddle_re_high = twiddle_re[18:10];
  assign twiddle_im_high = twiddle_im[18:10];
  assign twiddle_re_low = {1'b0, twiddle_re[9:0]};
  assign twiddle_im_low = {1'b0, twiddle_im[9:0]};

  // Form the partial products
  always_ff @(posedge clk) begin
    re_re_high <= value_re * twiddle_re_high;
    im_im_high <= value_im * twiddle_im_high;
    re_im_high <= value_re * twiddle_im_high;
    im_re_high <= value_im * twiddle_re_high;
    re_re_low <= value_re * twiddle_re_low;
    im_im_low <= value_im * twiddle_im_low;
    re_im_low <= value_re * twiddle_im_low;
    im_re_low <= value_im * twiddle_re_low;
  end

  // Combine real and imaginary parts, upper and lower halves apart
  always_ff @(posedge clk) begin
    if (conjugate) begin
      sum_re_high <= re_re_high + im_im_high;
      sum_re_low <= re_re_low + im_im_low;
      sum_im_high <= im_re_high - re_im_high;
      sum_im_low <= im_re_low - re_im_low;
    end else begin
      sum_re_high <= re_re_high - im_im_high;
      sum_re_low <= re_re_low - im_im_low;
      sum_im_high <= im_re_high + re_im_high;
      sum_im_low <= im_re_low + re_im_low;
    end
  end

  // Join the halves
  always_ff @(posedge clk) begin
    product_re <= 28'((30'(sum_re_high) <<< 10) + 30'(sum_re_low));
    product_im <= 28'((30'(sum_im_high) <<< 10) + 30'(sum_im_low));
  end

endmodule
