// Nannygai-ACQ top-level testbench

`timescale 1ns/1ps

module nannygai_acq_tb;

  // Register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_SAT_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_BIN_RANGE  = 8'h04;
  localparam logic [7:0] ADDR_THRESHOLD  = 8'h05;
  localparam logic [7:0] ADDR_CODE_ADDR  = 8'h06;
  localparam logic [7:0] ADDR_CODE_DATA  = 8'h07;
  localparam logic [7:0] ADDR_TAG_LOW    = 8'h08;
  localparam logic [7:0] ADDR_TAG_HIGH   = 8'h09;
  localparam logic [7:0] ADDR_BIN_CYCLES = 8'h0A;
  localparam logic [7:0] ADDR_LAST       = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h4E41_4351;

  // Engine figures
  localparam int CAPTURE_WORDS = 2048;
  localparam int WORDS_PER_SATELLITE = 18;
  localparam int CODE_WRITES_PER_SATELLITE = 128;
  localparam int MAX_RESULT_WORDS = 16 * WORDS_PER_SATELLITE;
  localparam int BIN_CYCLES_MIN = 2048 + 2 * 7 * 4096;
  localparam int BIN_CYCLES_LIMIT = 64000;
  localparam int TABLE_FILL_BUDGET = 60000;
  localparam int REPLICA_BUDGET = 40000;
  localparam int EMPTY_SEARCH_LIMIT = 1000;

  // Values of the core reset sweep
  localparam logic [31:0] OLD_RANGE = 32'h0000_FEFF;
  localparam logic [31:0] NEW_RANGE = 32'h0000_5AC3;
  localparam logic [31:0] OLD_CODE_ADDR = 32'h0000_02A5;

  // Bench limits
  localparam int ERROR_LIMIT = 20;
  localparam int REG_ACCESS_LIMIT = 200;

  // Result ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Clocks and resets
  real  core_period_ns = 0.9765625;
  real  reg_period_ns = 7.8125;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Port signals
  logic        sample_strobe = 1'b0;
  logic [63:0] sample_data = 64'h0;
  logic [47:0] time_count = 48'h0;
  logic        fwd_strobe;
  logic [63:0] fwd_data;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h0;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string  test_name = "workload";
  string  revision = "a0";
  int     error_count = 0;
  bit     stop_requested = 1'b0;
  longint watchdog_edge = 200000;
  string  watchdog_phase = "power-on reset";

  // Core domain state
  longint     core_edges = 0;
  logic [1:0] core_reset_samples = 2'b00;
  bit         core_in_reset = 1'b1;
  bit         core_in_reset_next = 1'b1;
  realtime    core_reset_start_time = 0.0;

  // Register domain state
  logic [1:0] reg_reset_samples = 2'b00;
  bit         reg_in_reset = 1'b1;
  realtime    reg_reset_start_time = 0.0;
  realtime    reg_reset_end_time = 0.0;
  realtime    reg_edge_time = 0.0;
  bit         reg_req_sampled = 1'b0;
  bit         reg_req_low_seen = 1'b0;
  realtime    reg_req_rise_time = 0.0;

  // Handshake monitor state
  bit          reg_monitor_on = 1'b0;
  bit          ack_previous = 1'b0;
  logic [31:0] rdata_previous = 32'h0;
  realtime     ack_rise_time = 0.0;

  // Register access state
  int          reg_access_cycles_max = 0;
  int          stream_index_at_ack = 0;
  bit          port_start = 1'b0;
  bit          port_abort = 1'b0;
  bit          port_aligned = 1'b0;
  bit          port_write = 1'b0;
  logic [7:0]  port_address = 8'h0;
  logic [31:0] port_data = 32'h0;
  logic [31:0] port_result = 32'h0;
  event        port_finished;

  // Sample port state
  logic [47:0] time_value = 48'h0;
  bit          stream_active = 1'b0;
  int          stream_index = 0;
  logic [47:0] stream_tag = 48'h0;
  bit          random_strobes = 1'b0;
  bit          random_idle_data = 1'b0;
  int          gap_min = 2;
  int          gap_max = 2;
  int          gap_count = 0;
  int          gap_target = 2;
  longint      forced_strobe_edge_a = -1;
  longint      forced_strobe_edge_b = -1;

  // Result stream state
  bit          collect_on = 1'b0;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  int          ready_stretch_max = 200;
  int          ready_stretch = 0;
  bit          ready_level = 1'b1;
  longint      stall_first_cycles = 0;
  logic [63:0] expected_words [0:MAX_RESULT_WORDS-1];
  logic [63:0] received_words [0:MAX_RESULT_WORDS-1];
  bit          results_unchecked = 1'b0;
  int          expected_count = 0;
  int          result_index = 0;
  logic [47:0] expected_tag = 48'h0;
  bit          result_previous_valid = 1'b0;
  bit          result_previous_ready = 1'b0;
  logic [63:0] result_previous_data = 64'h0;
  longint      result_stall_cycles = 0;

  // Case contents
  logic [31:0] case_config [0:3];
  logic [31:0] case_codes [0:16*CODE_WRITES_PER_SATELLITE-1];
  logic [63:0] case_samples [0:CAPTURE_WORDS-1];
  logic [63:0] case_expected [0:MAX_RESULT_WORDS-1];
  string       case_name = "";
  logic [15:0] case_sat_enable = 16'h0;
  logic [31:0] case_bin_range = 32'h0;
  logic [31:0] case_threshold = 32'h0;
  int          case_satellites = 0;
  int          case_bins = 0;
  int          case_words = 0;

  // Tag of the previous capture
  logic [47:0] previous_tag = 48'h0;

  // Code writes during a search
  int          code_write_satellite = 0;
  int          code_write_slot = 0;
  logic [31:0] code_write_address = 32'h0;
  longint      capture_end_edge = 0;

  // Forward path checker
  bit     forward_check_on = 1'b0;
  int     forward_errors;
  longint forward_strobes;
  longint forward_dropped;
  longint forward_first_edge;

  forward_checker forward_check (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .enable             (forward_check_on),
    .sample_strobe      (sample_strobe),
    .sample_data        (sample_data),
    .fwd_strobe         (fwd_strobe),
    .fwd_data           (fwd_data),
    .errors             (forward_errors),
    .strobes_forwarded  (forward_strobes),
    .strobes_dropped    (forward_dropped),
    .first_edge_strobes (forward_first_edge)
  );

  // Report a failed check
  task automatic fail(input string check, input string detail);
    error_count = error_count + 1;
    if (error_count <= ERROR_LIMIT)
      $display("FAIL %s at %0.3f ns: %s", check, $realtime, detail);
    if (error_count >= ERROR_LIMIT)
      stop_requested = 1'b1;
  endtask

  // Stop at the error limit or at a fatal failure
  initial begin
    wait (stop_requested);
    if (error_count >= ERROR_LIMIT)
      $display("error limit of %0d reached, stopping", ERROR_LIMIT);
    finish_bench();
  end

  // End the run with its verdict
  task automatic finish_bench();
    int total;
    total = error_count + forward_errors;
    $display("run %s: %0d core cycles, %0.3f us simulated, %0d forwarded strobes checked, %0d failed checks",
             test_name, core_edges, $realtime / 1000.0, forward_strobes, total);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failed checks in run %s", total, test_name);
      $fatal(1, "bench failed");
    end
  endtask

  // Set the cycle budget of the next phase
  task automatic set_deadline(input string phase, input longint cycles);
    watchdog_phase = phase;
    watchdog_edge = core_edges + cycles;
  endtask

  // Generate the core clock
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("clk_core period %0.7f ns from the command line", core_period_ns);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Generate the register clock
  // The register clock starts 0.3 ns late so that its edges do not line up
  // with core edges at the start of a run.
  initial begin
    if ($value$plusargs("reg_period_ns=%f", reg_period_ns))
      $display("clk_reg period %0.7f ns from the command line", reg_period_ns);
    #0.3;
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  // Track core edges, core reset and the watchdog
  // The domain is in reset at edge k when rst_core_n was low at edge k-2.
  always @(posedge clk_core) begin
    core_edges = core_edges + 1;
    if (!core_reset_samples[1] && !core_in_reset)
      core_reset_start_time = $realtime;
    core_in_reset = !core_reset_samples[1];
    core_reset_samples = {core_reset_samples[0], rst_core_n === 1'b1};
    core_in_reset_next = !core_reset_samples[1];
    if (core_edges == watchdog_edge) begin
      fail("watchdog", $sformatf("phase '%s' did not finish within its cycle budget", watchdog_phase));
      stop_requested = 1'b1;
    end
  end

  // Track register edges, register reset and the request level
  // After a register reset a request counts only if reg_req was low at the
  // last edge in reset or later, so a request held across the reset waits.
  always @(posedge clk_reg) begin
    reg_edge_time = $realtime;
    if (!reg_reset_samples[1]) begin
      if (!reg_in_reset)
        reg_reset_start_time = $realtime;
      reg_in_reset = 1'b1;
    end else begin
      if (reg_in_reset)
        reg_reset_end_time = $realtime;
      reg_in_reset = 1'b0;
    end
    reg_reset_samples = {reg_reset_samples[0], rst_reg_n === 1'b1};
    if (reg_req === 1'b1 && !reg_req_sampled)
      reg_req_rise_time = $realtime;
    reg_req_sampled = (reg_req === 1'b1);
    if (reg_in_reset)
      reg_req_low_seen = !reg_req_sampled;
    else if (!reg_req_sampled)
      reg_req_low_seen = 1'b1;
  end

  // Check the four-phase handshake
  always @(negedge clk_reg) begin
    if (reg_monitor_on) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("register handshake", "reg_ack is unknown");
      if (reg_in_reset) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
          fail("register reset", $sformatf("reg_ack %b and reg_rdata %08h while the register domain is in reset, expected 0 and 00000000",
                                           reg_ack, reg_rdata));
      end else if (!ack_previous && reg_ack === 1'b1) begin
        ack_rise_time = reg_edge_time;
        if (!reg_req_sampled)
          fail("register handshake", "reg_ack rose while reg_req was low");
        if (!reg_req_low_seen)
          fail("register reset", "a request held high across a register reset was accepted before reg_req was seen low");
      end else if (ack_previous && reg_ack === 1'b0) begin
        if (reg_req_sampled)
          fail("register handshake", "reg_ack fell while reg_req was still high (acknowledge cut short)");
      end else if (ack_previous && reg_ack === 1'b1 && reg_rdata !== rdata_previous) begin
        fail("register handshake", $sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_previous, reg_rdata));
      end
    end
    ack_previous = (reg_ack === 1'b1);
    rdata_previous = reg_rdata;
  end

  // Perform register handshakes
  // One process drives the port for every task, so the handshake code
  // exists once. A request posted on a falling edge of clk_reg with
  // port_aligned set is raised on that same edge.
  initial begin : register_port
    int cycles;
    forever begin
      wait (port_start);
      if (!port_aligned)
        @(negedge clk_reg);

      // Wait for the previous acknowledge to fall
      cycles = 0;
      while (reg_ack !== 1'b0 && !port_abort) begin
        @(negedge clk_reg);
        cycles = cycles + 1;
        if (cycles == REG_ACCESS_LIMIT) begin
          fail("register handshake", "reg_ack stayed high before a new request");
          stop_requested = 1'b1;
        end
      end

      // Raise the request and wait for the acknowledge
      reg_write <= port_write;
      reg_addr <= port_address;
      reg_wdata <= port_data;
      reg_req <= 1'b1;
      cycles = 0;
      do begin
        @(negedge clk_reg);
        cycles = cycles + 1;
        if (cycles == REG_ACCESS_LIMIT) begin
          fail("register handshake", $sformatf("no reg_ack within %0d clk_reg cycles for a %s of address %02h",
                                               REG_ACCESS_LIMIT, port_write ? "write" : "read", port_address));
          stop_requested = 1'b1;
        end
      end while (reg_ack !== 1'b1 && !port_abort);
      port_result = reg_rdata;
      stream_index_at_ack = stream_index;
      if (cycles > reg_access_cycles_max && !port_abort)
        reg_access_cycles_max = cycles;

      // Release the request and scramble the idle bus
      reg_req <= 1'b0;
      reg_write <= 1'($urandom);
      reg_addr <= 8'($urandom);
      reg_wdata <= $urandom;

      // Wait for the acknowledge to fall
      cycles = 0;
      while (!port_abort) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b0)
          break;
        cycles = cycles + 1;
        if (cycles == REG_ACCESS_LIMIT) begin
          fail("register handshake", "reg_ack did not fall after reg_req fell");
          stop_requested = 1'b1;
        end
      end

      port_abort = 1'b0;
      port_start = 1'b0;
      -> port_finished;
    end
  end

  // Register access
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit aligned = 1'b0);
    port_write = write;
    port_address = address;
    port_data = data;
    port_aligned = aligned;
    port_start = 1'b1;
    @(port_finished);
    read_data = port_result;
  endtask

  // Abandon a handshake cut by a register reset
  task automatic abort_access();
    if (port_start) begin
      port_abort = 1'b1;
      while (port_start)
        @(negedge clk_reg);
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string check);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail(check, $sformatf("address %02h read %08h, expected %08h", address, value, expected));
  endtask

  // Check busy bits of STATUS, with TABLE_READY left out
  task automatic check_busy(input logic [1:0] expected, input string check);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[31:1] !== {29'h0, expected})
      fail(check, $sformatf("STATUS read %08h, expected CAPTURE_BUSY %0b and SEARCH_BUSY %0b", value, expected[0], expected[1]));
  endtask

  // Register fields
  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      ADDR_SAT_ENABLE: return 32'h0000_FFFF;
      ADDR_BIN_RANGE:  return 32'h0000_FFFF;
      ADDR_THRESHOLD:  return 32'h0000_000F;
      ADDR_CODE_ADDR:  return 32'h0000_07FF;
      default:         return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID:        return ID_VALUE;
      ADDR_BIN_RANGE: return 32'h0000_0100;
      ADDR_THRESHOLD: return 32'h0000_0004;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // Drive the sample port
  // Inputs change on the falling edge, so every rising edge samples settled
  // values. time_count counts every cycle.
  always @(negedge clk_core) begin
    logic        strobe_now;
    logic [63:0] data_now;

    time_value = time_value + 48'd1;
    gap_count = gap_count + 1;
    strobe_now = 1'b0;
    data_now = sample_data;

    if (forced_strobe_edge_a == core_edges + 1 || forced_strobe_edge_b == core_edges + 1) begin
      strobe_now = 1'b1;
      data_now = {$urandom, $urandom};
    end else if (stream_active && gap_count >= gap_target) begin
      strobe_now = 1'b1;
      data_now = case_samples[stream_index];
      if (stream_index == 0)
        stream_tag = time_value;
      stream_index = stream_index + 1;
      if (stream_index == CAPTURE_WORDS)
        stream_active = 1'b0;
    end else if (random_strobes && gap_count >= gap_target) begin
      strobe_now = 1'b1;
      data_now = {$urandom, $urandom};
    end else if (random_idle_data) begin
      data_now = {$urandom, $urandom};
    end

    if (strobe_now) begin
      gap_count = 0;
      gap_target = $urandom_range(gap_max, gap_min);
    end

    sample_strobe <= strobe_now;
    sample_data <= data_now;
    time_count <= time_value;
  end

  // Collect and compare result words
  function automatic bit choose_ready();
    if (stall_first_cycles > 0 && result_valid === 1'b1) begin
      stall_first_cycles = stall_first_cycles - 1;
      return 1'b0;
    end
    case (ready_mode)
      READY_LOW:
        return 1'b0;
      READY_RANDOM: begin
        if (ready_stretch == 0) begin
          ready_level = ($urandom_range(99, 0) < ready_percent);
          ready_stretch = $urandom_range(ready_stretch_max, 1);
        end
        ready_stretch = ready_stretch - 1;
        return ready_level;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic accept_word(input logic [63:0] word);
    logic [63:0] expected;
    if (result_index >= expected_count) begin
      fail("result stream", $sformatf("word %016h transferred when no word was due (stale or extra word, %0d of %0d already received)",
                                      word, result_index, expected_count));
      return;
    end
    received_words[result_index] = word;
    if (results_unchecked) begin
      result_index = result_index + 1;
      return;
    end
    expected = expected_words[result_index];
    if (expected[63:62] == 2'b01)
      expected[47:0] = expected_tag;
    if (word !== expected)
      fail("result word", $sformatf("word %0d (satellite slot %0d, word %0d of 18): expected %016h, got %016h",
                                    result_index, result_index / WORDS_PER_SATELLITE,
                                    result_index % WORDS_PER_SATELLITE, expected, word));
    result_index = result_index + 1;
  endtask

  // Outputs settle after the rising edge and are read on the falling edge,
  // where result_ready is also driven for the next rising edge.
  always @(negedge clk_core) begin
    bit ready_now;

    if (collect_on) begin
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        fail("result stream", "result_valid is unknown");
      if (core_in_reset) begin
        if (result_valid !== 1'b0)
          fail("core reset", "result_valid is high while the core is in reset");
      end else if (result_previous_valid && !result_previous_ready) begin
        if (result_valid !== 1'b1)
          fail("result stream", "result_valid fell while result_ready was low");
        else if (result_data !== result_previous_data)
          fail("result stream", $sformatf("result_data changed from %016h to %016h while result_ready was low",
                                           result_previous_data, result_data));
      end
    end

    ready_now = choose_ready();
    result_ready <= ready_now;
    if (collect_on && result_valid === 1'b1 && !ready_now)
      result_stall_cycles = result_stall_cycles + 1;
    if (collect_on && result_valid === 1'b1 && ready_now && !core_in_reset_next)
      accept_word(result_data);

    result_previous_valid = (result_valid === 1'b1);
    result_previous_ready = ready_now;
    result_previous_data = result_data;
  end

  // Read test case files
  function automatic bit is_hex_digit(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  function automatic int count_lines(input string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() > 0 && is_hex_digit(line[0]))
        count = count + 1;
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic require_lines(input string path, input int expected);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      fail("case files", $sformatf("%s cannot be opened", path));
      stop_requested = 1'b1;
    end else if (lines != expected) begin
      fail("case files", $sformatf("%s holds %0d words, expected %0d", path, lines, expected));
      stop_requested = 1'b1;
    end
  endtask

  task automatic load_case(input string name, input string expected_file);
    string directory;
    directory = {"tests/cases/", name, "/"};
    case_name = name;

    // Read the configuration
    require_lines({directory, "config.hex"}, 4);
    $readmemh({directory, "config.hex"}, case_config, 0, 3);
    case_sat_enable = case_config[0][15:0];
    case_bin_range = case_config[1];
    case_threshold = case_config[2];
    case_words = int'(case_config[3]);
    case_satellites = $countones(case_sat_enable);
    case_bins = (case_bin_range[15:8] == 8'd0) ? 1 : int'(case_bin_range[15:8]);
    if (case_words != WORDS_PER_SATELLITE * case_satellites) begin
      fail("case files", $sformatf("%s: %0d result words for %0d satellites", name, case_words, case_satellites));
      stop_requested = 1'b1;
    end

    // Read codes, samples and expected words
    if (case_satellites > 0) begin
      require_lines({directory, "codes.hex"}, CODE_WRITES_PER_SATELLITE * case_satellites);
      $readmemh({directory, "codes.hex"}, case_codes, 0, CODE_WRITES_PER_SATELLITE * case_satellites - 1);
    end
    require_lines({directory, "samples.hex"}, CAPTURE_WORDS);
    $readmemh({directory, "samples.hex"}, case_samples);
    if (case_words > 0) begin
      require_lines({directory, expected_file}, case_words);
      $readmemh({directory, expected_file}, case_expected, 0, case_words - 1);
    end

    // Check that header tags are left for the bench
    for (int i = 0; i < case_words; i++)
      if (case_expected[i][63:62] == 2'b01 && case_expected[i][47:0] != 48'h0)
        fail("case files", $sformatf("%s%s word %0d is a header with a nonzero tag field", directory, expected_file, i));

    $display("case %s (%s): SAT_ENABLE %04h, BIN_RANGE %08h, THRESHOLD %0d, %0d satellites, %0d bins, %0d result words",
             name, expected_file, case_sat_enable, case_bin_range, case_threshold, case_satellites, case_bins, case_words);
  endtask

  // Fill the capture with random words
  task automatic random_capture();
    for (int i = 0; i < CAPTURE_WORDS; i++)
      case_samples[i] = {$urandom, $urandom};
  endtask

  // Cycles a search of the loaded case may take
  function automatic longint search_budget();
    return longint'(case_satellites) * (REPLICA_BUDGET + longint'(case_bins) * 2 * BIN_CYCLES_LIMIT)
           + TABLE_FILL_BUDGET + 20000;
  endfunction

  // Reset both domains from power-up
  // Both resets are low from time 0. The monitors start once the resets
  // have acted, because the outputs are undefined before that.
  task automatic power_on_reset(input bit first_cycle_access = 1'b0);
    logic [31:0] value;
    set_deadline("power-on reset", 1000);
    repeat (4) @(negedge clk_reg);
    forward_check_on = 1'b1;
    collect_on = 1'b1;
    reg_monitor_on = 1'b1;
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    @(negedge clk_reg);
    rst_reg_n <= 1'b1;
    while (core_in_reset || core_reset_samples != 2'b11)
      @(posedge clk_core);

    // Access in the first clk_reg cycle out of reset
    if (first_cycle_access) begin
      @(negedge clk_reg);
      @(negedge clk_reg);
      reg_access(1'b0, ADDR_ID, 32'h0, value, 1'b1);
      check_first_edge();
      if (value !== ID_VALUE)
        fail("register reset", $sformatf("ID read in the first clk_reg cycle after reset gave %08h, expected %08h", value, ID_VALUE));
      else
        $display("ID read in the first clk_reg cycle after the register reset: %08h", value);
    end

    while (reg_in_reset || reg_reset_samples != 2'b11)
      @(posedge clk_reg);
    $display("resets released at %0.3f ns", $realtime);
  endtask

  // Check that a request was first sampled at the first edge out of reset
  task automatic check_first_edge();
    if (reg_req_rise_time != reg_reset_end_time)
      fail("bench timing", $sformatf("request first sampled at %0.3f ns, the register domain left reset at %0.3f ns",
                                     reg_req_rise_time, reg_reset_end_time));
  endtask

  // Pulse the core reset alone
  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (low_cycles) @(negedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    do
      @(negedge clk_core);
    while (core_in_reset || core_reset_samples != 2'b11);
  endtask

  // Poll STATUS until the twiddle table is ready
  task automatic wait_table_ready();
    logic [31:0] status;
    set_deadline("twiddle table fill", TABLE_FILL_BUDGET);
    do
      reg_read(ADDR_STATUS, status);
    while (status[0] !== 1'b1);
    $display("TABLE_READY at %0.3f ns, core cycle %0d", $realtime, core_edges);
  endtask

  // Load the code store with the case's codes
  task automatic write_codes();
    int slot;
    slot = 0;
    set_deadline("code loading", 30000 * 16);
    for (int s = 0; s < 16; s++) begin
      if (case_sat_enable[s]) begin
        reg_write_value(ADDR_CODE_ADDR, 32'(s) << 7);
        for (int i = 0; i < CODE_WRITES_PER_SATELLITE; i++)
          reg_write_value(ADDR_CODE_DATA, case_codes[slot * CODE_WRITES_PER_SATELLITE + i]);
        check_register(ADDR_CODE_ADDR, ((32'(s) << 7) + 32'd128) & 32'h7FF, "CODE_ADDR auto-increment");
        slot = slot + 1;
      end
    end
    $display("codes of %0d satellites written at %0.3f ns", slot, $realtime);
  endtask

  // Write the search settings and read them back
  task automatic configure_case();
    set_deadline("configuration", 20000);
    reg_write_value(ADDR_SAT_ENABLE, 32'(case_sat_enable));
    reg_write_value(ADDR_BIN_RANGE, case_bin_range);
    reg_write_value(ADDR_THRESHOLD, case_threshold);
    check_register(ADDR_SAT_ENABLE, 32'(case_sat_enable), "SAT_ENABLE read-back");
    check_register(ADDR_BIN_RANGE, case_bin_range & 32'hFFFF, "BIN_RANGE read-back");
    check_register(ADDR_THRESHOLD, case_threshold & 32'hF, "THRESHOLD read-back");
  endtask

  // Hand the expected words to the collector
  task automatic expect_results();
    @(posedge clk_core);
    for (int i = 0; i < case_words; i++)
      expected_words[i] = case_expected[i];
    result_index = 0;
    expected_count = case_words;
  endtask

  // Trigger a capture and start streaming the case's samples
  // Background strobes stop before the trigger, so the first strobe after
  // the acknowledge starts the capture and carries the tag.
  task automatic start_capture(input int gap_low, input int gap_high);
    logic [31:0] status;
    set_deadline("trigger", 20000);
    @(posedge clk_core);
    random_strobes = 1'b0;
    repeat (3) @(posedge clk_core);
    reg_write_value(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1)
      fail("CAPTURE_BUSY", $sformatf("STATUS %08h after the trigger, expected CAPTURE_BUSY set", status));
    @(posedge clk_core);
    gap_min = gap_low;
    gap_max = gap_high;
    stream_index = 0;
    stream_active = 1'b1;
    while (stream_index == 0)
      @(posedge clk_core);
    expected_tag = stream_tag;
    $display("capture started at %0.3f ns, tag %012h", $realtime, stream_tag);
  endtask

  // Follow the capture to its end and check the tag registers
  task automatic finish_capture();
    logic [31:0] status;
    logic [31:0] tag_low;
    set_deadline("capture", CAPTURE_WORDS * (gap_max + 1) + 20000);
    do begin
      reg_read(ADDR_TAG_LOW, tag_low);
      reg_read(ADDR_STATUS, status);
      if (status[1] === 1'b1 && tag_low !== previous_tag[31:0])
        fail("TAG_LOW during a capture", $sformatf("read %08h, expected the previous tag's %08h", tag_low, previous_tag[31:0]));
    end while (status[1] === 1'b1);
    if (stream_index_at_ack < CAPTURE_WORDS)
      fail("CAPTURE_BUSY", $sformatf("cleared after %0d of %0d capture words", stream_index_at_ack, CAPTURE_WORDS));
    if (case_sat_enable != 16'h0 && status[2] !== 1'b1)
      fail("SEARCH_BUSY", $sformatf("STATUS %08h at the end of the capture, expected SEARCH_BUSY set", status));
    check_register(ADDR_TAG_LOW, {expected_tag[31:0]}, "TAG_LOW after the capture");
    check_register(ADDR_TAG_HIGH, {16'h0, expected_tag[47:32]}, "TAG_HIGH after the capture");
    previous_tag = expected_tag;
    $display("capture ended by %0.3f ns, STATUS %08h", $realtime, status);
  endtask

  // Wait for every expected result word
  task automatic wait_results(input string phase);
    logic [31:0] status;
    set_deadline(phase, search_budget());
    while (result_index < expected_count)
      @(negedge clk_reg);
    $display("%s: %0d result words received by %0.3f ns (core cycle %0d), %0d cycles held by result_ready",
             phase, result_index, $realtime, core_edges, result_stall_cycles);
    set_deadline({phase, " end"}, 20000);
    reg_read(ADDR_STATUS, status);
    if (status[2:1] !== 2'b00)
      fail("SEARCH_BUSY", $sformatf("STATUS %08h after the last result word, expected CAPTURE_BUSY and SEARCH_BUSY clear", status));
  endtask

  // Run one case from configuration to results
  task automatic search_case(input int gap_low, input int gap_high, input bit wait_table);
    if (wait_table)
      wait_table_ready();
    write_codes();
    configure_case();
    expect_results();
    start_capture(gap_low, gap_high);
    finish_capture();
    wait_results({"search of case ", case_name});
  endtask

  // Read BIN_CYCLES and report the throughput figure
  task automatic report_bin_cycles();
    logic [31:0] cycles;
    reg_read(ADDR_BIN_CYCLES, cycles);
    $display("FIGURE cycles_per_bin %0d", cycles);
    if (cycles < BIN_CYCLES_MIN || cycles > BIN_CYCLES_LIMIT)
      fail("BIN_CYCLES", $sformatf("read %0d, expected %0d (load and 14 passes) to %0d", cycles, BIN_CYCLES_MIN, BIN_CYCLES_LIMIT));
  endtask

  // Check that a search of no satellite ends at once
  task automatic empty_search();
    logic [31:0] status;
    longint      start_edge;
    $display("search with SAT_ENABLE 0");
    case_sat_enable = 16'h0;
    start_capture(2, 3);
    finish_capture();
    start_edge = core_edges;
    set_deadline("search of no satellite", 20000);
    do
      reg_read(ADDR_STATUS, status);
    while (status[2] === 1'b1);
    if (core_edges - start_edge > EMPTY_SEARCH_LIMIT)
      fail("search of no satellite", $sformatf("SEARCH_BUSY still set %0d core cycles after the capture end", core_edges - start_edge));
    $display("search of no satellite: SEARCH_BUSY clear %0d core cycles after the capture end was read", core_edges - start_edge);
    repeat (2000) @(posedge clk_core);
  endtask

  // Sustained workload and throughput figure
  task automatic test_workload();
    power_on_reset();
    load_case("workload", "expected.hex");
    search_case(2, 2, 1'b1);
    report_bin_cycles();
  endtask

  // Register map, register reset and its handshake
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] held [0:ADDR_LAST];
    logic [7:0]  read_only [0:3];
    int          performed;
    int          lost;
    int          either;

    read_only = '{ADDR_STATUS, ADDR_TAG_LOW, ADDR_TAG_HIGH, ADDR_BIN_CYCLES};
    power_on_reset(1'b1);
    set_deadline("register map", 400000);

    // Check reset values
    for (int a = 0; a <= ADDR_LAST; a++)
      check_register(8'(a), reset_value(8'(a)), "reset value");

    // Write and read back each RW field
    for (int a = ADDR_SAT_ENABLE; a <= ADDR_CODE_ADDR; a++) begin
      for (int b = 0; b < 32; b++) begin
        pattern = 32'h1 << b;
        reg_write_value(8'(a), pattern);
        check_register(8'(a), pattern & field_mask(8'(a)), "walking one");
      end
      reg_write_value(8'(a), 32'hFFFF_FFFF);
      check_register(8'(a), field_mask(8'(a)), "all ones");
      repeat (4) begin
        pattern = $urandom;
        reg_write_value(8'(a), pattern);
        check_register(8'(a), pattern & field_mask(8'(a)), "random pattern");
      end
      reg_write_value(8'(a), 32'h0);
      check_register(8'(a), 32'h0, "all zeros");
    end

    // Read write-only registers
    reg_write_value(ADDR_CONTROL, 32'hFFFF_FFFE);
    check_register(ADDR_CONTROL, 32'h0, "write-only CONTROL");
    check_busy(2'b00, "CONTROL without TRIGGER");
    check_register(ADDR_CODE_DATA, 32'h0, "write-only CODE_DATA");

    // Write read-only registers
    reg_write_value(ADDR_ID, ~ID_VALUE);
    check_register(ADDR_ID, ID_VALUE, "read-only ID");
    foreach (read_only[i]) begin
      reg_write_value(read_only[i], 32'hFFFF_FFFF);
      if (read_only[i] == ADDR_STATUS)
        check_busy(2'b00, "read-only STATUS");
      else
        check_register(read_only[i], 32'h0, "read-only register");
    end

    // Count CODE_ADDR up across its wrap
    reg_write_value(ADDR_CODE_ADDR, 32'h7FA);
    for (int i = 1; i <= 9; i++) begin
      reg_write_value(ADDR_CODE_DATA, $urandom);
      check_register(ADDR_CODE_ADDR, (32'h7FA + 32'(i)) & 32'h7FF, "CODE_ADDR auto-increment");
    end

    // Fill the RW registers, then write and read every undefined address
    held[ADDR_ID] = ID_VALUE;
    held[ADDR_CONTROL] = 32'h0;
    held[ADDR_STATUS] = 32'h0;
    held[ADDR_SAT_ENABLE] = 32'h0000_A5C3;
    held[ADDR_BIN_RANGE] = 32'h0000_7E81;
    held[ADDR_THRESHOLD] = 32'h0000_0009;
    held[ADDR_CODE_ADDR] = 32'h0000_05A5;
    held[ADDR_CODE_DATA] = 32'h0;
    held[ADDR_TAG_LOW] = 32'h0;
    held[ADDR_TAG_HIGH] = 32'h0;
    held[ADDR_BIN_CYCLES] = 32'h0;
    for (int a = ADDR_SAT_ENABLE; a <= ADDR_CODE_ADDR; a++)
      reg_write_value(8'(a), held[a]);
    for (int a = ADDR_LAST + 1; a <= 255; a++)
      reg_write_value(8'(a), $urandom | 32'h1);
    for (int a = ADDR_LAST + 1; a <= 255; a++)
      check_register(8'(a), 32'h0, "undefined address");
    for (int a = 0; a <= ADDR_LAST; a++)
      if (a != ADDR_STATUS)
        check_register(8'(a), held[a], "register after writes to undefined addresses");
    check_busy(2'b00, "STATUS after writes to undefined addresses");
    $display("register map checked, longest access %0d clk_reg cycles", reg_access_cycles_max);

    // Reset the register domain across a CODE_DATA write
    // CODE_ADDR counts each performed write, so it shows whether the access
    // was performed once or not at all.
    performed = 0;
    lost = 0;
    either = 0;
    for (int offset = -3; offset <= 16; offset++) begin
      for (int hold = 0; hold < 2; hold++) begin
        logic [31:0] base;
        int          outcome;
        if (offset < 0 && hold == 0)
          continue;
        base = 32'h100 + 32'((offset + 3) * 16 + hold * 8);
        reg_write_value(ADDR_CODE_ADDR, base);
        register_reset_across_write(offset, hold, 3 + (offset + 3) % 3, value, outcome);
        if (value !== base && value !== base + 32'd1)
          fail("register reset", $sformatf("offset %0d: CODE_ADDR %08h after a CODE_DATA write cut by a register reset, expected %08h or %08h",
                                           offset, value, base, base + 32'd1));
        else if (outcome == 0 && value !== base)
          fail("register reset", $sformatf("offset %0d: the reset took effect before the request was sampled, yet the write was performed", offset));
        else if (outcome == 1 && value !== base + 32'd1)
          fail("register reset", $sformatf("offset %0d: the write was acknowledged before the reset, yet not performed", offset));
        if (value === base)
          lost = lost + 1;
        else if (value === base + 32'd1)
          performed = performed + 1;
        if (outcome == 2)
          either = either + 1;
      end
    end
    $display("register reset sweep: %0d writes performed, %0d not performed, %0d in the undecided window", performed, lost, either);
    if (performed == 0 || lost == 0)
      fail("register reset sweep", "the sweep did not reach both a performed and a lost write");

    // Check that the core kept its registers
    for (int a = ADDR_SAT_ENABLE; a <= ADDR_THRESHOLD; a++)
      check_register(8'(a), held[a], "core register after register resets");

    // Reset the register domain in mid-traffic with a capture armed
    reg_write_value(ADDR_CONTROL, 32'h1);
    check_busy(2'b01, "CAPTURE_BUSY after the trigger");
    check_register(ADDR_TAG_LOW, 32'h0, "TAG_LOW during a capture");
    fork
      begin
        repeat (40) begin
          reg_write_value(ADDR_SAT_ENABLE, 32'h0000_3C3C);
          reg_read(ADDR_BIN_RANGE, value);
        end
      end
      begin
        repeat (137) @(negedge clk_reg);
        rst_reg_n <= 1'b0;
        repeat (4) @(negedge clk_reg);
        rst_reg_n <= 1'b1;
      end
    join_any
    while (rst_reg_n !== 1'b1)
      @(negedge clk_reg);
    disable fork;
    abort_access();
    repeat (8) @(negedge clk_reg);
    check_busy(2'b01, "capture armed across a register reset");
    check_register(ADDR_BIN_RANGE, held[ADDR_BIN_RANGE], "BIN_RANGE across a register reset");
    check_register(ADDR_THRESHOLD, held[ADDR_THRESHOLD], "THRESHOLD across a register reset");
    reg_read(ADDR_SAT_ENABLE, value);
    if (value !== held[ADDR_SAT_ENABLE] && value !== 32'h0000_3C3C)
      fail("register reset", $sformatf("SAT_ENABLE %08h after a reset in mid-traffic", value));
    $display("register reset in mid-traffic checked");
  endtask

  // Cut a CODE_DATA write with a register reset at a clk_reg offset from
  // the request. With hold set the request stays high across the reset;
  // otherwise it falls at the first edge in reset, as the host's own reset
  // would take it, and a read follows in the first cycle out of reset.
  // The outcome is 0 when the reset acted before the request was sampled,
  // 1 when the acknowledge came first, 2 otherwise.
  task automatic register_reset_across_write(input int offset, input int hold, input int low_cycles,
                                             output logic [31:0] code_address, output int outcome);
    realtime request_edge;
    realtime acknowledge_edge;
    bit      acknowledged;
    int      slot;
    int      release_slot;

    @(negedge clk_reg);
    acknowledged = 1'b0;
    release_slot = offset + low_cycles;
    for (slot = (offset < 0) ? offset : 0; slot <= release_slot + 8; slot++) begin
      if (slot > ((offset < 0) ? offset : 0))
        @(negedge clk_reg);
      if (slot == offset)
        rst_reg_n <= 1'b0;
      if (slot == offset + 2 && !hold)
        reg_req <= 1'b0;
      if (slot == release_slot)
        rst_reg_n <= 1'b1;
      if (slot == 0) begin
        reg_write <= 1'b1;
        reg_addr <= ADDR_CODE_DATA;
        reg_wdata <= $urandom;
        reg_req <= (hold || offset > 0) ? 1'b1 : 1'b0;
      end
      if (slot > 0 && reg_ack === 1'b1 && !acknowledged) begin
        acknowledged = 1'b1;
        acknowledge_edge = reg_edge_time;
        reg_req <= 1'b0;
      end
      if (hold && slot == release_slot + 6)
        reg_req <= 1'b0;
      if (!hold && slot == release_slot + 2)
        break;
    end
    request_edge = reg_req_rise_time;

    // Classify against the reset's first edge in reset
    if (hold == 0 && offset <= 0)
      outcome = 0;
    else if (reg_reset_start_time <= request_edge)
      outcome = 0;
    else if (acknowledged && acknowledge_edge < reg_reset_start_time)
      outcome = 1;
    else
      outcome = 2;

    // Read CODE_ADDR, in the first cycle out of reset without hold
    if (!hold) begin
      reg_access(1'b0, ADDR_CODE_ADDR, 32'h0, code_address, 1'b1);
      check_first_edge();
    end else begin
      while (reg_in_reset)
        @(negedge clk_reg);
      reg_read(ADDR_CODE_ADDR, code_address);
    end
  endtask

  // Forward path with the engine idle, busy and in reset
  task automatic test_forward();
    logic [31:0] status;
    longint      release_edge;

    random_strobes = 1'b1;
    random_idle_data = 1'b1;
    gap_min = 2;
    gap_max = 6;
    power_on_reset();

    // Forward with the engine idle
    set_deadline("forward path, idle", 20000);
    repeat (3000) @(posedge clk_core);
    $display("idle: %0d strobes forwarded", forward_strobes);

    // Forward during a capture and a search
    random_capture();
    case_sat_enable = 16'h0020;
    case_bin_range = 32'h0000_0100;
    case_threshold = 32'h4;
    configure_case();
    start_capture(2, 5);
    finish_capture();
    @(posedge clk_core);
    random_strobes = 1'b1;
    set_deadline("forward path, search", TABLE_FILL_BUDGET + 20000);
    do
      reg_read(ADDR_STATUS, status);
    while (status[0] !== 1'b1);
    if (status[2] !== 1'b1)
      fail("SEARCH_BUSY", $sformatf("STATUS %08h with the table ready after a capture, expected SEARCH_BUSY set", status));
    repeat (8000) @(posedge clk_core);
    $display("capture and search: %0d strobes forwarded", forward_strobes);

    // Reset the core alone in mid-traffic
    set_deadline("forward path, core resets", 40000);
    for (int i = 0; i < 12; i++) begin
      repeat ($urandom_range(60, 5)) @(posedge clk_core);
      core_reset_pulse($urandom_range(12, 3));
    end
    wait_core_out_of_reset();

    // Strobe at the edges around the end of a core reset
    // Edge k0+3 is the first edge out of reset, so of the strobes at
    // k0+1+p and k0+3+p only those from k0+3 on are forwarded, and
    // patterns 0 and 2 each put one strobe on that first edge.
    for (int p = 0; p < 4; p++) begin
      int low_cycles;
      @(posedge clk_core);
      random_strobes = 1'b0;
      repeat (8) @(posedge clk_core);
      low_cycles = 3 + p;
      @(negedge clk_core);
      rst_core_n <= 1'b0;
      release_edge = core_edges + low_cycles;
      @(posedge clk_core);
      forced_strobe_edge_a = release_edge + 1 + p;
      forced_strobe_edge_b = release_edge + 3 + p;
      while (core_edges < release_edge)
        @(negedge clk_core);
      rst_core_n <= 1'b1;
      repeat (12) @(posedge clk_core);
    end
    forced_strobe_edge_a = -1;
    forced_strobe_edge_b = -1;
    random_strobes = 1'b1;

    // Hold the core in reset with strobes running
    core_reset_pulse(300);
    wait_core_out_of_reset();
    repeat (500) @(posedge clk_core);

    // Check that the resets aborted the search
    check_busy(2'b00, "STATUS after core resets");
    $display("forward path: %0d strobes forwarded, %0d dropped by resets, %0d sampled at the first edge out of reset",
             forward_strobes, forward_dropped, forward_first_edge);
    if (forward_first_edge < 2)
      fail("forward sweep", $sformatf("only %0d strobes were sampled at the first edge out of reset", forward_first_edge));
    if (forward_dropped == 0)
      fail("forward sweep", "no strobe was sent while the core was in reset");
  endtask

  // Two satellites with result_ready held low for long stretches
  task automatic test_backpressure();
    logic [31:0] value;
    int          second;

    power_on_reset();
    load_case("multi", "expected.hex");
    wait_table_ready();
    write_codes();
    configure_case();
    expect_results();
    stall_first_cycles = 20000;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    ready_stretch_max = 400;
    start_capture(2, 2);
    finish_capture();

    // Change the settings during the search
    // The running search keeps its copies, so the results must not move.
    set_deadline("writes during the search", 20000);
    check_register(ADDR_STATUS, 32'h5, "STATUS during the search");
    reg_write_value(ADDR_SAT_ENABLE, 32'h0);
    reg_write_value(ADDR_BIN_RANGE, case_bin_range ^ 32'h0000_0305);
    reg_write_value(ADDR_THRESHOLD, case_threshold ^ 32'h0000_000B);
    check_register(ADDR_SAT_ENABLE, 32'h0, "SAT_ENABLE written during a search");
    check_register(ADDR_BIN_RANGE, (case_bin_range ^ 32'h0000_0305) & 32'hFFFF, "BIN_RANGE written during a search");
    check_register(ADDR_THRESHOLD, (case_threshold ^ 32'h0000_000B) & 32'hF, "THRESHOLD written during a search");

    // Write a code word of the last satellite during the search
    second = 0;
    for (int s = 0; s < 16; s++)
      if (case_sat_enable[s])
        second = s;
    reg_write_value(ADDR_CODE_ADDR, 32'(second) << 7);
    check_register(ADDR_CODE_ADDR, 32'(second) << 7, "CODE_ADDR written during a search");
    repeat (8)
      reg_write_value(ADDR_CODE_DATA, $urandom);
    check_register(ADDR_CODE_ADDR, 32'(second) << 7, "CODE_ADDR after CODE_DATA writes during a search");

    // Reset the register domain in mid-handshake during the search
    fork
      reg_read(ADDR_BIN_RANGE, value);
      begin
        repeat (4) @(negedge clk_reg);
        rst_reg_n <= 1'b0;
        repeat (3) @(negedge clk_reg);
        rst_reg_n <= 1'b1;
      end
    join_any
    while (rst_reg_n !== 1'b1)
      @(negedge clk_reg);
    disable fork;
    abort_access();
    repeat (8) @(negedge clk_reg);
    check_register(ADDR_STATUS, 32'h5, "STATUS after a register reset during the search");
    check_register(ADDR_SAT_ENABLE, 32'h0, "SAT_ENABLE after a register reset during the search");
    check_register(ADDR_TAG_LOW, expected_tag[31:0], "TAG_LOW after a register reset during the search");
    $display("settings, code writes and a register reset during the search done at %0.3f ns", $realtime);

    wait_results("search of case multi");

    // Search again with the SAT_ENABLE written during the search
    ready_mode = READY_ALWAYS;
    empty_search();
  endtask

  // One case from reset to results
  task automatic test_case(input string name, input int gap_low, input int gap_high);
    string expected_file;
    expected_file = "expected.hex";
    if (name == "ties" && revision == "b0")
      expected_file = "expected_b0.hex";
    power_on_reset();
    load_case(name, expected_file);
    search_case(gap_low, gap_high, 1'b1);
  endtask

  // Triggers during a capture and during a search
  task automatic test_trigger_busy(input string name);
    logic [31:0] status;

    power_on_reset();
    load_case(name, "expected.hex");
    wait_table_ready();
    write_codes();
    configure_case();
    expect_results();
    start_capture(2, 3);

    // Trigger during the capture
    while (stream_index < 600)
      @(negedge clk_reg);
    reg_write_value(ADDR_CONTROL, 32'h1);
    check_register(ADDR_TAG_LOW, previous_tag[31:0], "TAG_LOW during a capture");
    $display("trigger during the capture at word %0d", stream_index);
    finish_capture();

    // Trigger during the search, with strobes running
    @(posedge clk_core);
    random_strobes = 1'b1;
    gap_min = 2;
    gap_max = 4;
    set_deadline("triggers during the search", 40000);
    repeat (3) begin
      repeat (3000) @(posedge clk_core);
      reg_write_value(ADDR_CONTROL, 32'h1);
      reg_read(ADDR_STATUS, status);
      if (status[2:1] !== 2'b10)
        fail("trigger during a search", $sformatf("STATUS %08h after the trigger, expected SEARCH_BUSY alone", status));
      check_register(ADDR_TAG_LOW, expected_tag[31:0], "TAG_LOW after a trigger during the search");
      check_register(ADDR_TAG_HIGH, {16'h0, expected_tag[47:32]}, "TAG_HIGH after a trigger during the search");
    end
    $display("triggers during the search done at %0.3f ns", $realtime);

    wait_results({"search of case ", name});
    check_register(ADDR_TAG_LOW, expected_tag[31:0], "TAG_LOW after the search");

    // Trigger once idle again
    reg_write_value(ADDR_SAT_ENABLE, 32'h0);
    empty_search();
  endtask

  // Core reset at offsets across register handshakes
  // The kind is 0 for a read of BIN_RANGE, 1 for a write of BIN_RANGE and 2
  // for a CODE_DATA write, whose CODE_ADDR count shows how often it was
  // performed. The outcome class is 0 when the reset acted before the
  // request was sampled, 1 when the acknowledge came first, 2 otherwise.
  task automatic test_core_reset_handshake();
    int counts [0:2][0:2];
    int step;

    random_strobes = 1'b1;
    gap_min = 2;
    gap_max = 9;
    power_on_reset();
    if (!$value$plusargs("sweep_step=%d", step))
      step = 3;
    foreach (counts[k, c])
      counts[k][c] = 0;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -64; offset <= 136; offset += step) begin
        logic [31:0] read_value;
        logic [31:0] check_value;
        logic [31:0] reset_result;
        logic [31:0] performed_result;
        int          low_cycles;
        int          outcome;
        realtime     request_edge;
        realtime     acknowledge_edge;
        realtime     reset_edge;
        string       label;

        set_deadline("core reset sweep", 20000);
        wait_core_out_of_reset();
        if (kind == 2)
          reg_write_value(ADDR_CODE_ADDR, OLD_CODE_ADDR);
        else
          reg_write_value(ADDR_BIN_RANGE, OLD_RANGE);
        low_cycles = 3 + ((offset + 64) / step) % 7;

        // Request at slot 48 core cycles in, core reset at 48 + offset
        @(negedge clk_reg);
        fork
          begin
            repeat (6) @(negedge clk_reg);
            case (kind)
              0: reg_access(1'b0, ADDR_BIN_RANGE, 32'h0, read_value, 1'b1);
              1: reg_access(1'b1, ADDR_BIN_RANGE, NEW_RANGE, read_value, 1'b1);
              default: reg_access(1'b1, ADDR_CODE_DATA, $urandom, read_value, 1'b1);
            endcase
            acknowledge_edge = ack_rise_time;
          end
          begin
            repeat (48 + offset) @(negedge clk_core);
            rst_core_n <= 1'b0;
            repeat (low_cycles) @(negedge clk_core);
            rst_core_n <= 1'b1;
            @(posedge clk_core);
            reset_edge = core_reset_start_time;
          end
        join
        request_edge = reg_req_rise_time;

        // Read back in the first cycles after the core reset ends
        if (kind == 2)
          reg_read(ADDR_CODE_ADDR, check_value);
        else
          reg_read(ADDR_BIN_RANGE, check_value);

        // Classify and check the outcome
        if (reset_edge < request_edge)
          outcome = 0;
        else if (acknowledge_edge < reset_edge)
          outcome = 1;
        else
          outcome = 2;
        counts[kind][outcome] = counts[kind][outcome] + 1;
        label = $sformatf("offset %0d, reset low %0d cycles, class %0d", offset, low_cycles, outcome);

        case (kind)
          0: begin
            if (read_value !== OLD_RANGE && read_value !== reset_value(ADDR_BIN_RANGE))
              fail("read across a core reset", $sformatf("%s: read %08h, expected %08h (before the reset) or %08h (after it)",
                                                         label, read_value, OLD_RANGE, reset_value(ADDR_BIN_RANGE)));
            else if (outcome == 0 && read_value !== reset_value(ADDR_BIN_RANGE))
              fail("read across a core reset", $sformatf("%s: read %08h, the request came after the reset", label, read_value));
            else if (outcome == 1 && read_value !== OLD_RANGE)
              fail("read across a core reset", $sformatf("%s: read %08h, the acknowledge came before the reset", label, read_value));
            if (check_value !== reset_value(ADDR_BIN_RANGE))
              fail("read across a core reset", $sformatf("%s: BIN_RANGE %08h afterwards, expected the reset value", label, check_value));
          end
          1, 2: begin
            reset_result = (kind == 1) ? reset_value(ADDR_BIN_RANGE) : 32'h0;
            performed_result = (kind == 1) ? NEW_RANGE : 32'h1;
            if (check_value !== reset_result && check_value !== performed_result)
              fail("write across a core reset", $sformatf("%s: %s %08h afterwards, expected %08h (lost with the reset) or %08h (performed once after it)",
                                                          label, kind == 1 ? "BIN_RANGE" : "CODE_ADDR", check_value, reset_result, performed_result));
            else if (outcome == 0 && check_value !== performed_result)
              fail("write across a core reset", $sformatf("%s: %08h afterwards, the request came after the reset and must be performed", label, check_value));
            else if (outcome == 1 && check_value !== reset_result)
              fail("write across a core reset", $sformatf("%s: %08h afterwards, a write acknowledged before the reset is lost", label, check_value));
          end
        endcase
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("core reset sweep, %s: %0d requests after the reset, %0d acknowledged before it, %0d in between",
               kind == 0 ? "read" : (kind == 1 ? "write" : "CODE_DATA write"), counts[kind][0], counts[kind][1], counts[kind][2]);
      if (counts[kind][0] == 0 || counts[kind][1] == 0 || counts[kind][2] == 0)
        fail("core reset sweep", "the sweep did not reach every outcome class");
    end
  endtask

  // Core reset with a result word pending, then a search right after it
  task automatic test_reset_results(input string name);
    logic [31:0] status;
    int          pending_at;

    power_on_reset();
    load_case(name, "expected.hex");

    // Trigger before the table is ready
    write_codes();
    configure_case();
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      $display("note: TABLE_READY already set before the first trigger");
    expect_results();
    pending_at = 5;
    ready_mode = READY_LOW;
    stall_first_cycles = 0;
    start_capture(2, 2);
    finish_capture();

    // Accept a few words, then leave one pending
    set_deadline("first search", search_budget());
    ready_mode = READY_ALWAYS;
    while (result_index < pending_at)
      @(posedge clk_core);
    @(posedge clk_core);
    ready_mode = READY_LOW;
    repeat (50) @(posedge clk_core);
    if (result_valid !== 1'b1)
      fail("reset with a word pending", "result_valid is low with a result word due");

    // Reset the core alone and check the cleared state
    core_reset_pulse(5);
    @(posedge clk_core);
    expected_count = result_index;
    ready_mode = READY_ALWAYS;
    wait_core_out_of_reset();
    if (result_valid !== 1'b0)
      fail("core reset", "result_valid high after the reset");
    $display("core reset with word %0d pending at %0.3f ns", pending_at, core_reset_start_time);
    set_deadline("registers after a core reset", 20000);
    for (int a = 0; a <= ADDR_LAST; a++)
      check_register(8'(a), reset_value(8'(a)), "reset value after a core reset");

    // Search right after the reset
    previous_tag = 48'h0;
    write_codes();
    configure_case();
    expect_results();
    start_capture(2, 2);
    finish_capture();
    wait_results({"search of case ", name, " after a core reset"});
  endtask

  // Replica sign of point k of the loaded satellite in slot
  function automatic int replica_sign(input int slot, input int k);
    int chip;
    int half_chip;
    int sign;
    chip = (k * 1023) / 4096;
    half_chip = (k * 1023) / 2048;
    sign = case_codes[slot * CODE_WRITES_PER_SATELLITE + chip / 32][chip % 32] ? -1 : 1;
    return (half_chip % 2 == 1) ? -sign : sign;
  endfunction

  // Key of a power at power exponent X
  function automatic logic [21:0] power_key(input logic [14:0] power, input logic [6:0] exponent);
    int lead;
    if (power == 15'h0)
      return 22'h0;
    lead = 0;
    for (int i = 0; i < 15; i++)
      if (power[i])
        lead = i;
    return {7'(exponent + 7'(lead) + 7'd14), 15'(power << (14 - lead))};
  endfunction

  // Check result words of a search whose list the bench works out without the model
  // Only the first bin with h = +1 can list anything, because both capture
  // periods are equal and the h = -1 fold of bin 0 is zero.
  task automatic check_window_words(input int satellite, input int first, input int delays [4]);
    logic [63:0] header;
    logic [63:0] floor_word;
    logic [63:0] candidate [0:7];
    logic [63:0] neighbor [0:7];
    logic [21:0] threshold_key;
    int          exponent_sum;
    int          detected;
    int          phase [0:7];
    bit          found;

    header = received_words[first];
    floor_word = received_words[first + 1];
    for (int r = 0; r < 8; r++) begin
      candidate[r] = received_words[first + 2 + 2 * r];
      neighbor[r] = received_words[first + 3 + 2 * r];
      phase[r] = int'(candidate[r][35:22]);
    end

    // Check the header and the floor word
    if (header[63:62] !== 2'b01 || header[61:58] !== 4'(satellite) || header[53:48] !== 6'h0 || header[47:0] !== expected_tag)
      fail("window pairs", $sformatf("header %016h for satellite %0d and tag %012h", header, satellite, expected_tag));
    if (floor_word[63:62] !== 2'b00 || floor_word[61:58] !== 4'(satellite) || floor_word[57:22] !== 36'h0)
      fail("window pairs", $sformatf("floor word %016h for satellite %0d", floor_word, satellite));
    exponent_sum = int'(floor_word[21:15]) + int'(case_threshold[3:0]);
    threshold_key = {7'((exponent_sum > 127) ? 127 : exponent_sum), floor_word[14:0]};

    // Check each rank against the window and key rules
    detected = 0;
    for (int r = 0; r < 8; r++) begin
      string label;
      label = $sformatf("rank %0d, words %016h %016h", r, candidate[r], neighbor[r]);
      if (candidate[r][63:62] !== 2'b10 || candidate[r][61:58] !== 4'(satellite) || candidate[r][57:55] !== 3'(r)
          || candidate[r][54] !== 1'b1 || candidate[r][52] !== 1'b0 || candidate[r][51:44] !== 8'h0 || candidate[r][43:36] !== 8'h0)
        fail("window pairs", {label, ": expected a valid entry of bin 0, h = +1"});
      if (neighbor[r][63:62] !== 2'b11 || neighbor[r][61:58] !== 4'(satellite) || neighbor[r][57:55] !== 3'(r) || neighbor[r][54:52] !== 3'h0)
        fail("window pairs", {label, ": neighbor word fields"});
      if (candidate[r][21:0] !== power_key(neighbor[r][14:0], neighbor[r][51:45]))
        fail("window pairs", $sformatf("%s: key %06h, expected %06h from power and exponent", label, candidate[r][21:0],
                                       power_key(neighbor[r][14:0], neighbor[r][51:45])));
      if (!(neighbor[r][14:0] > neighbor[r][44:30] && neighbor[r][14:0] >= neighbor[r][29:15]))
        fail("window pairs", {label, ": power not above its half-chip neighbors"});
      if (candidate[r][53] !== (candidate[r][21:0] > threshold_key))
        fail("window pairs", $sformatf("%s: detected %b against threshold key %06h", label, candidate[r][53], threshold_key));
      if (r > 0 && candidate[r][21:0] > candidate[r - 1][21:0])
        fail("window pairs", {label, ": key above the previous rank's"});
      detected = detected + int'(candidate[r][53]);
    end
    if (int'(header[57:54]) != detected)
      fail("window pairs", $sformatf("header counts %0d detected candidates, the ranks %0d", header[57:54], detected));

    // Check that each stronger copy leads and that no two entries share a window
    for (int i = 0; i < 4; i++) begin
      found = 1'b0;
      for (int r = 0; r < 4; r++)
        if (phase[r] == (delays[i] + 4) % 16384)
          found = 1'b1;
      if (!found)
        fail("window pairs", $sformatf("phase %0d is not among ranks 0 to 3", (delays[i] + 4) % 16384));
    end
    for (int r = 0; r < 8; r++)
      for (int t = r + 1; t < 8; t++)
        if ((phase[r] - phase[t] + 16384) % 16384 <= 4 || (phase[t] - phase[r] + 16384) % 16384 <= 4)
          fail("window pairs", $sformatf("ranks %0d and %0d at phases %0d and %0d lie in one window", r, t, phase[r], phase[t]));
    $display("window pairs, satellite %0d: ranks 0 to 7 at phases %0d %0d %0d %0d %0d %0d %0d %0d, %0d detected", satellite,
             phase[0], phase[1], phase[2], phase[3], phase[4], phase[5], phase[6], phase[7], detected);
  endtask

  // Weaker code copies four samples before stronger ones, in every lane
  // Quarter s of each code period holds the copy pair at delays D and D + 4 of
  // pair s, as I = 2a - b and Q = -3b, so P(D) is about half of P(D + 4) and
  // above P(D - 4) to P(D + 3). Only D + 4 is a window maximum. Pairs 1 and 3
  // lie across the seam of lanes 1 and 2 and across the wrap.
  task automatic test_window_pairs();
    int          delays [4];
    int          rotated_delays [4];
    int          slot;
    int          satellite;
    int          rotated;
    int          first_word;
    int          rotated_word;
    logic [31:0] rotated_code [0:CODE_WRITES_PER_SATELLITE-1];

    delays = '{1500, 8190, 10500, 16382};
    slot = 0;
    satellite = 0;
    for (int s = 15; s >= 0; s--)
      if (case_sat_enable[s])
        satellite = s;
    rotated = (satellite + 1) % 16;
    for (int i = 0; i < 4; i++)
      rotated_delays[i] = (delays[i] + 4096) % 16384;

    // Build both code periods from the satellite's code
    for (int n = 0; n < 16384; n++) begin
      int          delay;
      int          weak_sign;
      int          strong_sign;
      logic [1:0]  i_code;
      logic [1:0]  q_code;
      delay = delays[n / 4096];
      weak_sign = replica_sign(slot, (n - delay + 16384) % 16384);
      strong_sign = replica_sign(slot, (n - delay - 4 + 16384) % 16384);
      i_code = 2'((2 * weak_sign - strong_sign + 3) / 2);
      q_code = 2'((-3 * strong_sign + 3) / 2);
      case_samples[n / 16][4 * (n % 16) +: 4] = {i_code, q_code};
      case_samples[1024 + n / 16][4 * (n % 16) +: 4] = {i_code, q_code};
    end

    // Load the code rotated by 1,023 chips into the next satellite
    // Its replica is the first one shifted by exactly 4,096 points, one lane,
    // and its spectrum differs only by factors of 1, -j, -1 and j, which the
    // rounding keeps exact. With both periods equal no h = -1 bin lists
    // anything, so its words must be the first satellite's with every phase
    // 4,096 higher.
    for (int w = 0; w < CODE_WRITES_PER_SATELLITE; w++)
      rotated_code[w] = 32'h0;
    for (int c = 0; c < 4092; c++) begin
      int source;
      source = (c + 1023) % 4092;
      rotated_code[c / 32][c % 32] = case_codes[slot * CODE_WRITES_PER_SATELLITE + source / 32][source % 32];
    end
    set_deadline("rotated code loading", 30000);
    reg_write_value(ADDR_CODE_ADDR, 32'(rotated) << 7);
    for (int w = 0; w < CODE_WRITES_PER_SATELLITE; w++)
      reg_write_value(ADDR_CODE_DATA, rotated_code[w]);

    // Search bin 0 of both satellites, with a BIN_COUNT of 0 that counts as 1
    case_sat_enable = (16'(1) << satellite) | (16'(1) << rotated);
    case_bin_range = 32'h0000_0000;
    case_bins = 1;
    case_satellites = 2;
    case_words = 2 * WORDS_PER_SATELLITE;
    configure_case();
    results_unchecked = 1'b1;
    expect_results();
    start_capture(2, 3);
    finish_capture();
    wait_results("search of the window pairs");
    results_unchecked = 1'b0;

    // Check each satellite, then the rotated one against the first
    first_word = (satellite < rotated) ? 0 : WORDS_PER_SATELLITE;
    rotated_word = WORDS_PER_SATELLITE - first_word;
    check_window_words(satellite, first_word, delays);
    check_window_words(rotated, rotated_word, rotated_delays);
    for (int i = 0; i < WORDS_PER_SATELLITE; i++) begin
      logic [63:0] expected;
      expected = received_words[first_word + i];
      expected[61:58] = 4'(rotated);
      if (expected[63:62] == 2'b10 && expected[54])
        expected[35:22] = expected[35:22] + 14'd4096;
      if (received_words[rotated_word + i] !== expected)
        fail("window pairs", $sformatf("satellite %0d word %0d is %016h, expected %016h from satellite %0d one lane on",
                                       rotated, i, received_words[rotated_word + i], expected, satellite));
    end
  endtask

  // Write code chunks aimed at the running search
  // Each chunk is the complement of the satellite's code, so a write that
  // reached the store would change the replica and the result words.
  task automatic busy_code_writes(input int word, input int first_chunk, input string moment);
    logic [31:0] address;
    logic [31:0] status;
    longint      start_edge;
    int          index;

    start_edge = core_edges;
    address = (32'(code_write_satellite) << 7) | (32'(word) << 3) | 32'(first_chunk);
    reg_write_value(ADDR_CODE_ADDR, address);
    for (int chunk = first_chunk; chunk < 8; chunk++) begin
      index = code_write_slot * CODE_WRITES_PER_SATELLITE + word * 8 + chunk;
      reg_write_value(ADDR_CODE_DATA, ~case_codes[index]);
    end
    check_register(ADDR_CODE_ADDR, address, {"CODE_ADDR after CODE_DATA writes ", moment});
    code_write_address = address;

    // Check that the writes met the search
    reg_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1)
      fail("code writes during a search", $sformatf("STATUS %08h after the writes %s, expected SEARCH_BUSY set", status, moment));
    $display("code writes %s: CODE_ADDR %03h, chunks %0d to 7, core cycles %0d to %0d after the capture end",
             moment, address, first_chunk, start_edge - capture_end_edge, core_edges - capture_end_edge);
  endtask

  // Code store writes at moments across a search, then the same samples again
  task automatic test_code_write_busy(input string name);
    logic [31:0] status;
    logic [31:0] cycles;
    longint      plus_end_edge;

    power_on_reset();
    load_case(name, "expected.hex");
    wait_table_ready();
    write_codes();
    configure_case();
    code_write_slot = 0;
    for (int s = 15; s >= 0; s--)
      if (case_sat_enable[s])
        code_write_satellite = s;
    expect_results();
    stall_first_cycles = 4000;
    start_capture(2, 2);

    // Poll STATUS alone, so that the first writes meet the replica load
    set_deadline("capture", CAPTURE_WORDS * (gap_max + 1) + 20000);
    do
      reg_read(ADDR_STATUS, status);
    while (status[1] === 1'b1);
    capture_end_edge = core_edges;
    if (status[2] !== 1'b1)
      fail("SEARCH_BUSY", $sformatf("STATUS %08h at the end of the capture, expected SEARCH_BUSY set", status));
    set_deadline("code writes during the search", search_budget());
    busy_code_writes(12, 0, "at the capture end");
    check_register(ADDR_TAG_LOW, expected_tag[31:0], "TAG_LOW after the capture");
    check_register(ADDR_TAG_HIGH, {16'h0, expected_tag[47:32]}, "TAG_HIGH after the capture");
    previous_tag = expected_tag;

    // Write chunk 7 alone in the first bin with h = +1
    while (core_edges < capture_end_edge + 50000)
      @(posedge clk_core);
    busy_code_writes(6, 7, "in the first bin with h = +1");

    // Find the end of the h = +1 bins from BIN_CYCLES, which is 0 until the first bin ends
    do
      reg_read(ADDR_BIN_CYCLES, cycles);
    while (cycles == 32'h0);
    plus_end_edge = core_edges + longint'(case_bins - 1) * longint'(cycles);
    while (core_edges < plus_end_edge)
      @(posedge clk_core);
    busy_code_writes(12, 0, "as the twisted replica is built");

    // Write in the first bin with h = -1
    while (core_edges < plus_end_edge + 60000)
      @(posedge clk_core);
    busy_code_writes(9, 3, "in the first bin with h = -1");

    // Write while the first result word waits for result_ready
    while (result_valid !== 1'b1)
      @(posedge clk_core);
    busy_code_writes(2, 0, "with the first result word held");
    if (result_index != 0)
      fail("code writes during a search", $sformatf("%0d result words accepted before the held writes ended", result_index));

    wait_results({"search of case ", name, " with code writes"});
    check_register(ADDR_CODE_ADDR, code_write_address, "CODE_ADDR after the search");

    // Capture the same samples again with the code store left as it was
    expect_results();
    start_capture(2, 3);
    finish_capture();
    wait_results({"second search of case ", name});

    // Check that CODE_DATA counts again once idle
    reg_write_value(ADDR_CODE_ADDR, code_write_address & 32'h7F8);
    reg_write_value(ADDR_CODE_DATA, case_codes[code_write_slot * CODE_WRITES_PER_SATELLITE]);
    check_register(ADDR_CODE_ADDR, (code_write_address & 32'h7F8) + 32'h1, "CODE_ADDR after a CODE_DATA write once idle");
  endtask

  // Select and run the test
  initial begin
    int    seed;
    string case_override;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%s", revision));
    time_value = {16'($urandom), $urandom};
    $display("run %s, revision %s, clk_core %0.7f ns, clk_reg %0.7f ns", test_name, revision, core_period_ns, reg_period_ns);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "forward")
      test_forward();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "seams")
      test_case("seams", 2, 3);
    else if (test_name == "sidepeak") begin
      test_case("sidepeak", 2, 4);
      test_window_pairs();
    end
    else if (test_name == "ties")
      test_case("ties", 2, 2);
    else if (test_name == "noise")
      test_case("noise", 3, 5);
    else if (test_name == "trigger_busy") begin
      case_override = "seams";
      void'($value$plusargs("case=%s", case_override));
      test_trigger_busy(case_override);
    end else if (test_name == "core_reset_handshake")
      test_core_reset_handshake();
    else if (test_name == "reset_results") begin
      case_override = "seams";
      void'($value$plusargs("case=%s", case_override));
      test_reset_results(case_override);
    end else if (test_name == "code_write_busy") begin
      case_override = "lanes";
      void'($value$plusargs("case=%s", case_override));
      test_code_write_busy(case_override);
    end else
      fail("plusargs", $sformatf("unknown test '%s'", test_name));

    repeat (20) @(posedge clk_core);
    finish_bench();
  end

endmodule
