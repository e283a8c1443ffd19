// Result words and valid/ready handshake

module result_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [1:0]  word_kind,
  input  logic [2:0]  word_rank,
  input  logic        word_filled,
  input  logic        word_detected,
  input  logic [3:0]  word_count,
  input  logic        word_last,
  input  logic [3:0]  det_satellite,
  input  logic [47:0] capture_tag,
  input  logic [21:0] floor_key,
  input  logic [21:0] tail_key,
  input  logic [13:0] tail_phase,
  input  logic [14:0] tail_power,
  input  logic [14:0] tail_minus2,
  input  logic [14:0] tail_plus2,
  input  logic [7:0]  tail_bin,
  input  logic        tail_hypothesis,
  input  logic [5:0]  tail_exponent,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready,
  output logic        results_done
);

  localparam logic [1:0] KIND_FLOOR = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_CANDIDATE = 2'b10;

  logic [54:0] candidate_fields;
  logic [54:0] neighbor_fields;
  logic [63:0] word;
  logic        word_taken;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_load;
  logic        result_last;

  // Clear every field after the rank of an empty rank
  assign candidate_fields = word_filled ? {1'b1, word_detected, tail_hypothesis, tail_bin, 8'd0, tail_phase, tail_key}
                                        : 55'd0;
  assign neighbor_fields = word_filled ? {3'd0, tail_exponent, 1'b0, tail_minus2, tail_plus2, tail_power}
                                       : 55'd0;

  // Assemble the word
  always_comb begin
    case (word_kind)
      KIND_HEADER:
        word = {KIND_HEADER, det_satellite, word_count, 6'd0, capture_tag};
      KIND_FLOOR:
        word = {KIND_FLOOR, det_satellite, 36'd0, floor_key};
      KIND_CANDIDATE:
        word = {KIND_CANDIDATE, det_satellite, word_rank, candidate_fields};
      default:
        word = {word_kind, det_satellite, word_rank, neighbor_fields};
    endcase
  end

  // Take words while the skid entry is empty
  // Keep result_ready out of word_ready: the pin arrives late in the period, so it may only reach
  // result_valid, skid_valid, results_done and the load enable of the output register.
  assign word_ready = ~skid_valid;
  assign word_taken = word_valid & word_ready;

  // Refill the output from the skid entry first, else from the offered word
  assign output_load = (skid_valid | word_valid) & (~result_valid | result_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
      results_done <= 1'b0;
    end else begin
      result_valid <= skid_valid | word_valid | (result_valid & ~result_ready);
      skid_valid <= result_valid & ~result_ready & (skid_valid | word_valid);
      results_done <= result_valid & result_ready & result_last;
    end
  end

  // Copy every taken word into the skid entry
  // The entry counts as full only when the output register was held in the same cycle.
  always_ff @(posedge clk) begin
    if (word_taken) begin
      skid_data <= word;
      skid_last <= word_last;
    end
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      result_data <= skid_valid ? skid_data : word;
      result_last <= skid_valid ? skid_last : word_last;
    end
  end

endmodule
