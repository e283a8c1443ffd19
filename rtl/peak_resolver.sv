// Candidate ranking, duplicate merge and threshold

module peak_resolver (
  input  logic        clk,
  input  logic        rst,
  input  logic        det_resolve,
  input  logic [3:0]  det_threshold,
  input  logic [21:0] floor_key,
  input  logic        tail_valid,
  input  logic [21:0] tail_key,
  input  logic [13:0] tail_phase,
  input  logic [14:0] tail_power,
  input  logic [14:0] tail_minus2,
  input  logic [14:0] tail_plus2,
  output logic        ring_rotate,
  output logic [14:0] ring_power,
  output logic [14:0] ring_minus2,
  output logic [14:0] ring_plus2,
  output logic [13:0] ring_phase,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [1:0]  word_kind,
  output logic [2:0]  word_rank,
  output logic        word_filled,
  output logic        word_detected,
  output logic [3:0]  word_count,
  output logic        word_last
);

  localparam int ENTRIES = 8;
  localparam logic [3:0] LAST_SLOT = 4'd9;
  localparam logic [4:0] LAST_WORD = 5'd17;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    EMIT,
    STOP
  } state_t;

  state_t      state;
  logic [3:0]  slot;
  logic        revolution_end;
  logic [2:0]  rank;
  logic [4:0]  word;
  logic        done [ENTRIES];
  logic [2:0]  selected_slot [ENTRIES];
  logic        selected_filled [ENTRIES];
  logic        best_found;
  logic [21:0] best_key;
  logic [2:0]  best_slot;
  logic        best_detected;
  logic [13:0] best_phase;
  logic [13:0] last_phase;
  logic        have_last;
  logic [3:0]  detected_count;
  logic [6:0]  threshold_exponent;
  logic [7:0]  threshold_sum;

  logic        detected;
  logic        repeated;
  logic        slot_done;
  logic        take;
  logic        next_found;
  logic [21:0] next_key;
  logic [2:0]  next_slot;
  logic        next_detected;
  logic [13:0] next_phase;
  logic [2:0]  emit_rank;
  logic        entry_here;
  logic        accepted;

  // Step the ring position once a cycle while it rotates
  // The list, the candidate and the peak register form a ring of ten slots,
  // so an entry passes the tail at the same slot number every ten cycles.
  assign revolution_end = (slot == LAST_SLOT);

  always_ff @(posedge clk) begin
    if (state == IDLE)
      slot <= 4'd0;
    else if (ring_rotate)
      slot <= revolution_end ? 4'd0 : slot + 4'd1;
  end

  // Send the entries round the ring unchanged
  // Every entry is the strongest power within one chip, so none sits on a BOC side peak of a stronger
  // main peak, and the ring only re-forms the keys.
  assign ring_power = tail_power;
  assign ring_minus2 = tail_minus2;
  assign ring_plus2 = tail_plus2;
  assign ring_phase = tail_phase;

  // Raise the floor exponent by THRESHOLD, saturating at 127
  assign threshold_sum = {1'b0, floor_key[21:15]} + {4'd0, det_threshold};
  assign detected = tail_key > {threshold_exponent, floor_key[14:0]};

  // Select the strongest remaining entry on each later revolution
  // Equal keys keep list order: the tail sees the list from its end, so the last equal key seen wins.
  // An entry with the phase of the entry selected before it is marked done, which merges duplicates.
  assign repeated = have_last & (tail_phase == last_phase);
  assign slot_done = slot[3] | done[slot[2:0]];
  assign take = (state == SELECT) & tail_valid & ~slot_done & ~repeated
                & (~best_found | (tail_key >= best_key));

  assign next_found = best_found | take;
  assign next_key = take ? tail_key : best_key;
  assign next_slot = take ? slot[2:0] : best_slot;
  assign next_detected = take ? detected : best_detected;
  assign next_phase = take ? tail_phase : best_phase;

  // Offer the words in order once the selection is complete
  assign emit_rank = 3'((word - 5'd2) >> 1);
  assign word_rank = emit_rank;
  assign word_filled = selected_filled[emit_rank];
  assign word_detected = detected;
  assign word_count = detected_count;
  assign word_last = (word == LAST_WORD);

  always_comb begin
    if (word == 5'd0)
      word_kind = 2'b01;
    else if (word == 5'd1)
      word_kind = 2'b00;
    else if (!word[0])
      word_kind = 2'b10;
    else
      word_kind = 2'b11;
  end

  assign entry_here = ~slot[3] & (slot[2:0] == selected_slot[emit_rank]);
  assign word_valid = (state == EMIT) & ((word < 5'd2) | ~word_filled | entry_here);
  assign accepted = word_valid & word_ready;

  // Sequence the revolutions
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ring_rotate <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (det_resolve) begin
            state <= SELECT;
            ring_rotate <= 1'b1;
          end
        end
        SELECT: begin
          if (revolution_end && (!next_found || rank == 3'(ENTRIES - 1)))
            state <= EMIT;
        end
        EMIT: begin
          if (accepted && word_last)
            state <= STOP;
        end
        default: begin
          if (revolution_end) begin
            state <= IDLE;
            ring_rotate <= 1'b0;
          end
        end
      endcase
    end
  end

  // Start the satellite's resolution
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      rank <= 3'd0;
      word <= 5'd0;
      best_found <= 1'b0;
      have_last <= 1'b0;
      detected_count <= 4'd0;
      threshold_exponent <= threshold_sum[7] ? 7'd127 : threshold_sum[6:0];
      for (int k = 0; k < ENTRIES; k++) begin
        done[k] <= 1'b0;
        selected_filled[k] <= 1'b0;
      end
    end else if (state == SELECT) begin
      if (repeated && !slot[3])
        done[slot[2:0]] <= 1'b1;
      if (revolution_end) begin
        best_found <= 1'b0;
        rank <= rank + 3'd1;
        if (next_found) begin
          selected_slot[rank] <= next_slot;
          selected_filled[rank] <= 1'b1;
          detected_count <= detected_count + {3'd0, next_detected};
          last_phase <= next_phase;
          have_last <= 1'b1;
        end
      end else begin
        best_found <= next_found;
        best_key <= next_key;
        best_slot <= next_slot;
        best_detected <= next_detected;
        best_phase <= next_phase;
      end
    end else if (state == EMIT) begin
      if (accepted)
        word <= word + 5'd1;
    end
  end

endmodule
