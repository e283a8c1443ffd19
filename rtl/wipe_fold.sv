// Period fold and carrier wipe-off

module wipe_fold (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   bin,
  input  logic         hypothesis,
  input  logic         read_valid,
  input  logic [10:0]  read_word,
  input  logic [31:0]  read_low,
  input  logic [31:0]  read_high,
  output logic         fold_begin,
  output logic         fold_valid,
  output logic [10:0]  fold_word,
  output logic [127:0] fold_data,
  output logic         fold_done
);

  // Sample code c stands for 2c - 3
  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    return {~code[1], code[0], 1'b1};
  endfunction

  // Carrier magnitude floor(7 * cos(2 * pi * m / 64) + 0.5) over the first quarter turn
  function automatic logic [2:0] quarter_magnitude(input logic [4:0] m);
    case (m)
      5'd0, 5'd1, 5'd2, 5'd3: return 3'd7;
      5'd4, 5'd5, 5'd6:       return 3'd6;
      5'd7, 5'd8:             return 3'd5;
      5'd9, 5'd10:            return 3'd4;
      5'd11, 5'd12:           return 3'd3;
      5'd13:                  return 3'd2;
      5'd14, 5'd15:           return 3'd1;
      default:                return 3'd0;
    endcase
  endfunction

  logic [7:0]                bin_held;
  logic                      hypothesis_held;
  logic signed [8:0]         carrier_bin;
  logic                      rotate_swap;
  logic                      negate_i;
  logic                      negate_q;
  logic signed [12:0]        phase_step;
  logic [7:0][12:0]          lane_phase;

  logic signed [2:0]         low_i [8];
  logic signed [2:0]         low_q [8];
  logic signed [2:0]         high_i [8];
  logic signed [2:0]         high_q [8];
  logic signed [3:0]         added_i [8];
  logic signed [3:0]         added_q [8];

  logic [2:0]                magnitude_near [8];
  logic [2:0]                magnitude_far [8];
  logic signed [3:0]         table_cos [8];
  logic signed [3:0]         table_sin [8];

  logic                      folded_valid;
  logic [10:0]               folded_word;
  logic signed [3:0]         folded_i [8];
  logic signed [3:0]         folded_q [8];
  logic signed [3:0]         carrier_cos [8];
  logic signed [3:0]         carrier_sin [8];

  logic                      product_valid;
  logic [10:0]               product_word;
  logic signed [7:0]         product_i_cos [8];
  logic signed [7:0]         product_q_sin [8];
  logic signed [7:0]         product_q_cos [8];
  logic signed [7:0]         product_i_sin [8];

  logic signed [7:0]         wiped_i [8];
  logic signed [7:0]         wiped_q [8];

  // Hold a local copy of the bin and hypothesis, which are stable for a whole load phase, to keep the long wire from the sequencer out of the phase adders
  always_ff @(posedge clk) begin
    bin_held <= bin;
    hypothesis_held <= hypothesis;
  end

  // Wipe h = -1 two bins lower
  // The extra n/32768 turn twists the folded capture, so that the h = -1 correlation is negacyclic and a
  // secondary chip change inside the capture cannot cancel the peak.
  always_ff @(posedge clk) begin
    if (hypothesis)
      carrier_bin <= 9'(signed'(bin)) - 9'sd2;
    else
      carrier_bin <= 9'(signed'(bin));
  end

  // Rotate the second period by (-j)**(b mod 4) and apply the hypothesis sign
  assign rotate_swap = bin_held[0];
  assign negate_i = bin_held[1] ^ hypothesis_held;
  assign negate_q = bin_held[1] ^ bin_held[0] ^ hypothesis_held;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_i[j] = sample_value(read_low[4 * j + 2 +: 2]);
      low_q[j] = sample_value(read_low[4 * j +: 2]);
      high_i[j] = sample_value(read_high[4 * j + 2 +: 2]);
      high_q[j] = sample_value(read_high[4 * j +: 2]);
      added_i[j] = rotate_swap ? 4'(high_q[j]) : 4'(high_i[j]);
      added_q[j] = rotate_swap ? 4'(high_i[j]) : 4'(high_q[j]);
    end
  end

  // Run one carrier phase accumulator per lane, starting at c * j and stepping by 8c for carrier bin c.
  // The three low phase bits never change and never carry, so only bits 15:3 are kept.
  assign phase_step = 13'(carrier_bin);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (read_valid)
        lane_phase[j] <= lane_phase[j] + phase_step;
      else
        lane_phase[j] <= 13'((16'(carrier_bin) * 16'(j)) >> 3);
    end
  end

  // Look up the carrier by quarter-turn symmetry
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      magnitude_near[j] = quarter_magnitude({1'b0, lane_phase[j][10:7]});
      magnitude_far[j] = quarter_magnitude(5'd16 - {1'b0, lane_phase[j][10:7]});
      table_cos[j] = lane_phase[j][11] ? 4'(magnitude_far[j]) : 4'(magnitude_near[j]);
      table_sin[j] = lane_phase[j][11] ? 4'(magnitude_near[j]) : 4'(magnitude_far[j]);
      if (lane_phase[j][12] ^ lane_phase[j][11])
        table_cos[j] = -table_cos[j];
      if (lane_phase[j][12])
        table_sin[j] = -table_sin[j];
    end
  end

  // Fold the periods and register the carrier
  always_ff @(posedge clk) begin
    if (rst)
      folded_valid <= 1'b0;
    else
      folded_valid <= read_valid;
    folded_word <= read_word;
    for (int j = 0; j < 8; j++) begin
      folded_i[j] <= negate_i ? 4'(low_i[j]) - added_i[j] : 4'(low_i[j]) + added_i[j];
      folded_q[j] <= negate_q ? 4'(low_q[j]) - added_q[j] : 4'(low_q[j]) + added_q[j];
      carrier_cos[j] <= table_cos[j];
      carrier_sin[j] <= table_sin[j];
    end
  end

  // Multiply by exp(-j * phi): products first, then their sums
  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= folded_valid;
    product_word <= folded_word;
    for (int j = 0; j < 8; j++) begin
      product_i_cos[j] <= folded_i[j] * carrier_cos[j];
      product_q_sin[j] <= folded_q[j] * carrier_sin[j];
      product_q_cos[j] <= folded_q[j] * carrier_cos[j];
      product_i_sin[j] <= folded_i[j] * carrier_sin[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_begin <= 1'b0;
      fold_valid <= 1'b0;
      fold_done <= 1'b0;
    end else begin
      fold_begin <= folded_valid & (folded_word == 11'd0);
      fold_valid <= product_valid;
      fold_done <= fold_valid & (fold_word == 11'd2047);
    end
    fold_word <= product_word;
    for (int j = 0; j < 8; j++) begin
      wiped_i[j] <= product_i_cos[j] + product_q_sin[j];
      wiped_q[j] <= product_q_cos[j] - product_i_sin[j];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++)
      fold_data[16 * j +: 16] = {wiped_i[j], wiped_q[j]};
  end

endmodule
