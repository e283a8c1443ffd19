// Candidate list comparison testbench

module tb_candidate_lists;

  localparam int ENTRIES = 8;
  localparam int REPORT_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 500000;

  // Stimulus modes
  localparam int BURST = 0;
  localparam int SPARSE = 1;
  localparam int GAP = 2;
  localparam int RING = 3;
  localparam int MIXED = 4;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clear = 1'b0;
  logic        rotate = 1'b0;
  logic        tie_bit = 1'b0;

  logic        kept_valid = 1'b0;
  logic [14:0] kept_power = '0;
  logic [14:0] kept_minus2 = '0;
  logic [14:0] kept_plus2 = '0;
  logic [13:0] kept_phase = '0;
  logic [7:0]  kept_bin = '0;
  logic        kept_hypothesis = 1'b0;
  logic [5:0]  kept_exponent = '0;

  logic        peak_valid;
  logic [14:0] peak_power;
  logic [14:0] peak_minus2;
  logic [14:0] peak_plus2;
  logic [13:0] peak_phase;
  logic [7:0]  peak_bin;
  logic        peak_hypothesis;
  logic [5:0]  peak_exponent;

  logic        reference_tail_valid;
  logic [21:0] reference_tail_key;
  logic [13:0] reference_tail_phase;
  logic [14:0] reference_tail_power;
  logic [14:0] reference_tail_minus2;
  logic [14:0] reference_tail_plus2;
  logic [7:0]  reference_tail_bin;
  logic        reference_tail_hypothesis;
  logic [5:0]  reference_tail_exponent;

  logic        design_tail_valid;
  logic [21:0] design_tail_key;
  logic [13:0] design_tail_phase;
  logic [14:0] design_tail_power;
  logic [14:0] design_tail_minus2;
  logic [14:0] design_tail_plus2;
  logic [7:0]  design_tail_bin;
  logic        design_tail_hypothesis;
  logic [5:0]  design_tail_exponent;

  int unsigned seed;
  longint      cycles;
  longint      cycle = 0;
  int          mode = BURST;
  int          mode_left = 0;
  int          tie_mode = 0;
  int          rotate_left = 0;
  int          reset_left = 4;
  logic [14:0] power_pool [6];
  logic [13:0] phase_pool [4];
  logic [5:0]  exponent_pool [3];

  longint      mismatch_cycles = 0;
  int          reported = 0;
  longint      inserts = 0;
  longint      rotates = 0;
  longint      clears = 0;
  longint      resets = 0;
  longint      full_inserts = 0;
  longint      places [ENTRIES + 1];
  longint      key_ties [2];
  longint      order_ties [2];

  always #1 clk = ~clk;

  // Emulate the detector's peak register, which takes the tail while the ring rotates
  always_ff @(posedge clk) begin
    if (rst)
      peak_valid <= 1'b0;
    else
      peak_valid <= rotate ? reference_tail_valid : kept_valid;
  end

  always_ff @(posedge clk) begin
    if (rotate) begin
      peak_power <= reference_tail_power;
      peak_minus2 <= reference_tail_minus2;
      peak_plus2 <= reference_tail_plus2;
      peak_phase <= reference_tail_phase;
      peak_bin <= reference_tail_bin;
      peak_hypothesis <= reference_tail_hypothesis;
      peak_exponent <= reference_tail_exponent;
    end else begin
      peak_power <= kept_power;
      peak_minus2 <= kept_minus2;
      peak_plus2 <= kept_plus2;
      peak_phase <= kept_phase;
      peak_bin <= kept_bin;
      peak_hypothesis <= kept_hypothesis;
      peak_exponent <= kept_exponent;
    end
  end

  // Lists under comparison
  candidate_list_reference c0_list (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .rotate          (rotate),
    .tie_bit         (tie_bit),
    .peak_valid      (peak_valid),
    .peak_power      (peak_power),
    .peak_minus2     (peak_minus2),
    .peak_plus2      (peak_plus2),
    .peak_phase      (peak_phase),
    .peak_bin        (peak_bin),
    .peak_hypothesis (peak_hypothesis),
    .peak_exponent   (peak_exponent),
    .tail_valid      (reference_tail_valid),
    .tail_key        (reference_tail_key),
    .tail_phase      (reference_tail_phase),
    .tail_power      (reference_tail_power),
    .tail_minus2     (reference_tail_minus2),
    .tail_plus2      (reference_tail_plus2),
    .tail_bin        (reference_tail_bin),
    .tail_hypothesis (reference_tail_hypothesis),
    .tail_exponent   (reference_tail_exponent)
  );

  candidate_list d0_list (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .rotate          (rotate),
    .tie_bit         (tie_bit),
    .peak_valid      (peak_valid),
    .peak_power      (peak_power),
    .peak_minus2     (peak_minus2),
    .peak_plus2      (peak_plus2),
    .peak_phase      (peak_phase),
    .peak_bin        (peak_bin),
    .peak_hypothesis (peak_hypothesis),
    .peak_exponent   (peak_exponent),
    .tail_valid      (design_tail_valid),
    .tail_key        (design_tail_key),
    .tail_phase      (design_tail_phase),
    .tail_power      (design_tail_power),
    .tail_minus2     (design_tail_minus2),
    .tail_plus2      (design_tail_plus2),
    .tail_bin        (design_tail_bin),
    .tail_hypothesis (design_tail_hypothesis),
    .tail_exponent   (design_tail_exponent)
  );

  // Draw a power, mostly from a small pool so that keys repeat
  function automatic logic [14:0] draw_power();
    case ($urandom_range(0, 7))
      0, 1, 2, 3: return power_pool[$urandom_range(0, 5)];
      4:          return 15'($urandom_range(0, 15));
      default:    return 15'($urandom);
    endcase
  endfunction

  // Draw a phase, mostly from a small pool so that equal keys meet equal phases
  function automatic logic [13:0] draw_phase();
    if ($urandom_range(0, 2) != 0)
      return phase_pool[$urandom_range(0, 3)];
    return 14'($urandom);
  endfunction

  // Draw an exponent, mostly from a pool where a doubled power meets a higher exponent's equal key
  function automatic logic [5:0] draw_exponent();
    if ($urandom_range(0, 7) != 0)
      return exponent_pool[$urandom_range(0, 2)];
    return 6'($urandom);
  endfunction

  // Choose the next stimulus segment
  task automatic next_segment();
    mode = $urandom_range(BURST, MIXED);
    mode_left = $urandom_range(4, 400);
    tie_mode = $urandom_range(0, 2);
    if (tie_mode != 2)
      tie_bit = tie_mode[0];
    if ($urandom_range(0, 3) == 0) begin
      for (int i = 0; i < 6; i++)
        power_pool[i] = draw_power();
      for (int i = 0; i < 4; i++)
        phase_pool[i] = 14'($urandom);
    end
  endtask

  // Drive the inputs of the next edge
  task automatic drive();
    int valid_weight;

    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else begin
      rst = 1'b0;
      if ($urandom_range(0, 49999) == 0)
        reset_left = $urandom_range(1, 3);
    end

    if (mode_left == 0)
      next_segment();
    mode_left--;
    if (tie_mode == 2)
      tie_bit = 1'($urandom);

    case (mode)
      BURST:   valid_weight = 15;
      SPARSE:  valid_weight = 3;
      GAP:     valid_weight = 0;
      RING:    valid_weight = 8;
      default: valid_weight = $urandom_range(0, 16);
    endcase
    kept_valid = $urandom_range(0, 15) < valid_weight;
    kept_power = draw_power();
    kept_exponent = draw_exponent();
    kept_phase = draw_phase();
    kept_minus2 = 15'($urandom);
    kept_plus2 = 15'($urandom);
    kept_bin = 8'($urandom);
    kept_hypothesis = 1'($urandom);

    if (rotate_left == 0) begin
      if (mode == RING && $urandom_range(0, 31) == 0)
        rotate_left = ENTRIES + 1;
      else if ($urandom_range(0, 299) == 0)
        rotate_left = $urandom_range(1, 3);
    end
    rotate = rotate_left > 0;
    if (rotate_left > 0)
      rotate_left--;

    clear = $urandom_range(0, 799) == 0 || (mode == MIXED && $urandom_range(0, 99) == 0);
  endtask

  // Report one differing field
  task automatic report(string field, int entry, logic [63:0] expected, logic [63:0] actual);
    if (reported < REPORT_LIMIT)
      $display("MISMATCH seed %0d cycle %0d entry %0d %s: C0 %0h D0 %0h (tie_bit %0b rotate %0b clear %0b)",
               seed, cycle, entry, field, expected, actual, tie_bit, rotate, clear);
    reported++;
  endtask

  // Compare both lists after an edge
  task automatic compare();
    int reported_before = reported;

    for (int k = 0; k < ENTRIES; k++) begin
      if (d0_list.entry_valid[k] !== c0_list.entry_valid[k])
        report("valid", k, 64'(c0_list.entry_valid[k]), 64'(d0_list.entry_valid[k]));
      if (d0_list.entry_key[k] !== c0_list.entry_key[k])
        report("key", k, 64'(c0_list.entry_key[k]), 64'(d0_list.entry_key[k]));
      if (d0_list.entry_phase_inverted[k] !== c0_list.entry_phase_inverted[k])
        report("phase", k, 64'(14'(~c0_list.entry_phase_inverted[k])),
               64'(14'(~d0_list.entry_phase_inverted[k])));
      if (d0_list.entry_payload[k] !== c0_list.entry_payload[k])
        report("payload", k, c0_list.entry_payload[k], d0_list.entry_payload[k]);
    end

    if ({design_tail_valid, design_tail_key, design_tail_phase, design_tail_power, design_tail_minus2,
         design_tail_plus2, design_tail_bin, design_tail_hypothesis, design_tail_exponent}
        !== {reference_tail_valid, reference_tail_key, reference_tail_phase, reference_tail_power,
             reference_tail_minus2, reference_tail_plus2, reference_tail_bin, reference_tail_hypothesis,
             reference_tail_exponent})
      report("tail", ENTRIES - 1, 64'(reference_tail_key), 64'(design_tail_key));

    if (reported != reported_before)
      mismatch_cycles++;
  endtask

  // Count the cases that the stream reaches in the reference
  task automatic count();
    logic key_tie;
    logic order_tie;
    int   place;

    if (rst)
      return;
    if (rotate)
      rotates++;
    if (clear)
      clears++;
    if (!c0_list.candidate_valid || rotate)
      return;
    inserts++;
    key_tie = 1'b0;
    order_tie = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (c0_list.entry_valid[k] && c0_list.entry_key[k] == c0_list.candidate_key) begin
        key_tie = 1'b1;
        if (c0_list.entry_phase_inverted[k] == c0_list.candidate_phase_inverted)
          order_tie = 1'b1;
      end
    end
    if (key_tie)
      key_ties[tie_bit]++;
    if (order_tie)
      order_ties[tie_bit]++;
    if (c0_list.entry_valid[ENTRIES - 1])
      full_inserts++;
    place = ENTRIES;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (c0_list.exceeds[k])
        place = k;
    end
    places[place]++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000000;
    void'($urandom(seed));
    for (int i = 0; i < 2; i++) begin
      key_ties[i] = 0;
      order_ties[i] = 0;
    end
    for (int i = 0; i <= ENTRIES; i++)
      places[i] = 0;
    for (int i = 0; i < 6; i++)
      power_pool[i] = draw_power();
    for (int i = 0; i < 4; i++)
      phase_pool[i] = 14'($urandom);
    exponent_pool[0] = 6'd0;
    exponent_pool[1] = 6'd1;
    exponent_pool[2] = 6'($urandom_range(0, 3));
    $display("seed %0d: %0d cycles", seed, cycles);

    // Run the stream, checking every edge
    drive();
    while (cycle < cycles) begin
      @(posedge clk);
      #0.5;
      if (rst)
        resets++;
      cycle++;
      compare();
      drive();
      count();
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("seed %0d: %0d cycles, %0d mismatching", seed, cycle, mismatch_cycles);
        $fflush();
      end
    end

    $display("seed %0d: %0d inserts, %0d rotate cycles, %0d clears, %0d reset cycles, %0d into a full list",
             seed, inserts, rotates, clears, resets, full_inserts);
    $display("seed %0d: inserts at entries 0 to 7 %0d %0d %0d %0d %0d %0d %0d %0d, %0d dropped", seed,
             places[0], places[1], places[2], places[3], places[4], places[5], places[6], places[7],
             places[ENTRIES]);
    $display("seed %0d: equal keys met %0d times at tie bit 0 and %0d at tie bit 1", seed, key_ties[0],
             key_ties[1]);
    $display("seed %0d: equal keys and phases met %0d times at tie bit 0 and %0d at tie bit 1", seed,
             order_ties[0], order_ties[1]);
    if (mismatch_cycles == 0 && key_ties[0] > 0 && key_ties[1] > 0 && order_ties[0] > 0 && order_ties[1] > 0)
      $display("PASS seed %0d: lists equal in all %0d cycles", seed, cycle);
    else if (mismatch_cycles == 0)
      $display("FAIL seed %0d: the stream missed a tie case", seed);
    else
      $display("FAIL seed %0d: lists differ in %0d of %0d cycles", seed, mismatch_cycles, cycle);
    $finish;
  end

endmodule
