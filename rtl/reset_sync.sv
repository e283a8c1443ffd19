// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Shift the asserted level in
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  // Bypass in test mode so that the port controls every reset during scan
  assign rst = test_mode ? ~rst_n : second_stage;

endmodule
