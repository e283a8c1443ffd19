// Forward path checker

`timescale 1ns/1ps

module forward_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        sample_strobe,
  input  logic [63:0] sample_data,
  input  logic        fwd_strobe,
  input  logic [63:0] fwd_data,
  output int          errors,
  output longint      strobes_forwarded,
  output longint      strobes_dropped,
  output longint      first_edge_strobes
);

  logic [2:0]  strobe_history = 3'b000;
  logic [63:0] data_history [0:2];
  logic [5:0]  reset_history = 6'b000000;
  int          filled = 0;
  int          reported = 0;

  // Clear counters
  initial begin
    errors = 0;
    strobes_forwarded = 0;
    strobes_dropped = 0;
    first_edge_strobes = 0;
  end

  // Record inputs at each edge
  always @(posedge clk) begin
    strobe_history <= {strobe_history[1:0], sample_strobe};
    data_history[2] <= data_history[1];
    data_history[1] <= data_history[0];
    data_history[0] <= sample_data;
    reset_history <= {reset_history[4:0], rst_n};
    if (filled < 8)
      filled <= filled + 1;
  end

  // Compare outputs between edges
  // A word sampled at edge k-2 is on the outputs after edge k. The domain is
  // in reset at edge j when rst_n was low at edge j-2, and the strobe must
  // survive three edges out of reset: its input, middle and output register.
  always @(negedge clk) begin
    logic expected_strobe;
    logic in_reset_now;
    logic in_reset_before;
    logic in_reset_sampled;
    logic in_reset_earlier;

    in_reset_now = !reset_history[2];
    in_reset_before = !reset_history[3];
    in_reset_sampled = !reset_history[4];
    in_reset_earlier = !reset_history[5];
    expected_strobe = strobe_history[2] && !in_reset_sampled && !in_reset_before && !in_reset_now;

    if (enable && filled >= 8) begin
      if (fwd_strobe !== expected_strobe) begin
        errors = errors + 1;
        if (reported < 10)
          $display("FAIL forward strobe at %0.3f ns: expected %0b, got %0b (strobe sampled two edges ago %0b, in reset at the last three edges %0b%0b%0b)",
                   $realtime, expected_strobe, fwd_strobe, strobe_history[2], in_reset_sampled, in_reset_before, in_reset_now);
        reported = reported + 1;
      end

      if (fwd_data !== data_history[2]) begin
        errors = errors + 1;
        if (reported < 10)
          $display("FAIL forward data at %0.3f ns: expected %016h, got %016h (strobe %0b, core in reset %0b)",
                   $realtime, data_history[2], fwd_data, strobe_history[2], in_reset_now);
        reported = reported + 1;
      end

      if (strobe_history[2] && expected_strobe)
        strobes_forwarded = strobes_forwarded + 1;
      if (strobe_history[2] && !expected_strobe)
        strobes_dropped = strobes_dropped + 1;
      if (expected_strobe && in_reset_earlier)
        first_edge_strobes = first_edge_strobes + 1;
    end
  end

endmodule
