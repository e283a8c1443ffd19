// Search sequencer

module search_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        capture_done,
  input  logic        table_ready,
  input  logic [15:0] sat_enable,
  input  logic [7:0]  bin_first,
  input  logic [7:0]  bin_count,
  input  logic [3:0]  threshold,
  output logic        search_busy,
  output logic        replica_start,
  output logic        replica_twist,
  input  logic        replica_done,
  output logic        fold_start,
  input  logic        fold_begin,
  input  logic        fold_done,
  output logic        load_from_fold,
  output logic        fft_start,
  output logic        fft_mode,
  input  logic        fft_done,
  output logic        det_satellite_start,
  output logic [7:0]  det_bin,
  output logic        det_hypothesis,
  output logic        det_resolve,
  output logic [3:0]  det_satellite,
  output logic [3:0]  det_threshold,
  input  logic        det_bin_done,
  input  logic        results_done,
  output logic [19:0] bin_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_TABLE,
    FIND_SATELLITE,
    REPLICA_LOAD,
    REPLICA_TRANSFORM,
    BIN_LOAD,
    BIN_TRANSFORM,
    RESULTS
  } state_t;

  state_t      state;
  logic [15:0] enabled;
  logic [7:0]  first_bin;
  logic [7:0]  last_bin_offset;
  logic [7:0]  bins_remaining;
  logic        transform_finished;
  logic        detection_finished;
  logic        bin_finished;
  logic        counting;
  logic [19:0] cycle_count;

  // A bin ends when both its transform and its detection have reported
  assign bin_finished = (transform_finished | fft_done) & (detection_finished | det_bin_done);

  // Step through satellites, bins and hypotheses
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      search_busy <= 1'b0;
      replica_start <= 1'b0;
      fold_start <= 1'b0;
      load_from_fold <= 1'b0;
      fft_start <= 1'b0;
      fft_mode <= 1'b0;
      det_satellite_start <= 1'b0;
      det_resolve <= 1'b0;
      det_bin <= 8'h00;
      det_hypothesis <= 1'b0;
      det_satellite <= 4'd0;
      det_threshold <= 4'd0;
      transform_finished <= 1'b0;
      detection_finished <= 1'b0;
    end else begin
      replica_start <= 1'b0;
      fold_start <= 1'b0;
      fft_start <= 1'b0;
      det_satellite_start <= 1'b0;
      det_resolve <= 1'b0;

      case (state)
        IDLE: begin
          if (capture_done) begin
            search_busy <= 1'b1;
            state <= WAIT_TABLE;
          end
        end

        // Copy the search settings once the twiddle table is ready
        WAIT_TABLE: begin
          if (table_ready) begin
            enabled <= sat_enable;
            first_bin <= bin_first;
            last_bin_offset <= (bin_count == 8'd0) ? 8'd0 : bin_count - 8'd1;
            det_threshold <= threshold;
            det_satellite <= 4'd0;
            state <= FIND_SATELLITE;
          end
        end

        FIND_SATELLITE: begin
          if (enabled[det_satellite]) begin
            det_bin <= first_bin;
            det_hypothesis <= 1'b0;
            bins_remaining <= last_bin_offset;
            det_satellite_start <= 1'b1;
            replica_start <= 1'b1;
            load_from_fold <= 1'b0;
            state <= REPLICA_LOAD;
          end else if (det_satellite == 4'd15) begin
            search_busy <= 1'b0;
            state <= IDLE;
          end else begin
            det_satellite <= det_satellite + 4'd1;
          end
        end

        REPLICA_LOAD: begin
          if (replica_done) begin
            fft_mode <= 1'b0;
            fft_start <= 1'b1;
            state <= REPLICA_TRANSFORM;
          end
        end

        // Start the first bin of the hypothesis
        REPLICA_TRANSFORM: begin
          if (fft_done) begin
            load_from_fold <= 1'b1;
            fold_start <= 1'b1;
            state <= BIN_LOAD;
          end
        end

        BIN_LOAD: begin
          if (fold_done) begin
            fft_mode <= 1'b1;
            fft_start <= 1'b1;
            transform_finished <= 1'b0;
            detection_finished <= 1'b0;
            state <= BIN_TRANSFORM;
          end
        end

        // Move to the next bin, then rebuild the replica twisted for h = -1, then resolve
        BIN_TRANSFORM: begin
          if (fft_done)
            transform_finished <= 1'b1;
          if (det_bin_done)
            detection_finished <= 1'b1;

          if (bin_finished) begin
            if (bins_remaining != 8'd0) begin
              bins_remaining <= bins_remaining - 8'd1;
              det_bin <= det_bin + 8'd1;
              fold_start <= 1'b1;
              state <= BIN_LOAD;
            end else if (!det_hypothesis) begin
              det_bin <= first_bin;
              det_hypothesis <= 1'b1;
              bins_remaining <= last_bin_offset;
              replica_start <= 1'b1;
              load_from_fold <= 1'b0;
              state <= REPLICA_LOAD;
            end else begin
              det_resolve <= 1'b1;
              state <= RESULTS;
            end
          end
        end

        // Wait until the last result word of the satellite is accepted
        RESULTS: begin
          if (results_done) begin
            if (det_satellite == 4'd15) begin
              search_busy <= 1'b0;
              state <= IDLE;
            end else begin
              det_satellite <= det_satellite + 4'd1;
              state <= FIND_SATELLITE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Twist the replica of h = -1
  assign replica_twist = det_hypothesis;

  // Count from the first load cycle of a bin and hypothesis to its detection end, both included.
  // Twenty bits hold 16 times the 64,000-cycle limit and keep the incrementer within one stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      bin_cycles <= 20'd0;
    end else begin
      if (fold_begin)
        counting <= 1'b1;
      else if (det_bin_done)
        counting <= 1'b0;

      if (det_bin_done && counting)
        bin_cycles <= cycle_count;
    end

    if (fold_begin)
      cycle_count <= 20'd1;
    else if (counting)
      cycle_count <= cycle_count + 20'd1;
  end

endmodule
