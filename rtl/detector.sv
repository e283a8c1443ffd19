// Detector: powers, lane windows, noise floor and candidate list

module detector (
  input  logic        clk,
  input  logic        rst,
  input  logic        lane_valid,
  input  logic [11:0] lane_index,
  input  logic [63:0] lane_data,
  input  logic [5:0]  lane_exponent,
  input  logic        det_satellite_start,
  input  logic [7:0]  det_bin,
  input  logic        det_hypothesis,
  output logic        det_bin_done,
  input  logic        tie_bit,
  input  logic        ring_rotate,
  input  logic [14:0] ring_power,
  input  logic [14:0] ring_minus2,
  input  logic [14:0] ring_plus2,
  input  logic [13:0] ring_phase,
  output logic        tail_valid,
  output logic [21:0] tail_key,
  output logic [13:0] tail_phase,
  output logic [14:0] tail_power,
  output logic [14:0] tail_minus2,
  output logic [14:0] tail_plus2,
  output logic [7:0]  tail_bin,
  output logic        tail_hypothesis,
  output logic [5:0]  tail_exponent,
  output logic [21:0] floor_key
);

  localparam int LANES = 4;
  localparam logic [3:0] SEAM_LAST = 4'd13;

  logic        input_valid;
  logic [11:0] input_index;
  logic [63:0] input_data;
  logic [5:0]  exponent;

  logic signed [7:0]  point_i [LANES];
  logic signed [7:0]  point_q [LANES];
  logic signed [15:0] product_i [LANES];
  logic signed [15:0] product_q [LANES];
  logic               square_valid;
  logic [11:0]        square_index;
  logic [14:0]        square_i [LANES];
  logic [14:0]        square_q [LANES];

  logic        power_valid;
  logic [11:0] power_index;
  logic [14:0] power [LANES];
  logic        power_first;
  logic        power_last;

  logic        seam_active;
  logic [3:0]  seam_count;
  logic        seam_feed;
  logic        window_shift;
  logic        first_shift;

  logic [14:0] head [LANES];
  logic [14:0] minus2 [LANES];
  logic [14:0] center [LANES];
  logic [14:0] plus2 [LANES];
  logic        center_maximum [LANES];

  logic        evaluate;
  logic [11:0] position;
  logic [11:0] center_index;
  logic        wrap;
  logic        maximum [LANES];

  logic        pending_valid [LANES];
  logic [2:0]  pending_age [LANES];
  logic [13:0] pending_phase [LANES];
  logic [14:0] pending_power [LANES];
  logic [14:0] pending_minus2 [LANES];
  logic [14:0] pending_plus2 [LANES];
  logic        ahead [LANES][LANES];
  logic        win [LANES];
  logic        kept_valid;
  logic [13:0] kept_phase;
  logic [14:0] kept_power;
  logic [14:0] kept_minus2;
  logic [14:0] kept_plus2;

  logic        peak_valid;
  logic [14:0] peak_power;
  logic [14:0] peak_minus2;
  logic [14:0] peak_plus2;
  logic [13:0] peak_phase;
  logic [7:0]  peak_bin;
  logic        peak_hypothesis;
  logic [5:0]  peak_exponent;

  // Register the lane word
  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= lane_valid;
  end

  always_ff @(posedge clk) begin
    input_index <= lane_index;
    input_data <= lane_data;
    if (lane_valid)
      exponent <= lane_exponent;
  end

  // Square I and Q of each lane
  always_comb begin
    for (int q = 0; q < LANES; q++) begin
      point_i[q] = input_data[16*q+8 +: 8];
      point_q[q] = input_data[16*q +: 8];
      product_i[q] = point_i[q] * point_i[q];
      product_q[q] = point_q[q] * point_q[q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= input_valid;
  end

  always_ff @(posedge clk) begin
    square_index <= input_index;
    for (int q = 0; q < LANES; q++) begin
      square_i[q] <= 15'(product_i[q]);
      square_q[q] <= 15'(product_q[q]);
    end
  end

  // Add the squares
  always_ff @(posedge clk) begin
    if (rst)
      power_valid <= 1'b0;
    else
      power_valid <= square_valid;
  end

  always_ff @(posedge clk) begin
    power_index <= square_index;
    for (int q = 0; q < LANES; q++)
      power[q] <= square_i[q] + square_q[q];
  end

  assign power_first = (power_index == 12'd0);
  assign power_last = (power_index == 12'd4095);

  // Run the seam windows after the last lane word
  // Eight counts feed the seam positions. Up to four maxima are then still pending, and six more counts
  // let the last of them pass the insertion loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      seam_active <= 1'b0;
      seam_count <= 4'd0;
      det_bin_done <= 1'b0;
    end else begin
      det_bin_done <= seam_active & (seam_count == SEAM_LAST);
      if (power_valid && power_last) begin
        seam_active <= 1'b1;
        seam_count <= 4'd0;
      end else if (seam_active) begin
        seam_count <= seam_count + 4'd1;
        if (seam_count == SEAM_LAST)
          seam_active <= 1'b0;
      end
    end
  end

  assign seam_feed = seam_active & ~seam_count[3];
  assign window_shift = power_valid | seam_feed;
  assign first_shift = (power_valid & (power_index[11:3] == 9'd0)) | seam_feed;

  // Hold the windows of the four lanes
  // Lane q is fed lane (q + 1) mod 4's first eight, so lane 3 ends with the wrapped phases 0 to 3.
  for (genvar q = 0; q < LANES; q++) begin : g_lane
    lane_window lane (
      .clk            (clk),
      .window_shift   (window_shift),
      .first_shift    (first_shift),
      .seam           (seam_feed),
      .power          (power[q]),
      .next_head      (head[(q + 1) % LANES]),
      .head           (head[q]),
      .minus2         (minus2[q]),
      .center         (center[q]),
      .plus2          (plus2[q]),
      .center_maximum (center_maximum[q])
    );
  end

  // Place the center four positions behind the newest power
  assign evaluate = (power_valid & (power_index[11:3] != 9'd0)) | seam_feed;
  assign position = seam_feed ? {9'd0, seam_count[2:0]} : power_index;
  assign center_index = position - 12'd4;
  assign wrap = seam_feed & seam_count[2];

  // Qualify the window maxima
  always_comb begin
    for (int q = 0; q < LANES; q++)
      maximum[q] = evaluate & center_maximum[q];
  end

  // Hold each lane's maximum until the insertion loop takes it
  // Maxima of one lane lie at least five positions apart, and the oldest is served first, so a pending
  // maximum always leaves within four cycles, before its lane can find the next one.
  always_ff @(posedge clk) begin
    for (int q = 0; q < LANES; q++) begin
      if (rst) begin
        pending_valid[q] <= 1'b0;
      end else if (maximum[q]) begin
        pending_valid[q] <= 1'b1;
      end else if (win[q]) begin
        pending_valid[q] <= 1'b0;
      end

      if (maximum[q])
        pending_age[q] <= 3'd0;
      else if (pending_age[q] != 3'd7)
        pending_age[q] <= pending_age[q] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < LANES; q++) begin
      if (maximum[q]) begin
        pending_phase[q] <= {2'(q) + {1'b0, wrap}, center_index};
        pending_power[q] <= center[q];
        pending_minus2[q] <= minus2[q];
        pending_plus2[q] <= plus2[q];
      end
    end
  end

  // Put the older pending maximum ahead, the lower lane on equal age
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ahead[i][i] = 1'b1;
      for (int j = i + 1; j < LANES; j++) begin
        ahead[i][j] = pending_age[i] >= pending_age[j];
        ahead[j][i] = ~ahead[i][j];
      end
    end
  end

  // Offer one pending maximum a cycle
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      win[i] = pending_valid[i];
      for (int j = 0; j < LANES; j++)
        win[i] = win[i] & (~pending_valid[j] | ahead[i][j]);
    end
  end

  always_comb begin
    kept_valid = 1'b0;
    kept_phase = 14'd0;
    kept_power = 15'd0;
    kept_minus2 = 15'd0;
    kept_plus2 = 15'd0;
    for (int q = 0; q < LANES; q++) begin
      kept_valid = kept_valid | win[q];
      kept_phase = kept_phase | ({14{win[q]}} & pending_phase[q]);
      kept_power = kept_power | ({15{win[q]}} & pending_power[q]);
      kept_minus2 = kept_minus2 | ({15{win[q]}} & pending_minus2[q]);
      kept_plus2 = kept_plus2 | ({15{win[q]}} & pending_plus2[q]);
    end
  end

  // Register the peak, or the entry coming round the ring
  always_ff @(posedge clk) begin
    if (rst)
      peak_valid <= 1'b0;
    else
      peak_valid <= ring_rotate ? tail_valid : kept_valid;
  end

  always_ff @(posedge clk) begin
    if (ring_rotate) begin
      peak_power <= ring_power;
      peak_minus2 <= ring_minus2;
      peak_plus2 <= ring_plus2;
      peak_phase <= ring_phase;
      peak_bin <= tail_bin;
      peak_hypothesis <= tail_hypothesis;
      peak_exponent <= tail_exponent;
    end else begin
      peak_power <= kept_power;
      peak_minus2 <= kept_minus2;
      peak_plus2 <= kept_plus2;
      peak_phase <= kept_phase;
      peak_bin <= det_bin;
      peak_hypothesis <= det_hypothesis;
      peak_exponent <= exponent;
    end
  end

  // Insert into the list
  candidate_list list (
    .clk             (clk),
    .rst             (rst),
    .clear           (det_satellite_start),
    .rotate          (ring_rotate),
    .tie_bit         (tie_bit),
    .peak_valid      (peak_valid),
    .peak_power      (peak_power),
    .peak_minus2     (peak_minus2),
    .peak_plus2      (peak_plus2),
    .peak_phase      (peak_phase),
    .peak_bin        (peak_bin),
    .peak_hypothesis (peak_hypothesis),
    .peak_exponent   (peak_exponent),
    .tail_valid      (tail_valid),
    .tail_key        (tail_key),
    .tail_phase      (tail_phase),
    .tail_power      (tail_power),
    .tail_minus2     (tail_minus2),
    .tail_plus2      (tail_plus2),
    .tail_bin        (tail_bin),
    .tail_hypothesis (tail_hypothesis),
    .tail_exponent   (tail_exponent)
  );

  // Sum the powers of the bin
  noise_floor floor (
    .clk         (clk),
    .rst         (rst),
    .clear       (det_satellite_start),
    .power_valid (power_valid),
    .power_first (power_first),
    .power_last  (power_last),
    .powers      ({power[3], power[2], power[1], power[0]}),
    .exponent    (exponent),
    .floor_key   (floor_key)
  );

endmodule
