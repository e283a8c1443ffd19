// Scan shift bench of the layout netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 4096;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          expected_length [CHAINS];
  int          measured_length [CHAINS];
  logic        pattern [CHAINS][PATTERN];
  int          failures = 0;
  int          longest = 0;

  nannygai_acq dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_reg       (clk_reg),
    .rst_reg_n     (1'b1),
    .sample_strobe (1'b0),
    .sample_data   (64'd0),
    .time_count    (48'd0),
    .fwd_strobe    (),
    .fwd_data      (),
    .result_valid  (),
    .result_data   (),
    .result_ready  (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clocks, both at 10 ns in phase
  always #5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // Apply one shift cycle and sample the outputs before the next edge
  task automatic shift(input logic [15:0] value, output logic [15:0] observed);
    scan_in = value;
    @(posedge clk_core);
    #4;
    observed = scan_out;
  endtask

  initial begin
    logic [15:0] observed;
    logic [15:0] steady;

    // Read the expected lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    if (longest + 64 > PATTERN) begin
      $display("FAIL chains longer than the pattern");
      $finish;
    end

    // Flush every chain with zeros and note the steady outputs
    #2;
    for (int cycle = 0; cycle < longest + 8; cycle++) begin
      shift(16'h0000, observed);
    end
    steady = observed;

    // Send one marker and time its arrival at each output
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
    end
    for (int cycle = 1; cycle <= longest + 8; cycle++) begin
      shift(cycle == 1 ? 16'hFFFF : 16'h0000, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] < 0 && observed[chain] != steady[chain]) begin
          measured_length[chain] = cycle;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] != expected_length[chain]) begin
        $display("FAIL chain %0d: marker took %0d shifts, the chain has %0d flops", chain,
                 measured_length[chain], expected_length[chain]);
        failures++;
      end else if (steady[chain] != expected_length[chain][0]) begin
        $display("FAIL chain %0d: a flush of zeros gives %0b, but %0d inverting flops give %0b", chain,
                 steady[chain], expected_length[chain], expected_length[chain][0]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, marker arrived after %0d shifts", chain, expected_length[chain],
                 measured_length[chain]);
      end
    end

    // Shift random patterns and compare each bit after its chain, inverted once per flop
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end
    for (int cycle = 0; cycle < PATTERN; cycle++) begin
      logic [15:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = pattern[chain][cycle];
      end
      shift(value, observed);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle + 1 - expected_length[chain];
        if (sent >= 0 && observed[chain] !== (pattern[chain][sent] ^ expected_length[chain][0])) begin
          if (failures < 20) begin
            $display("FAIL chain %0d cycle %0d: got %b, sent %b %0d shifts before", chain, cycle,
                     observed[chain], pattern[chain][sent], expected_length[chain]);
          end
          failures++;
        end
      end
    end
    $display("scan shift: %0d chains, %0d shifts of random data, %0d mismatches", CHAINS, PATTERN, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
