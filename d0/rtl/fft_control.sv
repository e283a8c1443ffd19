// FFT pass sequencer

module fft_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        fft_start,
  input  logic        fft_mode,
  output logic        fft_done,
  output logic [5:0]  lane_exponent,

  input  logic [7:0]  max_magnitude,
  output logic        max_clear,

  output logic [1:0]  pass_order,
  output logic        pass_inverse,
  output logic        pass_multiply,
  output logic        pass_lanes,
  output logic [2:0]  pass_shift,
  output logic [2:0]  store_scale,

  output logic        read_valid,
  output logic [10:0] read_word,
  output logic [1:0]  read_slot,
  output logic        read_gather,

  output logic        write_valid,
  output logic [10:0] write_word,
  output logic [1:0]  write_slot,

  output logic        twiddle_valid,
  output logic [11:0] twiddle_index,

  output logic        spectrum_read_valid,
  output logic [8:0]  spectrum_read_address,
  output logic [2:0]  spectrum_read_slice,

  output logic        spectrum_write_valid,
  output logic [8:0]  spectrum_write_address
);

  // Offsets on the pass counter. The read request of count c reaches the
  // bank pins at c + 2, the butterfly at c + 12 and the write collector at
  // c + 24, so group g is complete at 8g + 32 and its words reach the pins
  // at 8g + 33 to 8g + 39, on the odd cycles between the even reads. The
  // last write of a pass is at 4127 and the running maximum is final at
  // 4128, which is count 2 of the next pass. The collector must hold a
  // whole group on an even count, so the datapath latency changes only in
  // steps of two cycles.
  //
  // The twiddle pipeline is longer than the read path by TWIDDLE_LEAD, so
  // the lookup of butterfly n is issued at count n - TWIDDLE_LEAD. The first
  // lookups of a pass are issued at the end of the pass before, and a job
  // starts its count TWIDDLE_LEAD cycles below zero for those of pass 0.
  localparam int PASS_CYCLES = 4126;
  localparam int SCALE_CYCLE = 2;
  localparam int SPECTRUM_READ_DELAY = 16;
  localparam int WRITE_DELAY = 31;
  localparam int LANE_END = 4116;
  localparam int STORE_WRITE_DELAY = 9;
  localparam int STORE_END = 2055;
  localparam int TWIDDLE_LEAD = 1;

  localparam logic [3:0] LAST_FORWARD = 4'd6;
  localparam logic [3:0] LAST_INVERSE = 4'd13;
  localparam logic [3:0] STORE_PASS = 4'd14;

  logic        running;
  logic        mode;
  logic [3:0]  pass;
  logic [12:0] count;
  logic [2:0]  stride_log;
  logic        store;
  logic        pass_end;
  logic        job_end;
  logic [3:0]  next_pass;
  logic [2:0]  next_stride_log;

  logic [3:0]  magnitude_length;
  logic [2:0]  shift_value;
  logic [2:0]  scale_value;
  logic [5:0]  replica_exponent;

  logic [12:0] write_count;
  logic [12:0] spectrum_count;
  logic [11:0] store_count;
  logic [8:0]  read_group;
  logic [8:0]  write_group;
  logic [12:0] lookup_count;
  logic [11:0] next_lookup_count;
  logic        next_lookup;

  // Insert the two slot bits of a group's word into its group number
  function automatic logic [10:0] group_word(input logic [8:0] group, input logic [1:0] slot,
                                             input logic [2:0] stride);
    case (stride)
      3'd2:    return {group[8:1], slot, group[0]};
      3'd3:    return {group[8:3], slot, group[2:0]};
      3'd4:    return {group[8:5], slot, group[4:0]};
      3'd5:    return {group[8:7], slot, group[6:0]};
      3'd6:    return {slot, group};
      default: return {group, slot};
    endcase
  endfunction

  // Twiddle exponent k = m * 4**(6 - e) of butterfly n, m = n mod 4**e
  function automatic logic [11:0] twiddle_of(input logic [11:0] butterfly_index,
                                             input logic [2:0] stride);
    case (stride)
      3'd1:    return {butterfly_index[1:0], 10'd0};
      3'd2:    return {butterfly_index[3:0], 8'd0};
      3'd3:    return {butterfly_index[5:0], 6'd0};
      3'd4:    return {butterfly_index[7:0], 4'd0};
      3'd5:    return {butterfly_index[9:0], 2'd0};
      3'd6:    return butterfly_index;
      default: return 12'd0;
    endcase
  endfunction

  // Decode the pass order
  assign store = (pass == STORE_PASS);
  assign job_end = store ? (count == 13'(STORE_END)) : (pass == LAST_INVERSE) && (count == 13'(LANE_END));
  assign pass_end = (count == 13'(PASS_CYCLES - 1)) && !store && (pass != LAST_INVERSE);
  assign next_pass = (!mode && pass == LAST_FORWARD) ? STORE_PASS : pass + 4'd1;
  assign next_stride_log = (next_pass <= LAST_FORWARD) ? 3'(LAST_FORWARD - next_pass) : 3'(next_pass - 4'd7);

  // Shift and spectrum scale from the largest component
  always_comb begin
    magnitude_length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (max_magnitude[i]) begin
        magnitude_length = 4'(i + 1);
      end
    end
  end

  assign shift_value = (magnitude_length > 4'd4) ? 3'(magnitude_length - 4'd4) : 3'd0;
  assign scale_value = (magnitude_length > 4'd3) ? 3'(magnitude_length - 4'd3) : 3'd0;

  // Step the job through its passes
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      mode <= 1'b0;
      pass <= 4'd0;
      count <= 13'd0;
      stride_log <= 3'd6;
      pass_order <= 2'd0;
      pass_inverse <= 1'b0;
      pass_multiply <= 1'b0;
      pass_lanes <= 1'b0;
      pass_shift <= 3'd0;
      store_scale <= 3'd0;
      replica_exponent <= 6'd0;
      lane_exponent <= 6'd0;
      fft_done <= 1'b0;
      max_clear <= 1'b0;
    end else begin
      fft_done <= running && job_end;
      max_clear <= running && (count == 13'(SCALE_CYCLE - 1));

      if (!running) begin
        if (fft_start) begin
          running <= 1'b1;
          mode <= fft_mode;
          pass <= 4'd0;
          count <= 13'(-TWIDDLE_LEAD);
          stride_log <= 3'd6;
          pass_order <= 2'd0;
          pass_inverse <= 1'b0;
          pass_multiply <= 1'b0;
          pass_lanes <= 1'b0;
          // Start a bin from the replica's exponent, so that the powers of both hypotheses share one scale
          lane_exponent <= fft_mode ? replica_exponent : 6'd0;
        end
      end else if (job_end) begin
        running <= 1'b0;
        if (!mode)
          replica_exponent <= lane_exponent + 6'(store_scale);
      end else if (pass_end) begin
        pass <= next_pass;
        count <= 13'd0;
        stride_log <= next_stride_log;
        pass_order <= (next_stride_log >= 3'd2) ? 2'd0 : (next_stride_log == 3'd1) ? 2'd1 : 2'd2;
        pass_inverse <= (next_pass > LAST_FORWARD) && (next_pass != STORE_PASS);
        pass_multiply <= mode && (next_pass == LAST_FORWARD);
        pass_lanes <= (next_pass == LAST_INVERSE);
      end else begin
        count <= count + 13'd1;
      end

      // Take the pass shift once the previous step's last write is counted
      if (running && count == 13'(SCALE_CYCLE)) begin
        if (store) begin
          store_scale <= scale_value;
        end else begin
          pass_shift <= shift_value;
          lane_exponent <= lane_exponent + 6'(shift_value);
        end
      end
    end
  end

  assign write_count = count - 13'(WRITE_DELAY);
  assign spectrum_count = count - 13'(SPECTRUM_READ_DELAY);
  assign store_count = count[11:0] - 12'(STORE_WRITE_DELAY);
  assign read_group = count[11:3];
  assign write_group = write_count[11:3];

  // Look the twiddles up ahead of the reads, the next pass's first ones at the end of this pass
  assign lookup_count = count + 13'(TWIDDLE_LEAD);
  assign next_lookup_count = 12'(count - 13'(PASS_CYCLES - TWIDDLE_LEAD));
  assign next_lookup = (count >= 13'(PASS_CYCLES - TWIDDLE_LEAD)) && (count < 13'(PASS_CYCLES))
                       && !store && (pass != LAST_INVERSE) && (next_pass != STORE_PASS);

  // Issue the request streams of the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      twiddle_valid <= 1'b0;
      spectrum_read_valid <= 1'b0;
      spectrum_write_valid <= 1'b0;
    end else begin
      read_valid <= running && !count[12] && (store ? !count[11] : !count[0]);
      write_valid <= running && !store && !pass_lanes && !write_count[12] && !write_count[0];
      twiddle_valid <= running && !store && (!lookup_count[12] || next_lookup);
      spectrum_read_valid <= running && pass_multiply && !spectrum_count[12];
      spectrum_write_valid <= running && store && !store_count[11] && (store_count[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_word <= store ? count[10:0] : group_word(read_group, count[2:1], stride_log);
    read_slot <= store ? 2'd0 : count[2:1];
    read_gather <= !store;
    write_word <= group_word(write_group, write_count[2:1], stride_log);
    write_slot <= write_count[2:1];
    twiddle_index <= next_lookup ? twiddle_of(next_lookup_count, next_stride_log)
                                 : twiddle_of(lookup_count[11:0], stride_log);
    spectrum_read_address <= spectrum_count[11:3];
    spectrum_read_slice <= spectrum_count[2:0];
    spectrum_write_address <= store_count[10:2];
  end

endmodule
