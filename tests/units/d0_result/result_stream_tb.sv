// Result stream skid buffer bench

module result_stream_tb;

  localparam int UNITS = 2;
  localparam int D0 = 0;
  localparam int C0 = 1;
  localparam int MAX_WORDS = 4096;

  typedef enum int {
    READY_ALWAYS,
    READY_LOW,
    READY_TOGGLE,
    READY_TOGGLE_LATE,
    READY_LONG_STALLS,
    READY_RANDOM,
    READY_MOSTLY
  } ready_mode_t;

  typedef enum int {
    OFFER_ALWAYS,
    OFFER_HALF,
    OFFER_SPARSE
  } offer_mode_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  rank;
    logic        filled;
    logic        detected;
    logic [3:0]  count;
    logic        last;
    logic [3:0]  satellite;
    logic [47:0] capture_tag;
    logic [21:0] floor_key;
    logic [21:0] tail_key;
    logic [13:0] tail_phase;
    logic [14:0] tail_power;
    logic [14:0] tail_minus2;
    logic [14:0] tail_plus2;
    logic [7:0]  tail_bin;
    logic        tail_hypothesis;
    logic [5:0]  tail_exponent;
  } fields_t;

  logic clk;
  logic rst;
  logic result_ready;

  // Inputs and outputs of both units
  fields_t     fields [UNITS];
  logic        word_valid [UNITS];
  logic        word_ready [UNITS];
  logic        result_valid [UNITS];
  logic [63:0] result_data [UNITS];
  logic        results_done [UNITS];

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  result_stream u_d0 (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (word_valid[D0]),
    .word_ready      (word_ready[D0]),
    .word_kind       (fields[D0].kind),
    .word_rank       (fields[D0].rank),
    .word_filled     (fields[D0].filled),
    .word_detected   (fields[D0].detected),
    .word_count      (fields[D0].count),
    .word_last       (fields[D0].last),
    .det_satellite   (fields[D0].satellite),
    .capture_tag     (fields[D0].capture_tag),
    .floor_key       (fields[D0].floor_key),
    .tail_key        (fields[D0].tail_key),
    .tail_phase      (fields[D0].tail_phase),
    .tail_power      (fields[D0].tail_power),
    .tail_minus2     (fields[D0].tail_minus2),
    .tail_plus2      (fields[D0].tail_plus2),
    .tail_bin        (fields[D0].tail_bin),
    .tail_hypothesis (fields[D0].tail_hypothesis),
    .tail_exponent   (fields[D0].tail_exponent),
    .result_valid    (result_valid[D0]),
    .result_data     (result_data[D0]),
    .result_ready    (result_ready),
    .results_done    (results_done[D0])
  );

  result_stream_c0 u_c0 (
    .clk             (clk),
    .rst             (rst),
    .word_valid      (word_valid[C0]),
    .word_ready      (word_ready[C0]),
    .word_kind       (fields[C0].kind),
    .word_rank       (fields[C0].rank),
    .word_filled     (fields[C0].filled),
    .word_detected   (fields[C0].detected),
    .word_count      (fields[C0].count),
    .word_last       (fields[C0].last),
    .det_satellite   (fields[C0].satellite),
    .capture_tag     (fields[C0].capture_tag),
    .floor_key       (fields[C0].floor_key),
    .tail_key        (fields[C0].tail_key),
    .tail_phase      (fields[C0].tail_phase),
    .tail_power      (fields[C0].tail_power),
    .tail_minus2     (fields[C0].tail_minus2),
    .tail_plus2      (fields[C0].tail_plus2),
    .tail_bin        (fields[C0].tail_bin),
    .tail_hypothesis (fields[C0].tail_hypothesis),
    .tail_exponent   (fields[C0].tail_exponent),
    .result_valid    (result_valid[C0]),
    .result_data     (result_data[C0]),
    .result_ready    (result_ready),
    .results_done    (results_done[C0])
  );

  // Phase state
  fields_t     words [MAX_WORDS];
  int          word_total;
  logic [63:0] received [UNITS][MAX_WORDS];
  int          sent [UNITS];
  int          received_count [UNITS];
  int          done_count [UNITS];
  longint      finish_cycle [UNITS];
  bit          done_due [UNITS];
  bit          previous_valid [UNITS];
  bit          previous_ready;
  logic [63:0] previous_data [UNITS];
  int          ready_leaks [UNITS];
  int          reference_leaks = 0;
  longint      cycle = 0;
  longint      stall_cycles;
  bit          ready_level;
  int          ready_stretch;

  // Totals
  int          passed = 0;
  int          failed = 0;
  int          errors_in_phase;
  string       unit_name [UNITS] = '{"D0", "C0"};

  task automatic error(input string message);
    errors_in_phase = errors_in_phase + 1;
    if (errors_in_phase <= 8)
      $display("  error at cycle %0d: %s", cycle, message);
  endtask

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  function automatic fields_t random_fields();
    fields_t value;
    value = fields_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    return value;
  endfunction

  // Draw a word list in groups that each end with a last word
  // Nearly every candidate rank is filled so that words rarely repeat and a lost or doubled word shows.
  task automatic make_words(input int count);
    int left_in_group;
    left_in_group = 0;
    for (int i = 0; i < count; i++) begin
      if (left_in_group == 0)
        left_in_group = $urandom_range(20, 1);
      words[i] = random_fields();
      words[i].filled = ($urandom_range(99, 0) < 95);
      left_in_group = left_in_group - 1;
      words[i].last = (left_in_group == 0) || (i == count - 1);
    end
    word_total = count;
  endtask

  function automatic bit choose_ready(input ready_mode_t mode);
    case (mode)
      READY_ALWAYS:
        return 1'b1;
      READY_LOW:
        return 1'b0;
      READY_TOGGLE:
        return cycle[0];
      READY_TOGGLE_LATE:
        return ~cycle[0];
      READY_LONG_STALLS: begin
        if (ready_stretch == 0) begin
          ready_level = ~ready_level;
          ready_stretch = ready_level ? $urandom_range(30, 1) : $urandom_range(500, 50);
        end
        ready_stretch = ready_stretch - 1;
        return ready_level;
      end
      READY_RANDOM: begin
        if (ready_stretch == 0) begin
          ready_level = ($urandom_range(99, 0) < 40);
          ready_stretch = $urandom_range(60, 1);
        end
        ready_stretch = ready_stretch - 1;
        return ready_level;
      end
      default:
        return ($urandom_range(99, 0) < 90);
    endcase
  endfunction

  function automatic bit choose_offer(input offer_mode_t mode);
    case (mode)
      OFFER_ALWAYS:
        return 1'b1;
      OFFER_HALF:
        return $urandom_range(1, 0) == 1;
      default:
        return $urandom_range(9, 0) == 0;
    endcase
  endfunction

  // Check the outputs that settled after the last rising edge
  task automatic check_outputs();
    for (int u = 0; u < UNITS; u++) begin
      if (result_valid[u] !== 1'b0 && result_valid[u] !== 1'b1)
        error($sformatf("%s result_valid is unknown", unit_name[u]));
      if (previous_valid[u] && !previous_ready) begin
        if (result_valid[u] !== 1'b1)
          error($sformatf("%s result_valid fell while result_ready was low", unit_name[u]));
        else if (result_data[u] !== previous_data[u])
          error($sformatf("%s result_data changed from %016h to %016h while result_ready was low",
                          unit_name[u], previous_data[u], result_data[u]));
      end
      if (results_done[u] !== done_due[u])
        error($sformatf("%s results_done is %b, expected %b", unit_name[u], results_done[u], done_due[u]));
      if (results_done[u] === 1'b1)
        done_count[u] = done_count[u] + 1;
    end
  endtask

  // Offer each unit its next word, or changing fields with word_valid low
  // The peak resolver offers a word only while its entry passes the tail, so the fields
  // change whenever word_valid is low and the offer may be withdrawn before it is taken.
  task automatic drive_inputs(input bit offer);
    for (int u = 0; u < UNITS; u++) begin
      word_valid[u] = offer && (sent[u] < word_total);
      fields[u] = word_valid[u] ? words[sent[u]] : random_fields();
    end
  endtask

  // Record the transfers due at the next rising edge
  task automatic record_transfers(output bit taken [UNITS]);
    for (int u = 0; u < UNITS; u++) begin
      taken[u] = word_valid[u] && word_ready[u] === 1'b1;
      done_due[u] = 1'b0;
      if (result_valid[u] === 1'b1 && result_ready) begin
        if (received_count[u] >= word_total) begin
          error($sformatf("%s transferred %016h when no word was due", unit_name[u], result_data[u]));
        end else begin
          received[u][received_count[u]] = result_data[u];
          done_due[u] = words[received_count[u]].last;
          received_count[u] = received_count[u] + 1;
          if (received_count[u] == word_total)
            finish_cycle[u] = cycle;
        end
      end
      previous_valid[u] = (result_valid[u] === 1'b1);
      previous_data[u] = result_data[u];
    end
    previous_ready = result_ready;
  endtask

  // Flip result_ready for a moment and see whether word_ready follows
  task automatic probe_ready_path();
    logic ready_before [UNITS];
    for (int u = 0; u < UNITS; u++)
      ready_before[u] = word_ready[u];
    result_ready = ~result_ready;
    #0.05;
    for (int u = 0; u < UNITS; u++)
      if (word_ready[u] !== ready_before[u])
        ready_leaks[u] = ready_leaks[u] + 1;
    result_ready = ~result_ready;
    #0.05;
  endtask

  // One clock cycle of the stream
  task automatic step(input ready_mode_t ready_mode, input offer_mode_t offer_mode);
    bit taken [UNITS];
    @(negedge clk);
    cycle = cycle + 1;
    check_outputs();
    result_ready = choose_ready(ready_mode);
    drive_inputs(choose_offer(offer_mode));
    #0.1;
    record_transfers(taken);
    if (result_valid[D0] === 1'b1 && !result_ready)
      stall_cycles = stall_cycles + 1;
    probe_ready_path();
    @(posedge clk);
    for (int u = 0; u < UNITS; u++)
      if (taken[u])
        sent[u] = sent[u] + 1;
  endtask

  task automatic start_phase();
    errors_in_phase = 0;
    stall_cycles = 0;
    ready_level = 0;
    ready_stretch = 0;
    for (int u = 0; u < UNITS; u++) begin
      sent[u] = 0;
      received_count[u] = 0;
      done_count[u] = 0;
      finish_cycle[u] = -1;
      ready_leaks[u] = 0;
    end
  endtask

  // Stream one word list through both units and compare what leaves them
  task automatic run_phase(input string name, input int count, input ready_mode_t ready_mode,
                           input offer_mode_t offer_mode, input bit same_timing);
    longint start;
    longint limit;
    int     last_words;
    int     mismatch;

    $display("phase %s: %0d words", name, count);
    make_words(count);
    start_phase();
    start = cycle;
    limit = cycle + 64'(count) * 400 + 10000;
    while ((received_count[D0] < word_total || received_count[C0] < word_total) && cycle < limit)
      step(ready_mode, offer_mode);

    // Let both units settle with nothing offered
    repeat (4)
      step(READY_ALWAYS, OFFER_ALWAYS);
    #0.1;
    check(errors_in_phase == 0, $sformatf("%s handshake rules at the output", name));

    last_words = 0;
    for (int i = 0; i < count; i++)
      last_words = last_words + int'(words[i].last);
    for (int u = 0; u < UNITS; u++) begin
      check(received_count[u] == count,
            $sformatf("%s %s transferred %0d of %0d words", name, unit_name[u], received_count[u], count));
      check(done_count[u] == last_words,
            $sformatf("%s %s pulsed results_done %0d times for %0d last words", name, unit_name[u], done_count[u], last_words));
      check(result_valid[u] === 1'b0 && word_ready[u] === 1'b1,
            $sformatf("%s %s empty after the phase", name, unit_name[u]));
    end

    mismatch = -1;
    for (int i = count - 1; i >= 0; i--)
      if (i >= received_count[D0] || i >= received_count[C0] || received[D0][i] !== received[C0][i])
        mismatch = i;
    if (mismatch >= 0 && mismatch < received_count[D0] && mismatch < received_count[C0])
      $display("  word %0d: D0 %016h, C0 %016h", mismatch, received[D0][mismatch], received[C0][mismatch]);
    check(mismatch < 0, $sformatf("%s D0 words equal C0 words in order", name));

    check(ready_leaks[D0] == 0,
          $sformatf("%s D0 word_ready independent of result_ready (%0d cycles followed it)", name, ready_leaks[D0]));
    if (same_timing)
      check(finish_cycle[D0] == finish_cycle[C0],
            $sformatf("%s D0 ends in the cycle of C0", name));
    reference_leaks = reference_leaks + ready_leaks[C0];
    $display("  cycles to the last transfer: D0 %0d, C0 %0d, D0 held %0d cycles, C0 word_ready followed result_ready in %0d cycles",
             finish_cycle[D0] - start, finish_cycle[C0] - start, stall_cycles, ready_leaks[C0]);
  endtask

  // Reset both units with words in both entries
  task automatic run_reset_phase();
    $display("phase reset: reset with words held");
    make_words(64);
    start_phase();
    repeat (6)
      step(READY_ALWAYS, OFFER_ALWAYS);
    repeat (20)
      step(READY_LOW, OFFER_ALWAYS);
    #0.1;
    check(result_valid[D0] === 1'b1 && word_ready[D0] === 1'b0, "reset D0 holds two words before the reset");

    @(negedge clk);
    rst = 1'b1;
    drive_inputs(1'b0);
    repeat (3)
      @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    result_ready = 1'b1;
    check(result_valid[D0] === 1'b0 && result_valid[C0] === 1'b0, "reset clears result_valid");
    check(word_ready[D0] === 1'b1, "reset empties the D0 skid entry");
    check(results_done[D0] === 1'b0 && results_done[C0] === 1'b0, "reset clears results_done");
    for (int u = 0; u < UNITS; u++) begin
      previous_valid[u] = 1'b0;
      done_due[u] = 1'b0;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("result stream bench, seed %0d", seed);
    rst = 1'b1;
    result_ready = 1'b0;

    for (int u = 0; u < UNITS; u++) begin
      word_valid[u] = 1'b0;
      fields[u] = '0;
      done_due[u] = 1'b0;
      previous_valid[u] = 1'b0;
    end
    previous_ready = 1'b0;
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    run_phase("always_ready_full", 3000, READY_ALWAYS, OFFER_ALWAYS, 1'b1);
    run_phase("always_ready_half", 3000, READY_ALWAYS, OFFER_HALF, 1'b1);
    run_phase("always_ready_sparse", 1000, READY_ALWAYS, OFFER_SPARSE, 1'b1);
    run_phase("toggle_full", 3000, READY_TOGGLE, OFFER_ALWAYS, 1'b0);
    run_phase("toggle_late_full", 3000, READY_TOGGLE_LATE, OFFER_ALWAYS, 1'b0);
    run_phase("toggle_half", 3000, READY_TOGGLE, OFFER_HALF, 1'b0);
    run_phase("long_stalls_full", 1500, READY_LONG_STALLS, OFFER_ALWAYS, 1'b0);
    run_phase("long_stalls_half", 1500, READY_LONG_STALLS, OFFER_HALF, 1'b0);
    run_phase("random_full", 3000, READY_RANDOM, OFFER_ALWAYS, 1'b0);
    run_phase("random_sparse", 1000, READY_RANDOM, OFFER_SPARSE, 1'b0);
    run_phase("mostly_ready_full", 3000, READY_MOSTLY, OFFER_ALWAYS, 1'b0);
    run_phase("mostly_ready_half", 3000, READY_MOSTLY, OFFER_HALF, 1'b0);
    run_reset_phase();
    run_phase("after_reset", 500, READY_RANDOM, OFFER_HALF, 1'b0);

    // Show that the probe sees the combinational ready of C0
    check(reference_leaks > 0, $sformatf("probe sees C0 word_ready follow result_ready (%0d cycles)", reference_leaks));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
