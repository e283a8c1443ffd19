// Code store and replica generator test

module replica_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         code_write = 1'b0;
  logic [10:0]  code_address = 11'd0;
  logic [31:0]  code_data = 32'd0;
  logic         code_read_enable;
  logic [7:0]   code_read_address;
  logic [255:0] code_read_data;
  logic         start = 1'b0;
  logic [3:0]   satellite = 4'd0;
  logic         replica_begin;
  logic         replica_valid;
  logic [10:0]  replica_word;
  logic [127:0] replica_data;
  logic         replica_done;

  logic [31:0]  chunks [2048];
  logic [127:0] expected [2048];
  string        folder;
  int           errors = 0;
  int           satellites [3] = '{0, 6, 15};

  always #0.48828125 clk = ~clk;

  code_store store (
    .clk          (clk),
    .rst          (rst),
    .code_write   (code_write),
    .code_address (code_address),
    .code_data    (code_data),
    .read_enable  (code_read_enable),
    .read_address (code_read_address),
    .read_data    (code_read_data)
  );

  replica_gen generator (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .satellite         (satellite),
    .twist             (1'b0),
    .code_read_enable  (code_read_enable),
    .code_read_address (code_read_address),
    .code_read_data    (code_read_data),
    .replica_begin     (replica_begin),
    .replica_valid     (replica_valid),
    .replica_word      (replica_word),
    .replica_data      (replica_data),
    .replica_done      (replica_done)
  );

  // Stop a hung run
  initial begin
    #2ms;
    $fatal(1, "replica_tb: watchdog expired");
  end

  task automatic run_satellite(input int number);
    int received = 0;
    bit begun = 1'b0;
    bit done_seen = 1'b0;
    $readmemh($sformatf("%s/replica_%02d.hex", folder, number), expected);
    @(posedge clk);
    start <= 1'b1;
    satellite <= 4'(number);
    @(posedge clk);
    start <= 1'b0;
    while (!done_seen) begin
      @(posedge clk);
      if (replica_done) begin
        done_seen = 1'b1;
        if (received != 2048) begin
          $error("satellite %0d: done after %0d words", number, received);
          errors++;
        end
      end
      if (replica_valid) begin
        if (received == 0 && !begun) begin
          $error("satellite %0d: no begin pulse before the first word", number);
          errors++;
        end
        if (replica_word != 11'(received)) begin
          $error("satellite %0d: word %0d arrived as %0d", number, received, replica_word);
          errors++;
        end else if (replica_data !== expected[received]) begin
          if (errors < 10)
            $error("satellite %0d word %0d: %h, expected %h", number, received, replica_data, expected[received]);
          errors++;
        end
        received++;
      end else if (received > 0 && received < 2048) begin
        $error("satellite %0d: gap after %0d words", number, received);
        errors++;
      end
      begun = replica_begin;
    end
    $display("satellite %0d: %0d words compared", number, received);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "replica_tb: +vectors=FOLDER is missing");
    $readmemh({folder, "/code_chunks.hex"}, chunks);
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Load all satellites' codes one chunk every few cycles
    for (int n = 0; n < 2048; n++) begin
      @(posedge clk);
      code_write <= 1'b1;
      code_address <= 11'(n);
      code_data <= chunks[n];
      @(posedge clk);
      code_write <= 1'b0;
      repeat (2) @(posedge clk);
    end
    $display("code store loaded");

    // A core reset clears a partly written staging word: write satellite 1 word 0 across a reset
    for (int n = 0; n < 8; n++) begin
      if (n == 4) begin
        @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        rst <= 1'b0;
      end
      @(posedge clk);
      code_write <= 1'b1;
      code_address <= 11'(128 + n);
      code_data <= ~chunks[128 + n];
      @(posedge clk);
      code_write <= 1'b0;
      repeat (2) @(posedge clk);
    end
    if (store.store.macro.mem[16] !== {~chunks[135], ~chunks[134], ~chunks[133], ~chunks[132], 128'd0}) begin
      $error("staging word not cleared by the reset: %h", store.store.macro.mem[16]);
      errors++;
    end
    $display("staging reset checked");

    foreach (satellites[i])
      run_satellite(satellites[i]);

    if (errors == 0)
      $display("replica_tb: PASS");
    else
      $fatal(1, "replica_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
