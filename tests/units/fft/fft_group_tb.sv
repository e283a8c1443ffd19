// FFT group bench

module fft_group_tb;

  localparam int JOBS_MAX = 8;
  localparam int TABLE_FILL_LIMIT = 100000;
  localparam int JOB_LIMIT = 70000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic         load_begin = 1'b0;
  logic         load_valid = 1'b0;
  logic [10:0]  load_word = '0;
  logic [127:0] load_data = '0;
  logic         fft_start = 1'b0;
  logic         fft_mode = 1'b0;
  logic         fft_done;
  logic         table_ready;
  logic         lane_valid;
  logic [11:0]  lane_index;
  logic [63:0]  lane_data;
  logic [5:0]   lane_exponent;

  // FFT group wiring begin
  logic [1:0]         fft_pass_order;
  logic               fft_pass_inverse;
  logic               fft_pass_multiply;
  logic               fft_pass_lanes;
  logic [2:0]         fft_pass_shift;
  logic [2:0]         fft_store_scale;
  logic [7:0]         fft_max_magnitude;
  logic               fft_max_clear;
  logic               fft_read_valid;
  logic [10:0]        fft_read_word;
  logic [1:0]         fft_read_slot;
  logic               fft_read_gather;
  logic               fft_write_valid;
  logic [10:0]        fft_write_word;
  logic [1:0]         fft_write_slot;
  logic               fft_twiddle_valid;
  logic [11:0]        fft_twiddle_index;
  logic               fft_spectrum_read_valid;
  logic [8:0]         fft_spectrum_read_address;
  logic [2:0]         fft_spectrum_read_slice;
  logic               fft_spectrum_write_valid;
  logic [8:0]         fft_spectrum_write_address;
  logic [7:0]         fft_bank_address;
  logic [7:0]         fft_bank_enable;
  logic               fft_bank_write;
  logic [127:0]       fft_bank_write_data;
  logic [7:0][127:0]  fft_bank_read_data;
  logic               fft_column_valid;
  logic [63:0]        fft_column_points;
  logic [63:0]        fft_product_points;
  logic [63:0]        fft_result_points;
  logic               fft_store_valid;
  logic [127:0]       fft_store_data;
  logic [37:0]        fft_twiddle_1;
  logic [37:0]        fft_twiddle_2;
  logic [37:0]        fft_twiddle_3;
  logic               fft_table_enable;
  logic               fft_table_write;
  logic [10:0]        fft_table_address;
  logic [38:0]        fft_table_write_data;
  logic [38:0]        fft_table_read_data;
  logic [7:0]         fft_spectrum_address;
  logic [1:0]         fft_spectrum_enable;
  logic               fft_spectrum_write;
  logic [255:0]       fft_spectrum_write_data;
  logic [1:0][255:0]  fft_spectrum_read_data;

  fft_control fft_sequencer (
    .clk                    (clk),
    .rst                    (rst),
    .fft_start              (fft_start),
    .fft_mode               (fft_mode),
    .fft_done               (fft_done),
    .lane_exponent          (lane_exponent),
    .max_magnitude          (fft_max_magnitude),
    .max_clear              (fft_max_clear),
    .pass_order             (fft_pass_order),
    .pass_inverse           (fft_pass_inverse),
    .pass_multiply          (fft_pass_multiply),
    .pass_lanes             (fft_pass_lanes),
    .pass_shift             (fft_pass_shift),
    .store_scale            (fft_store_scale),
    .read_valid             (fft_read_valid),
    .read_word              (fft_read_word),
    .read_slot              (fft_read_slot),
    .read_gather            (fft_read_gather),
    .write_valid            (fft_write_valid),
    .write_word             (fft_write_word),
    .write_slot             (fft_write_slot),
    .twiddle_valid          (fft_twiddle_valid),
    .twiddle_index          (fft_twiddle_index),
    .spectrum_read_valid    (fft_spectrum_read_valid),
    .spectrum_read_address  (fft_spectrum_read_address),
    .spectrum_read_slice    (fft_spectrum_read_slice),
    .spectrum_write_valid   (fft_spectrum_write_valid),
    .spectrum_write_address (fft_spectrum_write_address)
  );

  bank_crossbar fft_crossbar (
    .clk             (clk),
    .rst             (rst),
    .load_begin      (load_begin),
    .load_valid      (load_valid),
    .load_word       (load_word),
    .load_data       (load_data),
    .pass_order      (fft_pass_order),
    .read_valid      (fft_read_valid),
    .read_word       (fft_read_word),
    .read_slot       (fft_read_slot),
    .read_gather     (fft_read_gather),
    .write_valid     (fft_write_valid),
    .write_word      (fft_write_word),
    .write_slot      (fft_write_slot),
    .max_clear       (fft_max_clear),
    .max_magnitude   (fft_max_magnitude),
    .bank_address    (fft_bank_address),
    .bank_enable     (fft_bank_enable),
    .bank_write      (fft_bank_write),
    .bank_write_data (fft_bank_write_data),
    .bank_read_data  (fft_bank_read_data),
    .column_valid    (fft_column_valid),
    .column_points   (fft_column_points),
    .result_points   (fft_result_points),
    .store_valid     (fft_store_valid),
    .store_data      (fft_store_data)
  );

  sram_bank bank_0 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[0]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[0])
  );

  sram_bank bank_1 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[1]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[1])
  );

  sram_bank bank_2 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[2]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[2])
  );

  sram_bank bank_3 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[3]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[3])
  );

  sram_bank bank_4 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[4]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[4])
  );

  sram_bank bank_5 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[5]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[5])
  );

  sram_bank bank_6 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[6]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[6])
  );

  sram_bank bank_7 (
    .clk          (clk),
    .chip_enable  (fft_bank_enable[7]),
    .write_enable (fft_bank_write),
    .address      (fft_bank_address),
    .write_data   (fft_bank_write_data),
    .read_data    (fft_bank_read_data[7])
  );

  butterfly fft_butterfly (
    .clk           (clk),
    .rst           (rst),
    .pass_inverse  (fft_pass_inverse),
    .pass_lanes    (fft_pass_lanes),
    .pass_shift    (fft_pass_shift),
    .column_valid  (fft_column_valid),
    .column_points (fft_column_points),
    .twiddle_1     (fft_twiddle_1),
    .twiddle_2     (fft_twiddle_2),
    .twiddle_3     (fft_twiddle_3),
    .result_points (fft_product_points),
    .lane_valid    (lane_valid),
    .lane_index    (lane_index),
    .lane_data     (lane_data)
  );

  twiddle fft_twiddle (
    .clk              (clk),
    .rst              (rst),
    .table_ready      (table_ready),
    .lookup_valid     (fft_twiddle_valid),
    .lookup_index     (fft_twiddle_index),
    .twiddle_1        (fft_twiddle_1),
    .twiddle_2        (fft_twiddle_2),
    .twiddle_3        (fft_twiddle_3),
    .table_enable     (fft_table_enable),
    .table_write      (fft_table_write),
    .table_address    (fft_table_address),
    .table_write_data (fft_table_write_data),
    .table_read_data  (fft_table_read_data)
  );

  sram_twiddle twiddle_table (
    .clk          (clk),
    .chip_enable  (fft_table_enable),
    .write_enable (fft_table_write),
    .address      (fft_table_address),
    .write_data   (fft_table_write_data),
    .read_data    (fft_table_read_data)
  );

  spectrum_multiplier fft_spectrum (
    .clk                    (clk),
    .rst                    (rst),
    .pass_multiply          (fft_pass_multiply),
    .store_scale            (fft_store_scale),
    .product_points         (fft_product_points),
    .result_points          (fft_result_points),
    .spectrum_read_valid    (fft_spectrum_read_valid),
    .spectrum_read_address  (fft_spectrum_read_address),
    .spectrum_read_slice    (fft_spectrum_read_slice),
    .spectrum_write_valid   (fft_spectrum_write_valid),
    .spectrum_write_address (fft_spectrum_write_address),
    .store_valid            (fft_store_valid),
    .store_data             (fft_store_data),
    .spectrum_address       (fft_spectrum_address),
    .spectrum_enable        (fft_spectrum_enable),
    .spectrum_write         (fft_spectrum_write),
    .spectrum_write_data    (fft_spectrum_write_data),
    .spectrum_read_data     (fft_spectrum_read_data)
  );

  sram_spectrum spectrum_0 (
    .clk          (clk),
    .chip_enable  (fft_spectrum_enable[0]),
    .write_enable (fft_spectrum_write),
    .address      (fft_spectrum_address),
    .write_data   (fft_spectrum_write_data),
    .read_data    (fft_spectrum_read_data[0])
  );

  sram_spectrum spectrum_1 (
    .clk          (clk),
    .chip_enable  (fft_spectrum_enable[1]),
    .write_enable (fft_spectrum_write),
    .address      (fft_spectrum_address),
    .write_data   (fft_spectrum_write_data),
    .read_data    (fft_spectrum_read_data[1])
  );
  // FFT group wiring end

  // Expected values
  logic [38:0]  table_expected [2048];
  logic [127:0] load_words [2048];
  logic [255:0] spectrum_expected [512];
  logic [63:0]  lanes_expected [4096];
  logic [11:0]  jobs [JOBS_MAX + 1];

  string        vectors;
  string        broken;
  int           job_count;
  int           passed = 0;
  int           failed = 0;
  longint       cycle = 0;

  // Lane checking state
  logic         lanes_open = 1'b0;
  int           lane_count;
  int           lane_errors;

  // Job end checking state: fft_done follows the last lane output or the
  // last spectrum write by one cycle
  int           done_errors = 0;
  logic         last_lane_before = 1'b0;
  logic         last_spectrum_write_before = 1'b0;

  // Unknown-value checking state
  int           unknown_errors = 0;

  // Bank schedule checking state
  int           schedule_errors = 0;
  logic         bank_read_before = 1'b0;
  logic         bank_write_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report(string name, int errors);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
      failed++;
    end
  endfunction

  // Check every lane output against the model, in ascending m
  always @(posedge clk) begin
    if (!rst && lane_valid) begin
      if (!lanes_open) begin
        if (lane_errors < 5) begin
          $display("  lane output outside a correlation job at cycle %0d", cycle);
        end
        lane_errors++;
      end else begin
        if (lane_index != 12'(lane_count)) begin
          if (lane_errors < 5) begin
            $display("  lane index %0d, expected %0d", lane_index, lane_count);
          end
          lane_errors++;
        end
        if (lane_data !== lanes_expected[lane_count]) begin
          if (lane_errors < 5) begin
            $display("  lane word m=%0d: %016h, expected %016h", lane_count, lane_data,
                     lanes_expected[lane_count]);
          end
          lane_errors++;
        end
        lane_count++;
      end
    end
  end

  // Check the bank interface: one bank a cycle, a read never beside a write,
  // and no two reads or two writes in a row inside a transform pass
  always @(posedge clk) begin
    if (!rst) begin
      if ($countones(fft_bank_enable) > 1) begin
        if (schedule_errors < 5) begin
          $display("  %0d banks enabled at cycle %0d", $countones(fft_bank_enable), cycle);
        end
        schedule_errors++;
      end
      if (fft_read_valid && fft_write_valid) begin
        if (schedule_errors < 5) begin
          $display("  read and write requested together at cycle %0d", cycle);
        end
        schedule_errors++;
      end
      if (fft_read_gather && fft_read_valid && bank_read_before) begin
        if (schedule_errors < 5) begin
          $display("  transform reads in consecutive cycles at cycle %0d", cycle);
        end
        schedule_errors++;
      end
      if (fft_write_valid && bank_write_before) begin
        if (schedule_errors < 5) begin
          $display("  transform writes in consecutive cycles at cycle %0d", cycle);
        end
        schedule_errors++;
      end
      bank_read_before <= fft_read_gather && fft_read_valid;
      bank_write_before <= fft_write_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (fft_done && !(last_lane_before || last_spectrum_write_before)) begin
        if (done_errors < 5) begin
          $display("  fft_done at cycle %0d does not follow the last lane or spectrum word", cycle);
        end
        done_errors++;
      end
      if (!fft_done && (last_lane_before || last_spectrum_write_before)) begin
        if (done_errors < 5) begin
          $display("  no fft_done at cycle %0d after the last lane or spectrum word", cycle);
        end
        done_errors++;
      end
      last_lane_before <= lane_valid && lane_index == 12'd4095;
      last_spectrum_write_before <= fft_spectrum_write && fft_spectrum_enable[1] && fft_spectrum_address == 8'd255;
    end
  end

  // Check that the group's control outputs and macro controls are known out of reset
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({lane_valid, fft_done, table_ready, lane_exponent, fft_bank_enable, fft_bank_write,
                      fft_table_enable, fft_table_write, fft_spectrum_enable, fft_spectrum_write})
          || (lane_valid && $isunknown({lane_index, lane_data}))) begin
        if (unknown_errors < 5) begin
          $display("  unknown control value at cycle %0d", cycle);
        end
        unknown_errors++;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Drive one load phase: a begin pulse, then one word a cycle, or in
  // descending order with an idle cycle after every third word
  task automatic load_phase(output longint first_cycle, input logic scrambled = 1'b0);
    @(negedge clk);
    load_begin = 1'b1;
    @(negedge clk);
    load_begin = 1'b0;
    first_cycle = cycle;
    for (int i = 0; i < 2048; i++) begin
      int w;
      w = scrambled ? 2047 - i : i;
      load_valid = 1'b1;
      load_word = 11'(w);
      load_data = load_words[w];
      @(negedge clk);
      if (scrambled && i % 3 == 2) begin
        load_valid = 1'b0;
        @(negedge clk);
      end
    end
    load_valid = 1'b0;
    load_word = 'x;
    load_data = 'x;
  endtask

  task automatic start_job(logic mode);
    @(negedge clk);
    fft_start = 1'b1;
    fft_mode = mode;
    @(negedge clk);
    fft_start = 1'b0;
  endtask

  task automatic wait_done(string name, output int cycles, output logic timed_out);
    cycles = 0;
    timed_out = 1'b0;
    while (!fft_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > JOB_LIMIT) begin
        $display("FAIL %s: no fft_done within %0d cycles", name, JOB_LIMIT);
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_table(output int cycles);
    cycles = 0;
    while (!table_ready && cycles < TABLE_FILL_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    $display("table ready after %0d cycles", cycles);
  endtask

  task automatic check_table(string name);
    int errors;
    errors = table_ready ? 0 : 1;
    for (int k = 0; k < 2048; k++) begin
      if (twiddle_table.macro.mem[k] !== table_expected[k]) begin
        if (errors < 5) begin
          $display("  table entry %0d: %010h, expected %010h", k, twiddle_table.macro.mem[k],
                   table_expected[k]);
        end
        errors++;
      end
    end
    report(name, errors);
  endtask

  // Run one job of the vector set and check what it leaves
  task automatic run_job(int job, string label);
    logic       mode;
    logic [7:0] exponent;
    string      name;
    string      kind;
    int         errors;
    int         job_cycles;
    logic       timed_out;
    longint     load_first;

    mode = jobs[job + 1][8];
    exponent = jobs[job + 1][7:0];
    kind = mode ? "correlation" : "replica";
    if (jobs[job + 1][9]) begin
      kind = {kind, ", load in descending order with gaps"};
    end
    name = $sformatf("job %0d%s (%s)", job, label, kind);
    $display("%s: loading", name);
    $readmemh($sformatf("%s/job%0d_load.hex", vectors, job), load_words);

    if (!mode) begin
      $readmemh($sformatf("%s/job%0d_spectrum.hex", vectors, job), spectrum_expected);
      if (broken == "spectrum") begin
        spectrum_expected[7][100] ^= 1'b1;
      end
      load_phase(load_first);
      start_job(1'b0);
      wait_done(name, job_cycles, timed_out);
      $display("%s: done %0d cycles after fft_start, %0d after the first load word", name,
               job_cycles + 1, cycle - load_first);
      errors = timed_out ? 1 : 0;
      for (int a = 0; a < 512; a++) begin
        logic [255:0] stored;
        stored = a < 256 ? spectrum_0.macro.mem[a] : spectrum_1.macro.mem[a - 256];
        if (stored !== spectrum_expected[a]) begin
          if (errors < 5) begin
            $display("  spectrum word %0d: %064h\n      expected     %064h", a, stored,
                     spectrum_expected[a]);
          end
          errors++;
        end
      end
      report({name, " replica spectrum"}, errors);
    end else begin
      $readmemh($sformatf("%s/job%0d_lanes.hex", vectors, job), lanes_expected);
      if (broken == "lanes") begin
        lanes_expected[100][3] ^= 1'b1;
      end
      if (broken == "exponent") begin
        exponent ^= 8'd1;
      end
      lane_count = 0;
      lane_errors = 0;
      lanes_open = 1'b1;
      load_phase(load_first, jobs[job + 1][9]);
      start_job(1'b1);
      wait_done(name, job_cycles, timed_out);
      $display("%s: done %0d cycles after fft_start, %0d after the first load word", name,
               job_cycles + 1, cycle - load_first);
      if (!jobs[job + 1][9]) begin
        $display("FIGURE fft_group_cycles_per_bin %0d", cycle - load_first);
      end
      @(posedge clk);
      lanes_open = 1'b0;
      if (lane_count != 4096) begin
        $display("  %0d lane outputs, expected 4096", lane_count);
        lane_errors++;
      end
      report({name, " lanes"}, lane_errors + (timed_out ? 1 : 0));
      if (lane_exponent != exponent[5:0]) begin
        $display("  block exponent %0d, expected %0d", lane_exponent, exponent);
      end
      report({name, " block exponent"}, lane_exponent == exponent[5:0] ? 0 : 1);
    end
    wait_cycles(10);
  endtask

  // Reset the group while a correlation job sends its lanes; nothing may
  // leave the group until the table has been filled again
  task automatic reset_during_job();
    longint load_first;
    int     errors;
    int     fill_cycles;

    $readmemh($sformatf("%s/job1_load.hex", vectors), load_words);
    $readmemh($sformatf("%s/job1_lanes.hex", vectors), lanes_expected);
    lane_count = 0;
    lane_errors = 0;
    lanes_open = 1'b1;
    load_phase(load_first);
    start_job(1'b1);
    wait_cycles(56000);
    if (!lane_valid) begin
      $display("  the reset does not fall in the lane pass");
      lane_errors++;
    end
    @(negedge clk);
    rst = 1'b1;
    lanes_open = 1'b0;
    report($sformatf("%0d lanes before a reset in a job", lane_count), lane_errors);
    wait_cycles(3);
    @(negedge clk);
    rst = 1'b0;
    errors = 0;
    if (table_ready) begin
      $display("  table ready right after the reset");
      errors++;
    end
    fill_cycles = 0;
    while (!table_ready && fill_cycles < TABLE_FILL_LIMIT) begin
      @(posedge clk);
      fill_cycles++;
      if (fft_done || lane_valid) begin
        errors++;
      end
    end
    $display("table ready after %0d cycles", fill_cycles);
    report("quiet after a reset in a job", errors);
  endtask

  initial begin
    int fill_cycles;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL setup: no +vectors=DIR given");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end

    $readmemh({vectors, "/twiddle_table.hex"}, table_expected);
    for (int i = 0; i <= JOBS_MAX; i++) begin
      jobs[i] = '0;
    end
    $readmemh({vectors, "/jobs.hex"}, jobs);
    job_count = int'(jobs[0]);
    if (job_count == 0 || job_count > JOBS_MAX) begin
      $display("FAIL setup: vectors missing in %s", vectors);
      $display("0 passed, 1 failed");
      $finish;
    end

    // Corrupt one expected value on request, to show that the check catches it
    if (broken == "table") begin
      table_expected[5] ^= 39'd1;
    end

    // Reset, then wait for the table fill
    wait_cycles(4);
    @(negedge clk);
    rst = 1'b0;
    wait_table(fill_cycles);
    check_table("twiddle table");

    for (int job = 0; job < job_count; job++) begin
      run_job(job, "");
    end

    run_job(0, " before the reset");
    reset_during_job();
    check_table("twiddle table after the reset");
    run_job(0, " after the reset");
    run_job(1, " after the reset");

    report("bank schedule", schedule_errors);
    report("known control values", unknown_errors);
    report("job end timing", done_errors);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
