// Control outputs after reset, four-state

`timescale 1ns/1ps

module four_state_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        fwd_strobe;
  logic        result_valid;
  logic        reg_ack;
  logic [63:0] fwd_data;
  logic [63:0] result_data;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;
  int          unknown = 0;
  int          checked = 0;

  nannygai_acq dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .sample_strobe (1'b0),
    .sample_data   (64'd0),
    .time_count    (48'd0),
    .fwd_strobe    (fwd_strobe),
    .fwd_data      (fwd_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #0.48828125 clk_core = ~clk_core;
  always #3.90625 clk_reg = ~clk_reg;

  // Check the control outputs at every core edge once both resets have acted
  always @(negedge clk_core) begin
    if (rst_core_n && rst_reg_n && $time > 100) begin
      checked++;
      if ($isunknown({fwd_strobe, result_valid, reg_ack})) begin
        if (unknown < 10) begin
          $display("FAIL at time %0t: fwd_strobe %b, result_valid %b, reg_ack %b", $time, fwd_strobe,
                   result_valid, reg_ack);
        end
        unknown++;
      end
    end
  end

  initial begin
    // Hold both resets for several edges of each clock, then run
    #60;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("four-state: resets released at time %0t", $time);
    #2000;
    $display("four-state: %0d core cycles checked, %0d with an unknown control output", checked, unknown);
    if (checked > 0 && unknown == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
