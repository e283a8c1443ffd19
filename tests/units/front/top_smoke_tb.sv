// Top-level integration smoke test

module top_smoke_tb;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        sample_strobe = 1'b0;
  logic [63:0] sample_data = 64'd0;
  logic [47:0] time_count = 48'd0;
  logic        fwd_strobe;
  logic [63:0] fwd_data;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  logic [31:0] config_words [4];
  logic [31:0] code_chunks [2048];
  logic [63:0] strobe_words [2048];
  logic [63:0] expected_words [288];
  string       case_folder;
  int          errors = 0;
  longint      cycle = 0;
  bit          collecting = 1'b0;
  logic [63:0] received [$];

  always #0.48828125 clk_core = ~clk_core;
  always #3.90625 clk_reg = ~clk_reg;

  nannygai_acq dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .sample_strobe (sample_strobe),
    .sample_data   (sample_data),
    .time_count    (time_count),
    .fwd_strobe    (fwd_strobe),
    .fwd_data      (fwd_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'hFFFF),
    .scan_out      (scan_out)
  );

  initial begin
    #1s;
    $fatal(1, "top_smoke_tb: watchdog expired");
  end

  // Count core cycles and run the time counter
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    time_count <= time_count + 48'd1;
  end

  // Collect result words once the core is out of reset
  always @(posedge clk_core) begin
    if (collecting && result_valid && result_ready)
      received.push_back(result_data);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int cycles = 0;
    @(posedge clk_reg);
    #0.5;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do begin
      @(posedge clk_reg);
      if (++cycles > 100)
        $fatal(1, "no acknowledge at address %h", address);
    end while (!reg_ack);
    value = reg_rdata;
    #0.5;
    reg_req = 1'b0;
    do
      @(posedge clk_reg);
    while (reg_ack);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  // Wait until STATUS shows the given bits at the given values
  task automatic wait_status(input logic [2:0] mask, input logic [2:0] value, input longint limit, input string what);
    logic [31:0] status;
    longint start = cycle;
    do begin
      read(8'h02, status);
      if (cycle - start > limit)
        $fatal(1, "%s: STATUS %h after %0d cycles", what, status, cycle - start);
    end while ((status[2:0] & mask) != value);
  endtask

  // Send the 2048 strobe words two cycles apart and return the time counter of the first
  task automatic send_capture(output logic [47:0] tag);
    for (int s = 0; s < 2048; s++) begin
      @(negedge clk_core);
      sample_strobe = 1'b1;
      sample_data = strobe_words[s];
      @(posedge clk_core);
      if (s == 0)
        tag = time_count;
      @(negedge clk_core);
      sample_strobe = 1'b0;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [47:0] tag;
    logic [63:0] word;
    longint released;
    int words;

    // Release both resets
    repeat (4) @(posedge clk_reg);
    #1.1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    released = cycle;
    repeat (3) @(posedge clk_reg);
    collecting = 1'b1;

    // Identify the block
    read(8'h00, value);
    check(value === 32'h4E41_4351, $sformatf("ID read %h", value));
    check(scan_out === 16'd0, "scan_out not low");

    // Forward one sample word
    @(negedge clk_core);
    sample_strobe = 1'b1;
    sample_data = 64'h0123_4567_89AB_CDEF;
    @(negedge clk_core);
    sample_strobe = 1'b0;
    repeat (2) @(negedge clk_core);
    check(fwd_strobe === 1'b1 && fwd_data === 64'h0123_4567_89AB_CDEF, "forwarded word missing after three edges");
    @(negedge clk_core);
    check(fwd_strobe === 1'b0, "forwarded strobe longer than one cycle");

    // Twiddle table fill
    wait_status(3'b001, 3'b001, 200000, "table fill");
    $display("TABLE_READY within %0d cycles of the reset release", cycle - released);

    // Capture with no satellite enabled: the search ends at once
    for (int s = 0; s < 2048; s++)
      strobe_words[s] = {32'(s), ~32'(s)};
    write(8'h01, 32'h0000_0001);
    wait_status(3'b010, 3'b010, 100, "capture start");
    send_capture(tag);
    wait_status(3'b110, 3'b000, 1000, "capture end");
    read(8'h08, value);
    check(value === tag[31:0], $sformatf("TAG_LOW %h, expected %h", value, tag[31:0]));
    read(8'h09, value);
    check(value === {16'd0, tag[47:32]}, $sformatf("TAG_HIGH %h", value));
    check(received.size() == 0, $sformatf("%0d result words from an empty search", received.size()));
    $display("capture with an empty search done, tag %h", tag);

    // Search one case from the testbench cases
    if ($value$plusargs("case=%s", case_folder)) begin
      $readmemh({case_folder, "/config.hex"}, config_words);
      $readmemh({case_folder, "/codes.hex"}, code_chunks);
      $readmemh({case_folder, "/samples.hex"}, strobe_words);
      $readmemh({case_folder, "/expected.hex"}, expected_words);
      words = 0;
      for (int s = 0; s < 16; s++) begin
        if (config_words[0][s]) begin
          write(8'h06, 32'(s) << 7);
          for (int c = 0; c < 128; c++)
            write(8'h07, code_chunks[128 * words + c]);
          words++;
        end
      end
      write(8'h03, config_words[0]);
      write(8'h04, config_words[1]);
      write(8'h05, config_words[2]);
      $display("case %s: %0d satellites loaded", case_folder, words);
      write(8'h01, 32'h0000_0001);
      send_capture(tag);
      wait_status(3'b110, 3'b000, 64'd5_000_000, "search");
      check(received.size() == int'(config_words[3]), $sformatf("%0d result words, expected %0d", received.size(), config_words[3]));
      foreach (received[n]) begin
        word = expected_words[n];
        if (word[63:62] == 2'b01)
          word[47:0] = tag;
        if (received[n] !== word) begin
          $error("result word %0d: %h, expected %h", n, received[n], word);
          errors++;
        end
      end
      read(8'h0A, value);
      $display("case %s: %0d result words compared, BIN_CYCLES %0d", case_folder, received.size(), value);
      check(value > 0 && value < 64000, "BIN_CYCLES out of range");
    end

    if (errors == 0)
      $display("top_smoke_tb: PASS");
    else
      $fatal(1, "top_smoke_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
