// Capture, tag and load-phase read test

module capture_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         sample_strobe = 1'b0;
  logic [63:0]  sample_data = 64'd0;
  logic [47:0]  time_count = 48'd0;
  logic         fwd_strobe;
  logic [63:0]  fwd_data;
  logic         word_valid;
  logic [63:0]  word_data;
  logic [47:0]  word_time;
  logic         trigger = 1'b0;
  logic         search_busy = 1'b0;
  logic         capture_busy;
  logic         capture_done;
  logic [47:0]  capture_tag;
  logic         read_start = 1'b0;
  logic         read_valid;
  logic [10:0]  read_word;
  logic [31:0]  read_low;
  logic [31:0]  read_high;
  logic [7:0]   bin = 8'd0;
  logic         hypothesis = 1'b0;
  logic         fold_begin;
  logic         fold_valid;
  logic [10:0]  fold_word;
  logic [127:0] fold_data;
  logic         fold_done;

  logic [63:0]  strobe_words [2048];
  logic [127:0] expected [2048];
  logic [11:0]  cases [12];
  string        folder;
  int           errors = 0;
  longint       cycle = 0;

  always #0.48828125 clk = ~clk;

  // Drive the time counter from the cycle count
  always @(posedge clk) begin
    cycle <= cycle + 1;
    time_count <= 48'(cycle + 1) ^ 48'hA5A5_0000_0000;
  end

  sample_port port (
    .clk           (clk),
    .rst           (rst),
    .sample_strobe (sample_strobe),
    .sample_data   (sample_data),
    .time_count    (time_count),
    .fwd_strobe    (fwd_strobe),
    .fwd_data      (fwd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_time     (word_time)
  );

  capture dut (
    .clk          (clk),
    .rst          (rst),
    .trigger      (trigger),
    .search_busy  (search_busy),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_time    (word_time),
    .capture_busy (capture_busy),
    .capture_done (capture_done),
    .capture_tag  (capture_tag),
    .read_start   (read_start),
    .read_valid   (read_valid),
    .read_word    (read_word),
    .read_low     (read_low),
    .read_high    (read_high)
  );

  wipe_fold fold (
    .clk        (clk),
    .rst        (rst),
    .bin        (bin),
    .hypothesis (hypothesis),
    .read_valid (read_valid),
    .read_word  (read_word),
    .read_low   (read_low),
    .read_high  (read_high),
    .fold_begin (fold_begin),
    .fold_valid (fold_valid),
    .fold_word  (fold_word),
    .fold_data  (fold_data),
    .fold_done  (fold_done)
  );

  initial begin
    #2ms;
    $fatal(1, "capture_tb: watchdog expired");
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Pulse the trigger for one cycle, as the register write does, with a strobe sampled in the same cycle if asked
  task automatic pulse_trigger(input bit with_strobe = 1'b0);
    @(negedge clk);
    trigger = 1'b1;
    sample_strobe = with_strobe;
    sample_data = 64'hFFFF_FFFF_FFFF_FFFF;
    @(negedge clk);
    trigger = 1'b0;
    sample_strobe = 1'b0;
  endtask

  // Send one strobe word and return the time counter it was sampled with
  task automatic send_word(input logic [63:0] value, output logic [47:0] sampled_time);
    sample_strobe = 1'b1;
    sample_data = value;
    @(posedge clk);
    sampled_time = time_count;
    @(negedge clk);
    sample_strobe = 1'b0;
    sample_data = ~value;
  endtask

  // Capture the vector words with random gaps, starting at a given offset from the trigger
  task automatic run_capture(input int first_offset, input bit early_strobe, output logic [47:0] tag);
    logic [47:0] sampled;
    logic [47:0] previous_tag = capture_tag;
    // A strobe sampled at the first edge after the write is too early and must be ignored
    pulse_trigger(early_strobe);
    if (early_strobe)
      @(negedge clk);
    else
      repeat (first_offset) @(negedge clk);
    check(capture_busy === 1'b1, "capture_busy low after an accepted trigger");
    for (int s = 0; s < 2048; s++) begin
      send_word(strobe_words[s], sampled);
      if (s == 0)
        tag = sampled;
      if (s == 1000)
        pulse_trigger();
      check(capture_tag === previous_tag, $sformatf("word %0d: tag %h changed from %h before the capture ended", s, capture_tag, previous_tag));
      repeat (1 + $urandom_range(0, 3)) @(negedge clk);
    end
    repeat (3) @(negedge clk);
    check(capture_busy === 1'b0, "capture_busy high after the last word");
    check(capture_tag === tag, $sformatf("tag %h, expected %h", capture_tag, tag));
  endtask

  // Compare the macro contents with the strobe words
  task automatic check_memories();
    int misses = 0;
    for (int a = 0; a < 2048; a++) begin
      if (dut.period_0.macro.mem[a] !== {7'd0, strobe_words[a / 2][32 * (a % 2) +: 32]})
        misses++;
      if (dut.period_1.macro.mem[a] !== {7'd0, strobe_words[1024 + a / 2][32 * (a % 2) +: 32]})
        misses++;
    end
    check(misses == 0, $sformatf("%0d capture words differ", misses));
  endtask

  // Read both periods through the fold and compare with the model
  task automatic check_load(input int number);
    int received = 0;
    $readmemh($sformatf("%s/load_%02d.hex", folder, number), expected);
    @(negedge clk);
    bin = cases[number][11:4];
    hypothesis = cases[number][0];
    read_start = 1'b1;
    @(negedge clk);
    read_start = 1'b0;
    while (received < 2048) begin
      @(negedge clk);
      if (fold_valid) begin
        if (fold_word !== 11'(received) || fold_data !== expected[received]) begin
          if (errors < 10)
            $error("case %0d word %0d: %0d %h, expected %h", number, received, fold_word, fold_data, expected[received]);
          errors++;
        end
        received++;
      end
    end
    $display("load case %0d compared", number);
  endtask

  initial begin
    logic [47:0] tag;
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "capture_tb: +vectors=FOLDER is missing");
    $readmemh({folder, "/strobe_words.hex"}, strobe_words);
    $readmemh({folder, "/load_cases.hex"}, cases);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check(capture_tag === 48'd0 && capture_busy === 1'b0, "capture state after reset");

    // First strobe one edge after the write is ignored
    run_capture(0, 1'b1, tag);
    check_memories();
    $display("capture 1 done, tag %h", tag);
    check_load(0);
    check_load(9);

    // First strobe exactly at the second edge after the write
    for (int s = 0; s < 2048; s++)
      strobe_words[s] = ~strobe_words[s];
    run_capture(0, 1'b0, tag);
    check_memories();
    $display("capture 2 done, tag %h", tag);

    // A trigger during a search is ignored
    search_busy = 1'b1;
    pulse_trigger();
    repeat (4) @(negedge clk);
    check(capture_busy === 1'b0, "trigger accepted during a search");
    search_busy = 1'b0;

    // A reset aborts a capture and clears the tag
    pulse_trigger();
    repeat (6) begin
      send_word(64'd0, tag);
      @(negedge clk);
    end
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(capture_busy === 1'b0 && capture_tag === 48'd0, "capture state after a reset");

    if (errors == 0)
      $display("capture_tb: PASS");
    else
      $fatal(1, "capture_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
