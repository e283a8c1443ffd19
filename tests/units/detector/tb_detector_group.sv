// Detector group testbench

module tb_detector_group;

  localparam int LANE_LENGTH = 4096;
  localparam int WORDS = 18;
  localparam int BIN_DONE_LIMIT = 20;
  localparam int RESULT_TIMEOUT = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        lane_valid = 1'b0;
  logic [11:0] lane_index = '0;
  logic [63:0] lane_data = '0;
  logic [5:0]  lane_exponent = '0;
  logic        det_satellite_start = 1'b0;
  logic [7:0]  det_bin = '0;
  logic        det_hypothesis = 1'b0;
  logic        det_bin_done;
  logic        det_resolve = 1'b0;
  logic [3:0]  det_satellite = '0;
  logic [3:0]  det_threshold = '0;
  logic [47:0] capture_tag = '0;
  logic        tie_bit = 1'b1;
  logic        results_done;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_ready = 1'b0;

  logic        ring_rotate;
  logic [14:0] ring_power;
  logic [14:0] ring_minus2;
  logic [14:0] ring_plus2;
  logic [13:0] ring_phase;
  logic        tail_valid;
  logic [21:0] tail_key;
  logic [13:0] tail_phase;
  logic [14:0] tail_power;
  logic [14:0] tail_minus2;
  logic [14:0] tail_plus2;
  logic [7:0]  tail_bin;
  logic        tail_hypothesis;
  logic [5:0]  tail_exponent;
  logic [21:0] floor_key;
  logic        word_valid;
  logic        word_ready;
  logic [1:0]  word_kind;
  logic [2:0]  word_rank;
  logic        word_filled;
  logic        word_detected;
  logic [3:0]  word_count;
  logic        word_last;

  always #0.488 clk = ~clk;

  // Devices under test, wired as in the top
  detector u_detector (
    .clk                 (clk),
    .rst                 (rst),
    .lane_valid          (lane_valid),
    .lane_index          (lane_index),
    .lane_data           (lane_data),
    .lane_exponent       (lane_exponent),
    .det_satellite_start (det_satellite_start),
    .det_bin             (det_bin),
    .det_hypothesis      (det_hypothesis),
    .det_bin_done        (det_bin_done),
    .tie_bit             (tie_bit),
    .ring_rotate         (ring_rotate),
    .ring_power          (ring_power),
    .ring_minus2         (ring_minus2),
    .ring_plus2          (ring_plus2),
    .ring_phase          (ring_phase),
    .tail_valid          (tail_valid),
    .tail_key            (tail_key),
    .tail_phase          (tail_phase),
    .tail_power          (tail_power),
    .tail_minus2         (tail_minus2),
    .tail_plus2          (tail_plus2),
    .tail_bin            (tail_bin),
    .tail_hypothesis     (tail_hypothesis),
    .tail_exponent       (tail_exponent),
    .floor_key           (floor_key)
  );

  peak_resolver u_peak_resolver (
    .clk           (clk),
    .rst           (rst),
    .det_resolve   (det_resolve),
    .det_threshold (det_threshold),
    .floor_key     (floor_key),
    .tail_valid    (tail_valid),
    .tail_key      (tail_key),
    .tail_phase    (tail_phase),
    .tail_power    (tail_power),
    .tail_minus2   (tail_minus2),
    .tail_plus2    (tail_plus2),
    .ring_rotate   (ring_rotate),
    .ring_power    (ring_power),
    .ring_minus2   (ring_minus2),
    .ring_plus2    (ring_plus2),
    .ring_phase    (ring_phase),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_kind     (word_kind),
    .word_rank     (word_rank),
    .word_filled   (word_filled),
    .word_detected (word_detected),
    .word_count    (word_count),
    .word_last     (word_last)
  );

  result_stream u_result_stream (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_kind       (word_kind),
    .word_rank       (word_rank),
    .word_filled     (word_filled),
    .word_detected   (word_detected),
    .word_count      (word_count),
    .word_last       (word_last),
    .det_satellite   (det_satellite),
    .capture_tag     (capture_tag),
    .floor_key       (floor_key),
    .tail_key        (tail_key),
    .tail_phase      (tail_phase),
    .tail_power      (tail_power),
    .tail_minus2     (tail_minus2),
    .tail_plus2      (tail_plus2),
    .tail_bin        (tail_bin),
    .tail_hypothesis (tail_hypothesis),
    .tail_exponent   (tail_exponent),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_ready    (result_ready),
    .results_done    (results_done)
  );

  // Bench state
  int          errors = 0;
  int          checks = 0;
  int          ready_mode = 0;
  int          stall_left = 0;
  logic        middle_stall_seen = 1'b0;
  int          accepted = 0;
  int          expect_words = 0;
  int          done_pulses = 0;
  int          bin_done_pulses = 0;
  int          bin_done_worst = 0;
  logic [63:0] received [WORDS];
  logic        snapshot_valid [8];
  logic [21:0] snapshot_key [8];
  logic [13:0] snapshot_phase [8];
  logic [59:0] snapshot_payload [8];
  logic [21:0] snapshot_floor;
  logic        done_due = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Drive result_ready
  // The stall mode holds it low for 3,000 cycles from det_resolve and for 1,500 after the ninth word.
  always @(posedge clk) begin
    middle_stall_seen <= (accepted >= 9);
    if (ready_mode == 2 && det_resolve) begin
      stall_left <= 3000;
      result_ready <= 1'b0;
    end else if (ready_mode == 2 && accepted >= 9 && !middle_stall_seen) begin
      stall_left <= 1500;
      result_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      result_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      result_ready <= 1'b1;
    end else begin
      result_ready <= 1'($urandom_range(0, 1));
    end
  end

  // Watch the result port
  always @(posedge clk) begin
    if (rst) begin
      done_due <= 1'b0;
    end else begin
      if (last_valid && !last_ready && (!result_valid || result_data !== last_data))
        fail("result_valid or result_data changed while result_ready was low");
      if (results_done !== done_due)
        fail($sformatf("results_done is %b, expected %b", results_done, done_due));
      if (results_done)
        done_pulses++;
      done_due <= 1'b0;
      if (result_valid && result_ready) begin
        if (accepted >= expect_words) begin
          fail($sformatf("unexpected result word %016x", result_data));
        end else begin
          received[accepted] = result_data;
          if (accepted == WORDS - 1)
            done_due <= 1'b1;
        end
        accepted++;
      end
    end
    last_valid <= result_valid;
    last_ready <= result_ready;
    last_data <= result_data;
  end

  // Count bin-done pulses and take the list and floor as they stand in that cycle
  always @(posedge clk) begin
    if (det_bin_done) begin
      bin_done_pulses++;
      snapshot_floor = floor_key;
      for (int k = 0; k < 8; k++) begin
        snapshot_valid[k] = u_detector.list.entry_valid[k];
        snapshot_key[k] = u_detector.list.entry_key[k];
        snapshot_phase[k] = ~u_detector.list.entry_phase_inverted[k];
        snapshot_payload[k] = u_detector.list.entry_payload[k];
      end
    end
  end

  // Check that the port is quiet in reset and that no control output is unknown after it
  always @(posedge clk) begin
    if (rst && result_valid)
      fail("result_valid high in reset");
    if (!rst && $isunknown({det_bin_done, result_valid, results_done, word_ready, ring_rotate}))
      fail("control output unknown after reset");
  end

  // Drive the inputs away from the sampling edge
  task automatic tick();
    @(negedge clk);
  endtask

  task automatic read_token(input int fd, output string token);
    int count;
    count = $fscanf(fd, "%s", token);
    if (count != 1) begin
      $display("ERROR: case file ends early");
      $fatal(1);
    end
  endtask

  task automatic expect_token(input int fd, input string name);
    string token;
    read_token(fd, token);
    if (token != name) begin
      $display("ERROR: case file has '%s' where '%s' belongs", token, name);
      $fatal(1);
    end
  endtask

  // Feed one bin and check its list and floor
  task automatic run_bin(input int fd);
    int          exponent;
    int          bin_value;
    int          hypothesis;
    int          gap;
    logic [63:0] data;
    int          count;
    int          listed;
    int          since_last;
    int          pulses_before;
    logic [21:0] key;
    int          phase;
    int          power;
    int          entry_bin;
    int          entry_hypothesis;
    int          x;
    int          minus2;
    int          plus2;
    logic [21:0] expected_floor;
    logic [59:0] payload;

    count = $fscanf(fd, "%d %d %d", exponent, bin_value, hypothesis);
    det_bin = 8'(bin_value);
    det_hypothesis = 1'(hypothesis);
    tick();
    pulses_before = bin_done_pulses;
    for (int m = 0; m < LANE_LENGTH; m++) begin
      count = $fscanf(fd, "%d %h", gap, data);
      if (count != 2) begin
        $display("ERROR: lane word %0d unreadable", m);
        $fatal(1);
      end
      for (int g = 0; g < gap; g++) begin
        lane_valid = 1'b0;
        lane_index = 12'($urandom);
        lane_data = {$urandom, $urandom};
        lane_exponent = 6'(exponent);
        tick();
      end
      lane_valid = 1'b1;
      lane_index = 12'(m);
      lane_data = data;
      lane_exponent = 6'(exponent);
      tick();
    end
    lane_valid = 1'b0;
    lane_data = {$urandom, $urandom};
    lane_exponent = 6'($urandom);

    // Wait for the seam windows
    since_last = 0;
    while (bin_done_pulses == pulses_before && since_last < 200) begin
      tick();
      since_last++;
    end
    if (bin_done_pulses == pulses_before)
      fail("det_bin_done never came");
    if (since_last > bin_done_worst)
      bin_done_worst = since_last;
    if (since_last > BIN_DONE_LIMIT)
      fail($sformatf("det_bin_done came %0d cycles after the last lane word", since_last));
    repeat (3) tick();
    if (bin_done_pulses != pulses_before + 1)
      fail($sformatf("%0d det_bin_done pulses for one bin", bin_done_pulses - pulses_before));

    // Compare the list
    expect_token(fd, "list");
    count = $fscanf(fd, "%d", listed);
    for (int k = 0; k < 8; k++) begin
      checks++;
      if (k >= listed) begin
        if (snapshot_valid[k])
          fail($sformatf("entry %0d valid, expected empty", k));
        continue;
      end
      count = $fscanf(fd, "%h %d %d %d %d %d %d %d", key, phase, power, entry_bin,
                      entry_hypothesis, x, minus2, plus2);
      payload = {15'(power), 15'(minus2), 15'(plus2), 8'(entry_bin), 1'(entry_hypothesis),
                 6'(x / 2)};
      if (!snapshot_valid[k])
        fail($sformatf("entry %0d empty, expected key %06x phase %0d", k, key, phase));
      else if (snapshot_key[k] !== key || snapshot_phase[k] !== 14'(phase) || snapshot_payload[k] !== payload)
        fail($sformatf("entry %0d is key %06x phase %0d payload %015x, expected %06x %0d %015x",
                       k, snapshot_key[k], snapshot_phase[k], snapshot_payload[k], key, phase, payload));
    end
    expect_token(fd, "floor");
    count = $fscanf(fd, "%h", expected_floor);
    checks++;
    if (snapshot_floor !== expected_floor)
      fail($sformatf("floor key %06x, expected %06x", snapshot_floor, expected_floor));
  endtask

  // Run one satellite through its bins and the result stream
  task automatic run_satellite(input int fd);
    int          satellite;
    int          threshold;
    int          tie;
    logic [47:0] tag;
    int          bin_count;
    int          reset_after;
    int          count;
    int          waited;
    int          done_before;
    logic [63:0] expected [WORDS];

    count = $fscanf(fd, "%d %d %d %h %d %d %d", satellite, threshold, tie, tag, bin_count,
                    ready_mode, reset_after);
    $display("satellite %0d: %0d bins, threshold %0d, tie bit %0d, ready mode %0d",
             satellite, bin_count, threshold, tie, ready_mode);
    det_satellite = 4'(satellite);
    det_threshold = 4'(threshold);
    tie_bit = 1'(tie);
    capture_tag = tag;
    det_satellite_start = 1'b1;
    tick();
    det_satellite_start = 1'b0;
    repeat (5) tick();

    for (int b = 0; b < bin_count; b++) begin
      expect_token(fd, "bin");
      run_bin(fd);
    end

    expect_token(fd, "words");
    for (int w = 0; w < WORDS; w++)
      count = $fscanf(fd, "%h", expected[w]);

    // Resolve and collect the words
    accepted = 0;
    expect_words = WORDS;
    done_before = done_pulses;
    det_resolve = 1'b1;
    tick();
    det_resolve = 1'b0;
    waited = 0;
    while (accepted < WORDS && waited < RESULT_TIMEOUT) begin
      if (reset_after >= 0 && accepted >= reset_after)
        break;
      tick();
      waited++;
    end

    if (reset_after >= 0) begin
      // Reset in mid-stream and check that nothing is left
      rst = 1'b1;
      repeat (4) tick();
      rst = 1'b0;
      tick();
      checks++;
      if (result_valid || u_peak_resolver.ring_rotate)
        fail("result stream or resolver still busy after reset");
      for (int k = 0; k < 8; k++) begin
        if (u_detector.list.entry_valid[k])
          fail($sformatf("entry %0d still valid after reset", k));
      end
      // A word may still pass at the edge that first sees the reset
      repeat (50) tick();
      checks++;
      if (accepted != reset_after && accepted != reset_after + 1)
        fail($sformatf("%0d words after a reset at word %0d", accepted, reset_after));
      for (int w = 0; w < accepted && w < WORDS; w++) begin
        checks++;
        if (received[w] !== expected[w])
          fail($sformatf("word %0d is %016x, expected %016x", w, received[w], expected[w]));
      end
      $display("satellite %0d: reset after %0d words", satellite, reset_after);
      expect_words = 0;
      return;
    end

    if (accepted < WORDS)
      fail($sformatf("only %0d result words after %0d cycles", accepted, waited));
    repeat (30) tick();
    checks++;
    if (done_pulses != done_before + 1)
      fail($sformatf("%0d results_done pulses", done_pulses - done_before));
    for (int w = 0; w < WORDS; w++) begin
      checks++;
      if (received[w] !== expected[w])
        fail($sformatf("word %0d is %016x, expected %016x", w, received[w], expected[w]));
    end
    expect_words = 0;
    $display("satellite %0d: 18 words in %0d cycles", satellite, waited);
  endtask

  initial begin
    string path;
    string token;
    int    fd;

    if (!$value$plusargs("case=%s", path)) begin
      $display("ERROR: no +case=FILE");
      $fatal(1);
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      $fatal(1);
    end

    repeat (5) tick();
    rst = 1'b0;
    repeat (3) tick();

    forever begin
      read_token(fd, token);
      if (token == "end")
        break;
      if (token != "satellite") begin
        $display("ERROR: case file has '%s' where a satellite belongs", token);
        $fatal(1);
      end
      run_satellite(fd);
    end
    $fclose(fd);

    $display("bin done at most %0d cycles after the last lane word", bin_done_worst);
    if (errors == 0)
      $display("PASS %s: %0d checks", path, checks);
    else
      $display("FAIL %s: %0d errors in %0d checks", path, errors, checks);
    $finish;
  end

endmodule
