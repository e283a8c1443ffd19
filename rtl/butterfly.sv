// Radix-4 butterfly with twiddles and block scaling

module butterfly (
  input  logic        clk,
  input  logic        rst,

  input  logic        pass_inverse,
  input  logic        pass_lanes,
  input  logic [2:0]  pass_shift,

  input  logic        column_valid,
  input  logic [63:0] column_points,
  input  logic [37:0] twiddle_1,
  input  logic [37:0] twiddle_2,
  input  logic [37:0] twiddle_3,

  output logic        result_valid,
  output logic [63:0] result_points,

  output logic        lane_valid,
  output logic [11:0] lane_index,
  output logic [63:0] lane_data
);

  logic [6:0]                valid;

  logic signed [7:0]         input_re [4];
  logic signed [7:0]         input_im [4];
  logic signed [8:0]         first_re [4];
  logic signed [8:0]         first_im [4];
  logic signed [9:0]         term_re [4];
  logic signed [9:0]         term_im [4];
  logic [2:0][37:0]          twiddle;
  logic signed [9:0]         direct_re [3];
  logic signed [9:0]         direct_im [3];
  logic signed [27:0]        product_re [4];
  logic signed [27:0]        product_im [4];
  logic signed [27:0]        half_re [4];
  logic signed [27:0]        half_im [4];
  logic signed [27:0]        output_re [4];
  logic signed [27:0]        output_im [4];
  logic [3:0][9:0]           window_re;
  logic [3:0][9:0]           window_im;
  logic [3:0][9:0]           rounded_re;
  logic [3:0][9:0]           rounded_im;

  // Keep the stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 7'd0;
    end else begin
      valid <= {valid[5:0], column_valid};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      input_re[j] = column_points[16 * j + 8 +: 8];
      input_im[j] = column_points[16 * j +: 8];
    end
  end

  // Add the inputs two apart for the forward pass
  always_ff @(posedge clk) begin
    if (pass_inverse) begin
      for (int j = 0; j < 4; j++) begin
        first_re[j] <= 9'(input_re[j]);
        first_im[j] <= 9'(input_im[j]);
      end
    end else begin
      first_re[0] <= 9'(input_re[0]) + 9'(input_re[2]);
      first_im[0] <= 9'(input_im[0]) + 9'(input_im[2]);
      first_re[1] <= 9'(input_re[0]) - 9'(input_re[2]);
      first_im[1] <= 9'(input_im[0]) - 9'(input_im[2]);
      first_re[2] <= 9'(input_re[1]) + 9'(input_re[3]);
      first_im[2] <= 9'(input_im[1]) + 9'(input_im[3]);
      first_re[3] <= 9'(input_re[1]) - 9'(input_re[3]);
      first_im[3] <= 9'(input_im[1]) - 9'(input_im[3]);
    end
  end

  // Finish the forward sums: a+c +- (b+d) and a-c -+ j(b-d)
  always_ff @(posedge clk) begin
    if (pass_inverse) begin
      for (int j = 0; j < 4; j++) begin
        term_re[j] <= 10'(first_re[j]);
        term_im[j] <= 10'(first_im[j]);
      end
    end else begin
      term_re[0] <= 10'(first_re[0]) + 10'(first_re[2]);
      term_im[0] <= 10'(first_im[0]) + 10'(first_im[2]);
      term_re[2] <= 10'(first_re[0]) - 10'(first_re[2]);
      term_im[2] <= 10'(first_im[0]) - 10'(first_im[2]);
      term_re[1] <= 10'(first_re[1]) + 10'(first_im[3]);
      term_im[1] <= 10'(first_im[1]) - 10'(first_re[3]);
      term_re[3] <= 10'(first_re[1]) - 10'(first_im[3]);
      term_im[3] <= 10'(first_im[1]) + 10'(first_re[3]);
    end
    twiddle <= {twiddle_3, twiddle_2, twiddle_1};
  end

  // Multiply three terms by their twiddles, conjugated in the inverse pass
  for (genvar j = 1; j < 4; j++) begin : gen_product
    twiddle_product product (
      .clk        (clk),
      .conjugate  (pass_inverse),
      .value_re   (term_re[j]),
      .value_im   (term_im[j]),
      .twiddle_re (twiddle[j - 1][37:19]),
      .twiddle_im (twiddle[j - 1][18:0]),
      .product_re (product_re[j]),
      .product_im (product_im[j])
    );
  end

  // Carry the first term beside the multipliers at the same scale
  always_ff @(posedge clk) begin
    direct_re[0] <= term_re[0];
    direct_im[0] <= term_im[0];
    direct_re[1] <= direct_re[0];
    direct_im[1] <= direct_im[0];
    direct_re[2] <= direct_re[1];
    direct_im[2] <= direct_im[1];
  end

  assign product_re[0] = 28'(direct_re[2]) <<< 17;
  assign product_im[0] = 28'(direct_im[2]) <<< 17;

  // Add the rotated terms two apart for the inverse pass
  always_ff @(posedge clk) begin
    if (pass_inverse) begin
      half_re[0] <= product_re[0] + product_re[2];
      half_im[0] <= product_im[0] + product_im[2];
      half_re[1] <= product_re[0] - product_re[2];
      half_im[1] <= product_im[0] - product_im[2];
      half_re[2] <= product_re[1] + product_re[3];
      half_im[2] <= product_im[1] + product_im[3];
      half_re[3] <= product_re[1] - product_re[3];
      half_im[3] <= product_im[1] - product_im[3];
    end else begin
      half_re <= product_re;
      half_im <= product_im;
    end
  end

  // Finish the inverse sums: a+c' +- (b'+d') and a-c' +- j(b'-d')
  always_ff @(posedge clk) begin
    if (pass_inverse) begin
      output_re[0] <= half_re[0] + half_re[2];
      output_im[0] <= half_im[0] + half_im[2];
      output_re[2] <= half_re[0] - half_re[2];
      output_im[2] <= half_im[0] - half_im[2];
      output_re[1] <= half_re[1] - half_im[3];
      output_im[1] <= half_im[1] + half_re[3];
      output_re[3] <= half_re[1] + half_im[3];
      output_im[3] <= half_im[1] - half_re[3];
    end else begin
      output_re <= half_re;
      output_im <= half_im;
    end
  end

  // Round half up at 17 + s fraction bits: floor at 16 + s, add one, halve
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (pass_shift)
        3'd0:    window_re[j] = output_re[j][25:16];
        3'd1:    window_re[j] = output_re[j][26:17];
        3'd2:    window_re[j] = output_re[j][27:18];
        3'd3:    window_re[j] = {output_re[j][27], output_re[j][27:19]};
        default: window_re[j] = {{2{output_re[j][27]}}, output_re[j][27:20]};
      endcase
      case (pass_shift)
        3'd0:    window_im[j] = output_im[j][25:16];
        3'd1:    window_im[j] = output_im[j][26:17];
        3'd2:    window_im[j] = output_im[j][27:18];
        3'd3:    window_im[j] = {output_im[j][27], output_im[j][27:19]};
        default: window_im[j] = {{2{output_im[j][27]}}, output_im[j][27:20]};
      endcase
      rounded_re[j] = window_re[j] + 10'd1;
      rounded_im[j] = window_im[j] + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      result_points[16 * j + 8 +: 8] <= rounded_re[j][8:1];
      result_points[16 * j +: 8] <= rounded_im[j][8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      result_valid <= valid[6] && !pass_lanes;
      lane_valid <= valid[6] && pass_lanes;
    end
  end

  // Count the lane outputs of the last inverse pass
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_index <= 12'd0;
    end else if (lane_valid) begin
      lane_index <= lane_index + 12'd1;
    end
  end

  assign lane_data = result_points;

endmodule
