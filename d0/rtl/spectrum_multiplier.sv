// Replica spectrum store and multiplication

module spectrum_multiplier (
  input  logic               clk,
  input  logic               rst,

  input  logic               pass_multiply,
  input  logic [2:0]         store_scale,

  input  logic [63:0]        product_points,
  output logic [63:0]        result_points,

  input  logic               spectrum_read_valid,
  input  logic [8:0]         spectrum_read_address,
  input  logic [2:0]         spectrum_read_slice,
  input  logic               spectrum_write_valid,
  input  logic [8:0]         spectrum_write_address,

  input  logic               store_valid,
  input  logic [127:0]       store_data,

  output logic [7:0]         spectrum_address,
  output logic [1:0]         spectrum_enable,
  output logic               spectrum_write,
  output logic [255:0]       spectrum_write_data,
  input  logic [1:0][255:0]  spectrum_read_data
);

  logic [3:0]               select [3];
  logic [2:0]               select_valid;
  logic [1:0][31:0]         slice;
  logic                     slice_row;
  logic                     slice_valid;
  logic [31:0]              factor;
  logic [63:0]              held_points;

  logic signed [7:0]        value_re [4];
  logic signed [7:0]        value_im [4];
  logic signed [3:0]        factor_re [4];
  logic signed [3:0]        factor_im [4];
  logic signed [11:0]       re_re [4];
  logic signed [11:0]       im_im [4];
  logic signed [11:0]       re_im [4];
  logic signed [11:0]       im_re [4];
  logic [63:0]              passed_points;
  logic signed [12:0]       sum_re [4];
  logic signed [12:0]       sum_im [4];
  logic signed [12:0]       scaled_re [4];
  logic signed [12:0]       scaled_im [4];

  logic [63:0]              quantized;
  logic                     quantized_valid;
  logic [63:0]              quantized_points;

  // Round half away from zero at q fraction bits and clamp to -7..7
  function automatic logic signed [3:0] quantize(input logic signed [7:0] value, input logic [2:0] scale);
    logic signed [8:0] offset;
    logic signed [8:0] rounded;
    offset = (scale == 3'd0) ? 9'sd0 : (9'sd1 <<< (scale - 3'd1)) - 9'(value[7]);
    rounded = (9'(value) + offset) >>> scale;
    if (rounded > 9'sd7) begin
      return 4'sd7;
    end else if (rounded < -9'sd7) begin
      return -4'sd7;
    end
    return 4'(rounded);
  endfunction

  // Register the spectrum requests at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_enable <= 2'd0;
      spectrum_write <= 1'b0;
    end else begin
      spectrum_enable[0] <= spectrum_read_valid ? !spectrum_read_address[8] :
                            spectrum_write_valid && !spectrum_write_address[8];
      spectrum_enable[1] <= spectrum_read_valid ? spectrum_read_address[8] :
                            spectrum_write_valid && spectrum_write_address[8];
      spectrum_write <= spectrum_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_read_valid) begin
      spectrum_address <= spectrum_read_address[7:0];
    end else if (spectrum_write_valid) begin
      spectrum_address <= spectrum_write_address[7:0];
    end
  end

  // Pick the four points of the butterfly from the read word
  always_ff @(posedge clk) begin
    select[0] <= {spectrum_read_address[8], spectrum_read_slice};
    select[1] <= select[0];
    select[2] <= select[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 3'd0;
    end else begin
      select_valid <= {select_valid[1:0], spectrum_read_valid};
    end
  end

  // Take the slice from both macros, then the row
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      slice[m] <= spectrum_read_data[m][32 * select[2][2:0] +: 32];
    end
    slice_row <= select[2][3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= select_valid[2];
    end
  end

  // Clear the factor outside the multiplying pass, so that the multipliers rest
  always_ff @(posedge clk) begin
    factor <= slice_valid ? slice[slice_row] : 32'd0;
  end

  // Hold the butterfly results beside the multipliers
  always_ff @(posedge clk) begin
    held_points <= product_points;
  end

  // Multiply each result point by its spectrum point
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      value_re[j] = held_points[16 * j + 8 +: 8];
      value_im[j] = held_points[16 * j +: 8];
      factor_re[j] = factor[8 * j + 4 +: 4];
      factor_im[j] = factor[8 * j +: 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      re_re[j] <= value_re[j] * factor_re[j];
      im_im[j] <= value_im[j] * factor_im[j];
      re_im[j] <= value_re[j] * factor_im[j];
      im_re[j] <= value_im[j] * factor_re[j];
    end
    passed_points <= held_points;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_re[j] = 13'(re_re[j]) - 13'(im_im[j]);
      sum_im[j] = 13'(re_im[j]) + 13'(im_re[j]);
      scaled_re[j] = (sum_re[j] + (sum_re[j][12] ? 13'sd7 : 13'sd8)) >>> 4;
      scaled_im[j] = (sum_im[j] + (sum_im[j][12] ? 13'sd7 : 13'sd8)) >>> 4;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      result_points[16 * j + 8 +: 8] <= pass_multiply ? scaled_re[j][7:0] : passed_points[16 * j + 8 +: 8];
      result_points[16 * j +: 8] <= pass_multiply ? scaled_im[j][7:0] : passed_points[16 * j +: 8];
    end
  end

  // Quantize and conjugate the stored points
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      quantized[8 * i + 4 +: 4] = quantize(store_data[16 * i + 8 +: 8], store_scale);
      quantized[8 * i +: 4] = -quantize(store_data[16 * i +: 8], store_scale);
    end
  end

  always_ff @(posedge clk) begin
    quantized_points <= quantized;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quantized_valid <= 1'b0;
    end else begin
      quantized_valid <= store_valid;
    end
  end

  // Shift four bank words into each spectrum word, earliest at the low end
  always_ff @(posedge clk) begin
    if (quantized_valid) begin
      spectrum_write_data <= {quantized_points, spectrum_write_data[255:64]};
    end
  end

endmodule
