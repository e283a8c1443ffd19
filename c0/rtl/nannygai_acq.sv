// Nannygai-ACQ acquisition engine
// Revision C0: B0's function, with a clock gate at each SRAM (see the power plan in doc/power.rst).

module nannygai_acq #(
  parameter int POINTS_PER_CYCLE = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        sample_strobe,
  input  logic [63:0] sample_data,
  input  logic [47:0] time_count,
  output logic        fwd_strobe,
  output logic [63:0] fwd_data,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Stop elaboration for any other datapath width. The module below does not exist, so every tool stops here.
  if (POINTS_PER_CYCLE != 4) begin : points_per_cycle_check
    points_per_cycle_must_be_4 unsupported ();
  end

  // Clocks and resets
  logic         rst_core;
  logic         rst_reg;
  logic         fft_clock;
  logic         detector_clock;

  // Sample port
  logic         word_valid;
  logic [63:0]  word_data;
  logic [47:0]  word_time;

  // Register access
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;
  logic         trigger;
  logic [15:0]  sat_enable;
  logic [7:0]   bin_first;
  logic [7:0]   bin_count;
  logic [3:0]   threshold;
  logic         code_write;
  logic [10:0]  code_address;
  logic [31:0]  code_data;
  logic [19:0]  bin_cycles;

  // Capture and search
  logic         capture_busy;
  logic         capture_done;
  logic [47:0]  capture_tag;
  logic         search_busy;
  logic         replica_start;
  logic         replica_twist;
  logic         fold_start;
  logic         load_from_fold;
  logic         capture_read_valid;
  logic [10:0]  capture_read_word;
  logic [31:0]  capture_read_low;
  logic [31:0]  capture_read_high;
  logic         code_read_enable;
  logic [7:0]   code_read_address;
  logic [255:0] code_read_data;

  // Load port
  logic         replica_begin;
  logic         replica_valid;
  logic [10:0]  replica_word;
  logic [127:0] replica_data;
  logic         replica_done;
  logic         fold_begin;
  logic         fold_valid;
  logic [10:0]  fold_word;
  logic [127:0] fold_data;
  logic         fold_done;
  logic         load_begin;
  logic         load_valid;
  logic [10:0]  load_word;
  logic [127:0] load_data;

  // Transform jobs and lanes
  logic         fft_start;
  logic         fft_mode;
  logic         fft_done;
  logic         table_ready;
  logic         lane_valid;
  logic [11:0]  lane_index;
  logic [63:0]  lane_data;
  logic [5:0]   lane_exponent;

  // Detector control
  logic         det_satellite_start;
  logic [7:0]   det_bin;
  logic         det_hypothesis;
  logic         det_bin_done;
  logic         det_resolve;
  logic [3:0]   det_satellite;
  logic [3:0]   det_threshold;
  logic         tie_bit;
  logic         results_done;

  // Inside the FFT group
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

  // Inside the detector group
  logic         ring_rotate;
  logic [14:0]  ring_power;
  logic [14:0]  ring_minus2;
  logic [14:0]  ring_plus2;
  logic [13:0]  ring_phase;
  logic         tail_valid;
  logic [21:0]  tail_key;
  logic [13:0]  tail_phase;
  logic [14:0]  tail_power;
  logic [14:0]  tail_minus2;
  logic [14:0]  tail_plus2;
  logic [7:0]   tail_bin;
  logic         tail_hypothesis;
  logic [5:0]   tail_exponent;
  logic [21:0]  floor_key;
  logic         result_word_valid;
  logic         result_word_ready;
  logic [1:0]   result_word_kind;
  logic [2:0]   result_word_rank;
  logic         result_word_filled;
  logic         result_word_detected;
  logic [3:0]   result_word_count;
  logic         result_word_last;

  // Synchronize each reset in its own domain
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  reset_sync u_register_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  // Gate the FFT group while idle with its table filled, and the detector group outside a search.
  // Both gates stay open during reset so that every gated flop sees the synchronous reset.
  clock_gate u_fft_clock_gate (
    .clk         (clk_core),
    .enable      (search_busy | ~table_ready | rst_core),
    .test_enable (scan_en),
    .gated_clk   (fft_clock)
  );

  clock_gate u_detector_clock_gate (
    .clk         (clk_core),
    .enable      (search_busy | rst_core),
    .test_enable (scan_en),
    .gated_clk   (detector_clock)
  );

  // Chains are stitched after synthesis
  assign scan_out = 16'd0;

  sample_port u_sample_port (
    .clk           (clk_core),
    .rst           (rst_core),
    .sample_strobe (sample_strobe),
    .sample_data   (sample_data),
    .time_count    (time_count),
    .fwd_strobe    (fwd_strobe),
    .fwd_data      (fwd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_time     (word_time)
  );

  register_bridge u_register_bridge (
    .clk_reg           (clk_reg),
    .rst_reg           (rst_reg),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk_core),
    .rst               (rst_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  control_registers u_control_registers (
    .clk               (clk_core),
    .rst               (rst_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .table_ready       (table_ready),
    .capture_busy      (capture_busy),
    .search_busy       (search_busy),
    .capture_tag       (capture_tag),
    .bin_cycles        (bin_cycles),
    .trigger           (trigger),
    .sat_enable        (sat_enable),
    .bin_first         (bin_first),
    .bin_count         (bin_count),
    .threshold         (threshold),
    .code_write        (code_write),
    .code_address      (code_address),
    .code_data         (code_data)
  );

  capture u_capture (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .trigger      (trigger),
    .search_busy  (search_busy),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_time    (word_time),
    .capture_busy (capture_busy),
    .capture_done (capture_done),
    .capture_tag  (capture_tag),
    .read_start   (fold_start),
    .read_valid   (capture_read_valid),
    .read_word    (capture_read_word),
    .read_low     (capture_read_low),
    .read_high    (capture_read_high)
  );

  code_store u_code_store (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .code_write   (code_write),
    .code_address (code_address),
    .code_data    (code_data),
    .read_enable  (code_read_enable),
    .read_address (code_read_address),
    .read_data    (code_read_data)
  );

  replica_gen u_replica_gen (
    .clk               (clk_core),
    .rst               (rst_core),
    .start             (replica_start),
    .satellite         (det_satellite),
    .twist             (replica_twist),
    .code_read_enable  (code_read_enable),
    .code_read_address (code_read_address),
    .code_read_data    (code_read_data),
    .replica_begin     (replica_begin),
    .replica_valid     (replica_valid),
    .replica_word      (replica_word),
    .replica_data      (replica_data),
    .replica_done      (replica_done)
  );

  wipe_fold u_wipe_fold (
    .clk        (clk_core),
    .rst        (rst_core),
    .bin        (det_bin),
    .hypothesis (det_hypothesis),
    .read_valid (capture_read_valid),
    .read_word  (capture_read_word),
    .read_low   (capture_read_low),
    .read_high  (capture_read_high),
    .fold_begin (fold_begin),
    .fold_valid (fold_valid),
    .fold_word  (fold_word),
    .fold_data  (fold_data),
    .fold_done  (fold_done)
  );

  search_control u_search_control (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .capture_done        (capture_done),
    .table_ready         (table_ready),
    .sat_enable          (sat_enable),
    .bin_first           (bin_first),
    .bin_count           (bin_count),
    .threshold           (threshold),
    .search_busy         (search_busy),
    .replica_start       (replica_start),
    .replica_twist       (replica_twist),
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

  // Select the load source; only one of them runs at a time
  assign load_begin = replica_begin | fold_begin;
  assign load_valid = replica_valid | fold_valid;
  assign load_word = load_from_fold ? fold_word : replica_word;
  assign load_data = load_from_fold ? fold_data : replica_data;

  // FFT group
  fft_control u_fft_control (
    .clk                    (fft_clock),
    .rst                    (rst_core),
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

  bank_crossbar u_bank_crossbar (
    .clk             (fft_clock),
    .rst             (rst_core),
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

  for (genvar b = 0; b < 8; b++) begin : bank
    sram_bank u_memory (
      .clk          (fft_clock),
      .test_enable  (scan_en),
      .chip_enable  (fft_bank_enable[b]),
      .write_enable (fft_bank_write),
      .address      (fft_bank_address),
      .write_data   (fft_bank_write_data),
      .read_data    (fft_bank_read_data[b])
    );
  end

  butterfly u_butterfly (
    .clk           (fft_clock),
    .rst           (rst_core),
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

  twiddle u_twiddle (
    .clk              (fft_clock),
    .rst              (rst_core),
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

  sram_twiddle u_twiddle_table (
    .clk          (fft_clock),
    .test_enable  (scan_en),
    .chip_enable  (fft_table_enable),
    .write_enable (fft_table_write),
    .address      (fft_table_address),
    .write_data   (fft_table_write_data),
    .read_data    (fft_table_read_data)
  );

  spectrum_multiplier u_spectrum_multiplier (
    .clk                    (fft_clock),
    .rst                    (rst_core),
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

  for (genvar m = 0; m < 2; m++) begin : spectrum
    sram_spectrum u_memory (
      .clk          (fft_clock),
      .test_enable  (scan_en),
      .chip_enable  (fft_spectrum_enable[m]),
      .write_enable (fft_spectrum_write),
      .address      (fft_spectrum_address),
      .write_data   (fft_spectrum_write_data),
      .read_data    (fft_spectrum_read_data[m])
    );
  end

  // Detector group
  // With the tie bit at 0 a new candidate of equal key passes a listed entry only with a lower code phase.
  tie_low u_tie_bit (
    .low (tie_bit)
  );

  detector u_detector (
    .clk                 (detector_clock),
    .rst                 (rst_core),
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
    .clk           (detector_clock),
    .rst           (rst_core),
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
    .word_valid    (result_word_valid),
    .word_ready    (result_word_ready),
    .word_kind     (result_word_kind),
    .word_rank     (result_word_rank),
    .word_filled   (result_word_filled),
    .word_detected (result_word_detected),
    .word_count    (result_word_count),
    .word_last     (result_word_last)
  );

  result_stream u_result_stream (
    .clk             (detector_clock),
    .rst             (rst_core),
    .word_valid      (result_word_valid),
    .word_ready      (result_word_ready),
    .word_kind       (result_word_kind),
    .word_rank       (result_word_rank),
    .word_filled     (result_word_filled),
    .word_detected   (result_word_detected),
    .word_count      (result_word_count),
    .word_last       (result_word_last),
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

endmodule
