// Clock gates of revision C0's SRAM wrappers, against a reference of when each must open
//
// Each of the five wrappers (bank, spectrum, capture, twiddle, code) gets random accesses of its own. In
// every cycle the bench counts the rising edges of the wrapper's macro clock and read-data clock and checks
// them against a reference that it keeps from its own stimulus:
//   macro clock: an edge exactly where the cycle accesses the macro, or the cycle before read it
//   read-data clock: an edge exactly where the cycle before read the macro
//   with test_enable high: an edge on both in every cycle
// and after each read it checks the read word against a reference memory; otherwise the read data must
// hold. A gate that opens in an extra cycle changes no value at the block's ports, so the locked bench
// cannot see it (doc/verification.rst, Mutants of C0); this bench looks inside the wrappers instead.
// The last line is C0 GATES PASS, or C0 GATES FAIL with the count of failed checks.

`timescale 1ns / 1ps

module c0_gates_tb;

  logic clk = 1'b0;
  logic test_enable = 1'b0;
  logic checking = 1'b0;

  always #0.5 clk = ~clk;

  int errors [5];
  int checks [5];

  gate_lane #(.KIND(0), .AW(8),  .DW(128), .NAME("bank"))     bank     (.clk, .test_enable, .checking, .errors(errors[0]), .checks(checks[0]));
  gate_lane #(.KIND(1), .AW(8),  .DW(256), .NAME("spectrum")) spectrum (.clk, .test_enable, .checking, .errors(errors[1]), .checks(checks[1]));
  gate_lane #(.KIND(2), .AW(11), .DW(39),  .NAME("capture"))  capture  (.clk, .test_enable, .checking, .errors(errors[2]), .checks(checks[2]));
  gate_lane #(.KIND(3), .AW(11), .DW(39),  .NAME("twiddle"))  twiddle  (.clk, .test_enable, .checking, .errors(errors[3]), .checks(checks[3]));
  gate_lane #(.KIND(4), .AW(8),  .DW(256), .NAME("code"))     code     (.clk, .test_enable, .checking, .errors(errors[4]), .checks(checks[4]));

  initial begin
    int total_errors;
    int total_checks;
    // Let the latches and read_pending settle from their unknown start, then check
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (4000) @(negedge clk);
    // Test mode: every gate open
    test_enable = 1'b1;
    repeat (200) @(negedge clk);
    test_enable = 1'b0;
    repeat (400) @(negedge clk);
    total_errors = 0;
    total_checks = 0;
    for (int lane = 0; lane < 5; lane++) begin
      total_errors += errors[lane];
      total_checks += checks[lane];
    end
    $display("c0 gates: %0d checks, %0d failed", total_checks, total_errors);
    if (total_errors == 0 && total_checks > 0) begin
      $display("C0 GATES PASS");
    end else begin
      $display("C0 GATES FAIL %0d", total_errors);
      $error("c0 gates: %0d failed checks", total_errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("C0 GATES FAIL watchdog");
    $error("c0 gates: watchdog");
    $finish;
  end

endmodule

// One wrapper, its stimulus and its reference
module gate_lane #(
  parameter int    KIND = 0,
  parameter int    AW = 8,
  parameter int    DW = 128,
  parameter string NAME = "bank"
) (
  input  logic clk,
  input  logic test_enable,
  input  logic checking,
  output int   errors,
  output int   checks
);

  logic          chip_enable = 1'b0;
  logic          write_enable = 1'b0;
  logic [AW-1:0] address = '0;
  logic [DW-1:0] write_data = '0;
  logic [DW-1:0] read_data;
  logic          macro_clk;
  logic          data_clk;

  if (KIND == 0) begin : g
    sram_bank dut (.clk, .test_enable, .chip_enable, .write_enable, .address, .write_data, .read_data);
  end else if (KIND == 1) begin : g
    sram_spectrum dut (.clk, .test_enable, .chip_enable, .write_enable, .address, .write_data, .read_data);
  end else if (KIND == 2) begin : g
    sram_capture dut (.clk, .test_enable, .chip_enable, .write_enable, .address, .write_data, .read_data);
  end else if (KIND == 3) begin : g
    sram_twiddle dut (.clk, .test_enable, .chip_enable, .write_enable, .address, .write_data, .read_data);
  end else begin : g
    sram_code dut (.clk, .test_enable, .chip_enable, .write_enable, .address, .write_data, .read_data);
  end

  assign macro_clk = g.dut.macro_clk;
  assign data_clk = g.dut.data_clk;

  // Rising edges of the two gated clocks
  int macro_edges = 0;
  int data_edges = 0;
  always @(posedge macro_clk) macro_edges++;
  always @(posedge data_clk) data_edges++;

  // Reference memory over a few addresses, so that words are read back often
  localparam int WORDS = 8;
  logic [DW-1:0] memory [WORDS];
  logic [DW-1:0] expected;
  logic [DW-1:0] held;
  logic          read_before = 1'b0;
  int            macro_seen = 0;
  int            data_seen = 0;
  int            filled = 0;

  function automatic logic [DW-1:0] random_word();
    logic [DW-1:0] word = '0;
    for (int part = 0; part < DW; part += 32) begin
      word = (word << 32) | DW'($urandom);
    end
    return word;
  endfunction

  // New inputs after each falling edge: first write every word, then random reads and writes
  always @(negedge clk) begin
    if (!checking) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else if (filled < WORDS) begin
      chip_enable <= 1'b1;
      write_enable <= 1'b1;
      address <= AW'(filled);
      write_data <= random_word();
      filled <= filled + 1;
    end else begin
      chip_enable <= ($urandom_range(99) < 35);
      write_enable <= ($urandom_range(99) < 40);
      address <= AW'($urandom_range(WORDS - 1));
      write_data <= random_word();
    end
  end

  // Checks just after each rising edge, on the inputs that the edge took
  initial begin
    errors = 0;
    checks = 0;
  end
  always @(posedge clk) begin
    logic want_macro;
    logic want_data;
    logic read_now;
    #0.1;
    want_macro = chip_enable | read_before | test_enable;
    want_data = read_before | test_enable;
    if (checking && filled > 0) begin
      checks += 2;
      if (macro_edges - macro_seen != int'(want_macro)) begin
        errors++;
        $display("%s: %0t: %0d macro clock edges where %0d were due (access %b, read before %b, test %b)",
                 NAME, $time, macro_edges - macro_seen, want_macro, chip_enable, read_before, test_enable);
      end
      if (data_edges - data_seen != int'(want_data)) begin
        errors++;
        $display("%s: %0t: %0d read-data clock edges where %0d were due (read before %b, test %b)",
                 NAME, $time, data_edges - data_seen, want_data, read_before, test_enable);
      end
      // The read word, or the held one
      if (!test_enable) begin
        checks++;
        if (read_before && read_data !== expected) begin
          errors++;
          $display("%s: %0t: read %h where %h was due", NAME, $time, read_data, expected);
        end else if (!read_before && read_data !== held) begin
          errors++;
          $display("%s: %0t: read data changed to %h without a read", NAME, $time, read_data);
        end
      end
    end
    macro_seen = macro_edges;
    data_seen = data_edges;
    held = read_data;
    // This edge's access, for the next edge
    read_now = chip_enable & ~write_enable;
    if (read_now) begin
      expected = memory[address % WORDS];
    end
    if (chip_enable && write_enable) begin
      memory[address % WORDS] = write_data;
    end
    read_before = read_now;
  end

endmodule
