// Search sequencer test with stub responders

module search_control_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        capture_done = 1'b0;
  logic        table_ready = 1'b0;
  logic [15:0] sat_enable = 16'h0000;
  logic [7:0]  bin_first = 8'h00;
  logic [7:0]  bin_count = 8'h01;
  logic [3:0]  threshold = 4'd4;
  logic        search_busy;
  logic        replica_start;
  logic        replica_done = 1'b0;
  logic        fold_start;
  logic        fold_begin = 1'b0;
  logic        fold_done = 1'b0;
  logic        load_from_fold;
  logic        fft_start;
  logic        fft_mode;
  logic        fft_done = 1'b0;
  logic        det_satellite_start;
  logic [7:0]  det_bin;
  logic        det_hypothesis;
  logic        det_resolve;
  logic [3:0]  det_satellite;
  logic [3:0]  det_threshold;
  logic        det_bin_done = 1'b0;
  logic        results_done = 1'b0;
  logic [31:0] bin_cycles;

  int          errors = 0;
  int          jobs [$];
  int          expected_jobs [$];
  int          satellite_starts = 0;
  int          detection_after_transform = 1;
  int          result_stall = 0;
  longint      cycle = 0;
  longint      first_load_cycle;
  longint      last_bin_cycles;

  always #0.48828125 clk = ~clk;

  search_control dut (
    .clk                 (clk),
    .rst                 (rst),
    .capture_done        (capture_done),
    .table_ready         (table_ready),
    .sat_enable          (sat_enable),
    .bin_first           (bin_first),
    .bin_count           (bin_count),
    .threshold           (threshold),
    .search_busy         (search_busy),
    .replica_start       (replica_start),
    .replica_done        (replica_done),
    .fold_start          (fold_start),
    .fold_begin          (fold_begin),
    .fold_done           (fold_done),
    .load_from_fold      (load_from_fold),
    .fft_start           (fft_start),
    .fft_mode            (fft_mode),
    .fft_done            (fft_done),
    .det_satellite_start (det_satellite_start),
    .det_bin             (det_bin),
    .det_hypothesis      (det_hypothesis),
    .det_resolve         (det_resolve),
    .det_satellite       (det_satellite),
    .det_threshold       (det_threshold),
    .det_bin_done        (det_bin_done),
    .results_done        (results_done),
    .bin_cycles          (bin_cycles)
  );

  initial begin
    #1ms;
    $fatal(1, "search_control_tb: watchdog expired");
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Replica load: done some cycles after the start
  always @(negedge clk) begin
    if (replica_start) begin
      check(!load_from_fold, "replica load selected the fold");
      repeat (5) @(negedge clk);
      replica_done = 1'b1;
      @(negedge clk);
      replica_done = 1'b0;
    end
  end

  // Load phase: begin, 12 load cycles, done
  always @(negedge clk) begin
    if (fold_start) begin
      check(load_from_fold, "load phase without the fold selected");
      repeat (3) @(negedge clk);
      fold_begin = 1'b1;
      @(negedge clk);
      fold_begin = 1'b0;
      first_load_cycle = cycle;
      repeat (12) @(negedge clk);
      fold_done = 1'b1;
      @(negedge clk);
      fold_done = 1'b0;
    end
  end

  // Transform and detection, with the detection end before or after the transform end
  always @(negedge clk) begin
    logic [7:0] job_bin;
    logic job_hypothesis;
    if (fft_start) begin
      check(!$isunknown(fft_mode), "fft_mode unknown at the start");
      if (fft_mode) begin
        jobs.push_back({det_satellite, det_bin, det_hypothesis});
        job_bin = det_bin;
        job_hypothesis = det_hypothesis;
      end
      repeat (20) @(negedge clk);
      if (fft_mode && detection_after_transform == 0) begin
        det_bin_done = 1'b1;
        last_bin_cycles = cycle - first_load_cycle + 1;
        @(negedge clk);
        det_bin_done = 1'b0;
      end
      fft_done = 1'b1;
      @(negedge clk);
      fft_done = 1'b0;
      if (fft_mode && detection_after_transform > 0) begin
        repeat (detection_after_transform) @(negedge clk);
        check(det_bin === job_bin && det_hypothesis === job_hypothesis, "bin or hypothesis changed before the bin was done");
        det_bin_done = 1'b1;
        last_bin_cycles = cycle - first_load_cycle + 1;
        @(negedge clk);
        det_bin_done = 1'b0;
      end
    end
  end

  // Result stream: the satellite's words leave after a stall
  always @(negedge clk) begin
    if (det_resolve) begin
      repeat (result_stall) @(negedge clk);
      results_done = 1'b1;
      @(negedge clk);
      results_done = 1'b0;
    end
  end

  always @(negedge clk)
    satellite_starts += int'(det_satellite_start);

  // Run one search and compare its correlation jobs with the settings
  task automatic run_search(input logic [15:0] enable, input logic [7:0] first, input logic [7:0] count);
    int bin_total;
    jobs.delete();
    expected_jobs.delete();
    satellite_starts = 0;
    sat_enable = enable;
    bin_first = first;
    bin_count = count;
    bin_total = (count == 0) ? 1 : count;
    for (int s = 0; s < 16; s++)
      if (enable[s])
        for (int h = 0; h < 2; h++)
          for (int b = 0; b < bin_total; b++)
            expected_jobs.push_back({4'(s), 8'(first + 8'(b)), 1'(h)});
    pulse(capture_done);
    check(search_busy === 1'b1, "search_busy low after the capture");

    // Change the settings during the search; the copy must hold
    @(negedge clk);
    sat_enable = ~enable;
    bin_first = first + 8'd3;
    bin_count = count + 8'd2;
    while (search_busy)
      @(negedge clk);
    check(jobs.size() == expected_jobs.size(), $sformatf("%0d jobs, expected %0d", jobs.size(), expected_jobs.size()));
    foreach (expected_jobs[n])
      if (n < jobs.size())
        check(jobs[n] == expected_jobs[n], $sformatf("job %0d was %h, expected %h", n, jobs[n], expected_jobs[n]));
    check(satellite_starts == $countones(enable), $sformatf("%0d satellite starts", satellite_starts));
    $display("search over %04h from bin %0d for %0d bins: %0d jobs", enable, $signed(first), bin_total, jobs.size());
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // The search waits for the twiddle table
    pulse(capture_done);
    repeat (30) @(negedge clk);
    check(search_busy === 1'b1 && !replica_start, "search busy and waiting for the table");
    threshold = 4'd9;
    sat_enable = 16'h0001;
    table_ready = 1'b1;
    while (search_busy)
      @(negedge clk);
    check(det_threshold === 4'd9, "threshold not copied at the start");
    check(bin_cycles == 32'(last_bin_cycles), $sformatf("BIN_CYCLES %0d, expected %0d", bin_cycles, last_bin_cycles));

    run_search(16'h8421, 8'hFE, 8'd3);
    detection_after_transform = 0;
    result_stall = 50;
    run_search(16'h0300, 8'h7F, 8'd2);
    detection_after_transform = 7;
    run_search(16'h0000, 8'h00, 8'd1);
    run_search(16'h8000, 8'h80, 8'd0);
    check(bin_cycles == 32'(last_bin_cycles), $sformatf("BIN_CYCLES %0d, expected %0d", bin_cycles, last_bin_cycles));

    // A reset aborts a search
    sat_enable = 16'hFFFF;
    pulse(capture_done);
    repeat (100) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(search_busy === 1'b0 && bin_cycles === 32'd0, "search state after a reset");

    if (errors == 0)
      $display("search_control_tb: PASS");
    else
      $fatal(1, "search_control_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
