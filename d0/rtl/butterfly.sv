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

  output logic [63:0] result_points,

  output logic        lane_valid,
  output logic [11:0] lane_index,
  output logic [63:0] lane_data
);

  logic [7:0]                valid;

  logic signed [7:0]         input_re [4];
  logic signed [7:0]         input_im [4];
  logic signed [8:0]         first_re [4];
  logic signed [8:0]         first_im [4];
  logic signed [9:0]         next_re [4];
  logic signed [9:0]         next_im [4];
  logic signed [9:0]         term_re [4];
  logic signed [9:0]         term_im [4];
  logic signed [10:0]        term_sum [1:3];
  logic signed [18:0]        twiddle_in_re [3];
  logic signed [18:0]        twiddle_in_im [3];
  logic signed [18:0]        twiddle_held_re [3];
  logic signed [18:0]        twiddle_held_im [3];
  logic signed [18:0]        twiddle_re [3];
  logic signed [19:0]        twiddle_sum [3];
  logic signed [19:0]        twiddle_difference [3];
  logic signed [9:0]         direct_re [4];
  logic signed [9:0]         direct_im [4];
  logic signed [27:0]        product_re [4];
  logic signed [27:0]        product_im [4];
  logic signed [27:0]        half_re [4];
  logic signed [27:0]        half_im [4];
  logic signed [27:0]        output_re [4];
  logic signed [27:0]        output_im [4];

  // Round half away from zero at 17 + s fraction bits: take the value
  // floored at 16 + s, add one unless the value is negative with nothing
  // below that bit, and halve
  function automatic logic [7:0] round_output(input logic signed [27:0] value,
                                              input logic [2:0] shift);
    logic [9:0] window;
    logic       sticky;
    case (shift)
      3'd0: begin
        window = value[25:16];
        sticky = |value[15:0];
      end
      3'd1: begin
        window = value[26:17];
        sticky = |value[16:0];
      end
      3'd2: begin
        window = value[27:18];
        sticky = |value[17:0];
      end
      3'd3: begin
        window = {value[27], value[27:19]};
        sticky = |value[18:0];
      end
      default: begin
        // s = 4, the largest shift of an 8-bit maximum
        window = {{2{value[27]}}, value[27:20]};
        sticky = |value[19:0];
      end
    endcase
    return 8'((window + {9'd0, !value[27] || sticky}) >> 1);
  endfunction

  // Keep the stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
    end else begin
      valid <= {valid[6:0], column_valid};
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
  always_comb begin
    if (pass_inverse) begin
      for (int j = 0; j < 4; j++) begin
        next_re[j] = 10'(first_re[j]);
        next_im[j] = 10'(first_im[j]);
      end
    end else begin
      next_re[0] = 10'(first_re[0]) + 10'(first_re[2]);
      next_im[0] = 10'(first_im[0]) + 10'(first_im[2]);
      next_re[2] = 10'(first_re[0]) - 10'(first_re[2]);
      next_im[2] = 10'(first_im[0]) - 10'(first_im[2]);
      next_re[1] = 10'(first_re[1]) + 10'(first_im[3]);
      next_im[1] = 10'(first_im[1]) - 10'(first_re[3]);
      next_re[3] = 10'(first_re[1]) - 10'(first_im[3]);
      next_im[3] = 10'(first_im[1]) + 10'(first_re[3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      term_re[j] <= next_re[j];
      term_im[j] <= next_im[j];
    end
    for (int j = 1; j < 4; j++) begin
      term_sum[j] <= 11'(next_re[j]) + 11'(next_im[j]);
    end
  end

  // Take the twiddles with their sums, conjugated in the inverse pass
  assign twiddle_in_re[0] = twiddle_1[37:19];
  assign twiddle_in_im[0] = twiddle_1[18:0];
  assign twiddle_in_re[1] = twiddle_2[37:19];
  assign twiddle_in_im[1] = twiddle_2[18:0];
  assign twiddle_in_re[2] = twiddle_3[37:19];
  assign twiddle_in_im[2] = twiddle_3[18:0];

  // Register the twiddles beside the multipliers, a cycle ahead of their sums
  always_ff @(posedge clk) begin
    twiddle_held_re <= twiddle_in_re;
    twiddle_held_im <= twiddle_in_im;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      twiddle_re[j] <= twiddle_held_re[j];
      if (pass_inverse) begin
        twiddle_sum[j] <= 20'(twiddle_held_re[j]) - 20'(twiddle_held_im[j]);
        twiddle_difference[j] <= -20'(twiddle_held_re[j]) - 20'(twiddle_held_im[j]);
      end else begin
        twiddle_sum[j] <= 20'(twiddle_held_re[j]) + 20'(twiddle_held_im[j]);
        twiddle_difference[j] <= 20'(twiddle_held_im[j]) - 20'(twiddle_held_re[j]);
      end
    end
  end

  // Multiply three terms by their twiddles
  for (genvar j = 1; j < 4; j++) begin : gen_product
    twiddle_product product (
      .clk                (clk),
      .value_re           (term_re[j]),
      .value_im           (term_im[j]),
      .value_sum          (term_sum[j]),
      .twiddle_re         (twiddle_re[j - 1]),
      .twiddle_sum        (twiddle_sum[j - 1]),
      .twiddle_difference (twiddle_difference[j - 1]),
      .product_re         (product_re[j]),
      .product_im         (product_im[j])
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
    direct_re[3] <= direct_re[2];
    direct_im[3] <= direct_im[2];
  end

  assign product_re[0] = 28'(direct_re[3]) <<< 17;
  assign product_im[0] = 28'(direct_im[3]) <<< 17;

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

  // Scale the outputs
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      result_points[16 * j + 8 +: 8] <= round_output(output_re[j], pass_shift);
      result_points[16 * j +: 8] <= round_output(output_im[j], pass_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= valid[7] && pass_lanes;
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
