// Candidate list clear and overrun flag tests

module list_overrun_tb;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SAT_ENABLE = 8'h03;
  localparam logic [7:0] ADDRESS_BIN_RANGE = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDRESS_CODE_ADDR = 8'h06;
  localparam logic [7:0] ADDRESS_CODE_DATA = 8'h07;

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
  logic [63:0] leak_one [288];
  logic [63:0] leak_two [288];
  bit          leaks_loaded;
  string       test_name = "";
  int          latency_limit = 20;
  int          sweep_first = -20;
  int          sweep_last = 20;
  string       cases = "";
  int          fault_errors = 0;
  int          other_errors = 0;
  string       fault_summary = "";
  longint      cycle = 0;
  bit          collecting = 1'b0;
  logic [63:0] received [$];

  // Core-side observations
  longint      word_cycle = -1;
  longint      fall_cycle = -1;
  bit          search_busy_seen = 1'b0;
  bit          capture_busy_seen = 1'b0;
  int          captures_accepted = 0;
  longint      write_cycle = -1;
  longint      trigger_write_cycle = -1;
  bit          trigger_write_search_busy;
  bit          trigger_write_capture_busy;
  longint      trigger_cycle = -1;
  bit          trigger_search_busy;
  bit          trigger_capture_busy;

  // Clocks
  // The register clock runs at exactly one eighth of the core clock, its rising edges on the core's falling
  // edges. The nominal half periods round apart at the 1 ps precision, and the register accesses would then
  // slide against the core cycles during the overrun sweep.
  always #0.488 clk_core = ~clk_core;
  always #3.904 clk_reg = ~clk_reg;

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
    #3ms;
    $display("list_overrun_tb: FAIL %s watchdog expired at cycle %0d", test_name, cycle);
    $fatal(1);
  end

  // Count core cycles and run the time counter
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    time_count <= time_count + 48'd1;
  end

  // Observe each core cycle at its closing edge
  always @(posedge clk_core) begin
    if (collecting && result_valid && result_ready) begin
      received.push_back(result_data);
      word_cycle = cycle;
    end

    if (search_busy_seen && !dut.u_search_control.search_busy)
      fall_cycle = cycle;
    search_busy_seen = dut.u_search_control.search_busy;

    if (!capture_busy_seen && dut.u_capture.capture_busy)
      captures_accepted++;
    capture_busy_seen = dut.u_capture.capture_busy;

    if (dut.u_control_registers.write_access) begin
      write_cycle = cycle;
      if (dut.u_control_registers.access_address == ADDRESS_CONTROL && dut.u_control_registers.access_write_data[0]) begin
        trigger_write_cycle = cycle;
        trigger_write_search_busy = dut.u_search_control.search_busy;
        trigger_write_capture_busy = dut.u_capture.capture_busy;
      end
    end

    if (dut.u_control_registers.trigger) begin
      trigger_cycle = cycle;
      trigger_search_busy = dut.u_search_control.search_busy;
      trigger_capture_busy = dut.u_capture.capture_busy;
    end
  end

  // Show where the ring stands when a satellite ends or starts
  always @(posedge clk_core) begin
    if (collecting && dut.u_peak_resolver.accepted && dut.u_peak_resolver.word_last)
      $display("satellite %0d: last word taken at cycle %0d, ring slot %0d",
               dut.det_satellite, cycle, dut.u_peak_resolver.slot);
    if (collecting && dut.det_satellite_start)
      $display("satellite %0d: start at cycle %0d, ring_rotate %b, slot %0d, peak_valid %b, candidate_valid %b",
               dut.det_satellite, cycle, dut.u_peak_resolver.ring_rotate, dut.u_peak_resolver.slot,
               dut.u_detector.peak_valid, dut.u_detector.list.candidate_valid);
  end

  task automatic fail_other(input string message);
    $display("ERROR: %s", message);
    other_errors++;
  endtask

  task automatic fail_fault(input string message, input string summary);
    $display("ERROR: %s", message);
    fault_errors++;
    if (fault_summary == "")
      fault_summary = summary;
    else if (fault_summary.len() < 200)
      fault_summary = {fault_summary, ", ", summary};
  endtask

  // Register port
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
      if (++cycles > 100) begin
        $display("list_overrun_tb: FAIL %s no acknowledge at address %h", test_name, address);
        $fatal(1);
      end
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
      read(ADDRESS_STATUS, status);
      if (cycle - start > limit) begin
        $display("list_overrun_tb: FAIL %s %s: STATUS %h after %0d cycles", test_name, what, status, cycle - start);
        $fatal(1);
      end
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

  // Read one case folder of make_cases.py
  task automatic load_case(input string name, input bit with_leaks);
    string folder = {cases, "/", name};
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/codes.hex"}, code_chunks);
    $readmemh({folder, "/samples.hex"}, strobe_words);
    $readmemh({folder, "/expected.hex"}, expected_words);
    leaks_loaded = with_leaks;
    if (with_leaks) begin
      $readmemh({folder, "/leak1.hex"}, leak_one);
      $readmemh({folder, "/leak2.hex"}, leak_two);
    end
    if (config_words[3] === 32'hx || config_words[3] > 288) begin
      $display("list_overrun_tb: FAIL %s case %s is not readable", test_name, folder);
      $fatal(1);
    end
  endtask

  // Load the codes of the case's satellites and its search settings
  task automatic configure_case(input string name);
    int loaded = 0;
    for (int s = 0; s < 16; s++) begin
      if (config_words[0][s]) begin
        write(ADDRESS_CODE_ADDR, 32'(s) << 7);
        for (int c = 0; c < 128; c++)
          write(ADDRESS_CODE_DATA, code_chunks[128 * loaded + c]);
        loaded++;
      end
    end
    write(ADDRESS_SAT_ENABLE, config_words[0]);
    write(ADDRESS_BIN_RANGE, config_words[1]);
    write(ADDRESS_THRESHOLD, config_words[2]);
    $display("case %s: %0d satellites loaded, SAT_ENABLE %h, BIN_RANGE %h, THRESHOLD %0d",
             name, loaded, config_words[0][15:0], config_words[1][15:0], config_words[2]);
  endtask

  // Capture the case's samples and wait for the end of its search
  task automatic run_search(input string name, output logic [47:0] tag);
    received.delete();
    write(ADDRESS_CONTROL, 32'h0000_0001);
    send_capture(tag);
    wait_status(3'b110, 3'b000, 64'd5_000_000, {"search of ", name});
    $display("case %s: search done at cycle %0d, %0d result words, tag %h", name, cycle, received.size(), tag);
  endtask

  function automatic logic [63:0] with_tag(input logic [63:0] word, input logic [47:0] tag);
    with_tag = word;
    if (word[63:62] == 2'b01)
      with_tag[47:0] = tag;
  endfunction

  // Compare the received words with the case's words
  task automatic compare_words(input string name, input logic [47:0] tag);
    int differing = 0;
    int count = int'(config_words[3]);
    int leak_match;
    if (received.size() != count)
      fail_other($sformatf("case %s: %0d result words, expected %0d", name, received.size(), count));
    foreach (received[n]) begin
      if (n >= count)
        break;
      if (received[n][63:62] == 2'b01)
        $display("case %s: satellite %0d header reports %0d detected, expected %0d", name,
                 received[n][61:58], received[n][57:54], expected_words[n][57:54]);
      if (received[n] !== with_tag(expected_words[n], tag)) begin
        $display("case %s: word %0d is %h, expected %h", name, n, received[n], with_tag(expected_words[n], tag));
        differing++;
      end
    end
    if (differing != 0) begin
      leak_match = 0;
      for (int k = 0; k < 2 && leaks_loaded; k++) begin
        bit same = received.size() == count;
        foreach (received[n])
          if (n < count && received[n] !== with_tag(k == 0 ? leak_one[n] : leak_two[n], tag))
            same = 1'b0;
        if (same)
          leak_match = k + 1;
      end
      if (leak_match != 0)
        $display("case %s: the words equal the model's with the previous satellite's first %0d %0s left in the list",
                 name, leak_match, leak_match == 1 ? "entry" : "entries");
      fail_fault($sformatf("case %s: %0d of %0d result words differ", name, differing, count),
                 $sformatf("%0d words of %s differ, %0s", differing, name,
                           leak_match == 0 ? "no leak pattern" :
                           $sformatf("leak of %0d %0s", leak_match, leak_match == 1 ? "entry" : "entries")));
    end else begin
      $display("case %s: %0d result words match", name, count);
    end
  endtask

  // Candidate list, one search of two satellites
  task automatic test_list_one_search();
    logic [47:0] tag;
    longint latency;
    load_case("list_one_search", 1'b1);
    configure_case("list_one_search");
    run_search("list_one_search", tag);
    compare_words("list_one_search", tag);

    // Time the fall of SEARCH_BUSY
    latency = fall_cycle - word_cycle;
    $display("list_one_search: last result word taken at cycle %0d, SEARCH_BUSY low from cycle %0d, %0d cycles later",
             word_cycle, fall_cycle, latency);
    if (word_cycle < 0 || fall_cycle < word_cycle || latency > longint'(latency_limit))
      fail_other($sformatf("SEARCH_BUSY fell %0d cycles after the last result word, limit %0d", latency, latency_limit));
  endtask

  // Candidate list, two searches across the detector's clock gate
  task automatic test_list_two_searches();
    logic [47:0] tag;
    load_case("list_two_first", 1'b0);
    configure_case("list_two_first");
    run_search("list_two_first", tag);
    compare_words("list_two_first", tag);

    load_case("list_two_second", 1'b1);
    configure_case("list_two_second");
    run_search("list_two_second", tag);
    compare_words("list_two_second", tag);
  endtask

  // Return the engine to idle with OVERRUN clear
  task automatic restore(input string what);
    logic [31:0] status;
    logic [47:0] tag;
    read(ADDRESS_STATUS, status);
    if (status[1])
      send_capture(tag);
    wait_status(3'b110, 3'b000, 5000, what);
    write(ADDRESS_STATUS, 32'h0000_0008);
    read(ADDRESS_STATUS, status);
    if (status !== 32'h1) begin
      $display("list_overrun_tb: FAIL %s STATUS %h after %s, expected 00000001", test_name, status, what);
      $fatal(1);
    end
  endtask

  // Capture with a second write at the given register edge
  // A shift delays the strobes, and so the end of the search, by that many core cycles.
  task automatic timed_capture(input int register_cycles, input int shift, input bit trigger,
                               output longint base);
    logic [47:0] tag;
    write(ADDRESS_CONTROL, 32'h0000_0001);
    @(posedge clk_reg);
    base = cycle;
    fork
      begin
        @(posedge clk_core);
        repeat (shift) @(posedge clk_core);
        send_capture(tag);
      end
      begin
        repeat (register_cycles - 1) @(posedge clk_reg);
        if (trigger)
          write(ADDRESS_CONTROL, 32'h0000_0001);
        else
          write(ADDRESS_THRESHOLD, 32'h0000_0004);
      end
    join
    repeat (4) @(posedge clk_reg);
  endtask

  // Overrun flag against the fall of SEARCH_BUSY
  task automatic test_overrun_sweep();
    longint base;
    int lead;
    int lag;
    int hits [int];
    bit window_hit = 1'b0;
    string flagged_accepted = "";
    logic [31:0] status;

    write(ADDRESS_SAT_ENABLE, 32'h0000_0000);
    write(ADDRESS_STATUS, 32'h0000_0008);
    for (int s = 0; s < 2048; s++)
      strobe_words[s] = {32'(s), ~32'(s)};
    restore("the start");

    // Measure the search end and the write access from a register edge
    // The THRESHOLD write rewrites the reset value, well after the search end.
    timed_capture(520, 0, 1'b0, base);
    lead = int'(fall_cycle - base);
    lag = int'(write_cycle - base) - 8 * 520;
    $display("overrun_sweep: SEARCH_BUSY low %0d cycles and a write access %0d cycles after its register edge",
             lead, lag);
    restore("the measurement");

    for (int target = sweep_first; target <= sweep_last; target++) begin
      int span;
      int register_cycles;
      int shift;
      int offset;
      int captures_before;
      bit accepted;
      bit overrun;
      bit window;
      string verdict;

      // Place the access target cycles after the first low SEARCH_BUSY cycle
      span = target + lead - lag;
      register_cycles = (span + 7) / 8;
      shift = 8 * register_cycles - span;
      captures_before = captures_accepted + 1;
      timed_capture(register_cycles, shift, 1'b1, base);
      offset = int'(trigger_write_cycle - fall_cycle);
      if (offset != target)
        fail_other($sformatf("sweep point for offset %0d landed at offset %0d", target, offset));
      if (trigger_cycle != trigger_write_cycle + 1)
        fail_other($sformatf("offset %0d: trigger register high at cycle %0d, the access at %0d",
                             offset, trigger_cycle, trigger_write_cycle));

      // Judge the point from STATUS and the capture's busy flag
      read(ADDRESS_STATUS, status);
      accepted = status[1] || captures_accepted > captures_before;
      overrun = status[3];
      window = trigger_write_search_busy && !trigger_search_busy && !trigger_capture_busy;
      if (window)
        window_hit = 1'b1;
      hits[offset] = 1;
      if (accepted && !overrun)
        verdict = "accepted, ok";
      else if (!accepted && overrun)
        verdict = "ignored and flagged, ok";
      else if (accepted)
        verdict = "accepted and flagged, FAULT";
      else
        verdict = "ignored without flag, FAULT";
      $display("overrun_sweep: offset %3d: busy (capture, search) %b%b in the access cycle, %b%b in the trigger cycle, STATUS %h, %s",
               offset, trigger_write_capture_busy, trigger_write_search_busy, trigger_capture_busy,
               trigger_search_busy, status[3:0], verdict);
      if (accepted == overrun) begin
        fail_fault($sformatf("offset %0d: STATUS %h, %s", offset, status[3:0], verdict),
                   $sformatf("STATUS %h at offset %0d", status[3:0], offset));
        if (accepted)
          flagged_accepted = {flagged_accepted, $sformatf(" %0d", offset)};
      end
      restore($sformatf("offset %0d", offset));
    end

    // Check that the sweep covered every offset and the fault's window
    for (int offset = sweep_first; offset <= sweep_last; offset++)
      if (!hits.exists(offset))
        fail_other($sformatf("offset %0d not reached", offset));
    if (!window_hit)
      fail_other("no access fell in the last cycle of SEARCH_BUSY");
    $display("overrun_sweep: %0d offsets from %0d to %0d, last SEARCH_BUSY cycle reached: %0s, accepted and flagged at:%0s",
             hits.num(), sweep_first, sweep_last, window_hit ? "yes" : "no",
             flagged_accepted == "" ? " none" : flagged_accepted);
  endtask

  initial begin
    logic [31:0] value;
    longint released;

    if (!$value$plusargs("test=%s", test_name) || !$value$plusargs("cases=%s", cases)) begin
      $display("list_overrun_tb: FAIL %s needs +test=NAME and +cases=FOLDER", test_name);
      $fatal(1);
    end

    // Take narrower limits to see the bench's own checks fail
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));

    // Release both resets and wait for the twiddle table
    repeat (4) @(posedge clk_reg);
    #1.1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    released = cycle;
    repeat (3) @(posedge clk_reg);
    collecting = 1'b1;
    read(8'h00, value);
    if (value !== 32'h4E41_4351)
      fail_other($sformatf("ID read %h", value));
    wait_status(3'b001, 3'b001, 200000, "table fill");
    $display("TABLE_READY within %0d cycles of the reset release", cycle - released);

    case (test_name)
      "list_one_search": test_list_one_search();
      "list_two_searches": test_list_two_searches();
      "overrun_sweep": test_overrun_sweep();
      default: fail_other($sformatf("unknown test %s", test_name));
    endcase

    if (fault_errors == 0 && other_errors == 0) begin
      $display("list_overrun_tb: PASS %s", test_name);
      $finish;
    end else begin
      $display("list_overrun_tb: FAIL %s %0d result errors, %0d other errors: %0s", test_name,
               fault_errors, other_errors, fault_summary == "" ? "no result error" : fault_summary);
      $fatal(1);
    end
  end

endmodule
