// Two-stage level synchronizer

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Resample the level twice. There is no reset, because clearing a handshake level that the other domain still holds would make it rise a second time.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
