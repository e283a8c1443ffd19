// Fold and carrier wipe-off test

module wipe_fold_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [7:0]   bin = 8'd0;
  logic         hypothesis = 1'b0;
  logic         read_valid = 1'b0;
  logic [10:0]  read_word = 11'd0;
  logic [31:0]  read_low = 32'd0;
  logic [31:0]  read_high = 32'd0;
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

  always #0.48828125 clk = ~clk;

  wipe_fold dut (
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
    #1ms;
    $fatal(1, "wipe_fold_tb: watchdog expired");
  end

  // Stream capture word a of both periods, as the capture memories return them
  task automatic stream_words();
    for (int a = 0; a < 2048; a++) begin
      @(posedge clk);
      read_valid <= 1'b1;
      read_word <= 11'(a);
      read_low <= strobe_words[a / 2][32 * (a % 2) +: 32];
      read_high <= strobe_words[1024 + a / 2][32 * (a % 2) +: 32];
    end
    @(posedge clk);
    read_valid <= 1'b0;
    read_low <= 32'hDEAD_BEEF;
  endtask

  task automatic collect(input int number);
    int received = 0;
    bit begun = 1'b0;
    bit done_seen = 1'b0;
    while (!done_seen) begin
      @(posedge clk);
      if (fold_done) begin
        done_seen = 1'b1;
        if (received != 2048) begin
          $error("case %0d: done after %0d words", number, received);
          errors++;
        end
      end
      if (fold_valid) begin
        if (received == 0 && !begun) begin
          $error("case %0d: no begin pulse before the first word", number);
          errors++;
        end
        if (fold_word != 11'(received)) begin
          $error("case %0d: word %0d arrived as %0d", number, received, fold_word);
          errors++;
        end else if (fold_data !== expected[received]) begin
          if (errors < 10)
            $error("case %0d word %0d: %h, expected %h", number, received, fold_data, expected[received]);
          errors++;
        end
        received++;
      end
      begun = fold_begin;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "wipe_fold_tb: +vectors=FOLDER is missing");
    $readmemh({folder, "/strobe_words.hex"}, strobe_words);
    $readmemh({folder, "/load_cases.hex"}, cases);
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    foreach (cases[n]) begin
      $readmemh($sformatf("%s/load_%02d.hex", folder, n), expected);
      @(posedge clk);
      bin <= cases[n][11:4];
      hypothesis <= cases[n][0];
      repeat (3) @(posedge clk);
      fork
        stream_words();
        collect(n);
      join
      $display("case %0d: bin %0d, hypothesis %0d compared", n, $signed(cases[n][11:4]), cases[n][0]);
    end

    if (errors == 0)
      $display("wipe_fold_tb: PASS");
    else
      $fatal(1, "wipe_fold_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
