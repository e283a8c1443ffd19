// Candidate list and insertion loop

module candidate_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        rotate,
  input  logic        tie_bit,
  input  logic        peak_valid,
  input  logic [14:0] peak_power,
  input  logic [14:0] peak_minus2,
  input  logic [14:0] peak_plus2,
  input  logic [13:0] peak_phase,
  input  logic [7:0]  peak_bin,
  input  logic        peak_hypothesis,
  input  logic [5:0]  peak_exponent,
  output logic        tail_valid,
  output logic [21:0] tail_key,
  output logic [13:0] tail_phase,
  output logic [14:0] tail_power,
  output logic [14:0] tail_minus2,
  output logic [14:0] tail_plus2,
  output logic [7:0]  tail_bin,
  output logic        tail_hypothesis,
  output logic [5:0]  tail_exponent
);

  localparam int ENTRIES = 8;
  localparam int PAYLOAD_BITS = 60;

  logic [21:0]             peak_key;
  logic [13:0]             peak_phase_inverted;
  logic                    candidate_valid;
  logic [21:0]             candidate_key;
  logic [13:0]             candidate_phase_inverted;
  logic [PAYLOAD_BITS-1:0] candidate_payload;

  logic                    entry_valid [ENTRIES];
  logic [21:0]             entry_key [ENTRIES];
  logic [13:0]             entry_phase_inverted [ENTRIES];
  logic [PAYLOAD_BITS-1:0] entry_payload [ENTRIES];

  logic                    above_valid [ENTRIES];
  logic [21:0]             above_key [ENTRIES];
  logic [13:0]             above_phase_inverted [ENTRIES];
  logic [PAYLOAD_BITS-1:0] above_payload [ENTRIES];

  logic                    next_key_above [ENTRIES + 1];
  logic                    next_order_above [ENTRIES + 1];
  logic                    key_above [ENTRIES];
  logic                    order_above [ENTRIES];

  logic                    insert;
  logic                    exceeds [ENTRIES];
  logic                    shift [ENTRIES];
  logic                    load [ENTRIES];

  // Form the key of the kept peak
  power_key peak_power_key (
    .power    (peak_power),
    .exponent (peak_exponent),
    .key      (peak_key)
  );

  assign peak_phase_inverted = ~peak_phase;

  // Register the candidate
  always_ff @(posedge clk) begin
    if (rst)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= peak_valid;
  end

  always_ff @(posedge clk) begin
    candidate_key <= peak_key;
    candidate_phase_inverted <= peak_phase_inverted;
    candidate_payload <= {peak_power, peak_minus2, peak_plus2,
                          peak_bin, peak_hypothesis, peak_exponent};
  end

  // Compare the next candidate one cycle ahead
  // The order is {key, tie, ~phase} for the candidate and {key, 0, ~phase} for an entry. Two results are
  // kept per entry (key at least equal, and {key, ~phase} greater), so that the tie bit of the cycle that
  // uses them picks the rule. Result 0 is taken against the candidate and result k + 1 against entry k.
  always_comb begin
    next_key_above[0] = peak_key >= candidate_key;
    next_order_above[0] = {peak_key, peak_phase_inverted} > {candidate_key, candidate_phase_inverted};
    for (int k = 0; k < ENTRIES; k++) begin
      next_key_above[k + 1] = peak_key >= entry_key[k];
      next_order_above[k + 1] = {peak_key, peak_phase_inverted} > {entry_key[k], entry_phase_inverted[k]};
    end
  end

  // Apply the tie rule and the empty entries
  // A rotation forces the candidate in at the head, so that the list, the candidate and the peak register
  // form a ring.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++)
      exceeds[k] = ~entry_valid[k] | (tie_bit ? key_above[k] : order_above[k]);
    exceeds[0] = exceeds[0] | rotate;
  end

  // Select the first entry exceeded
  always_comb begin
    insert = candidate_valid | rotate;
    shift[0] = 1'b0;
    for (int k = 1; k < ENTRIES; k++)
      shift[k] = shift[k - 1] | exceeds[k - 1];
    for (int k = 0; k < ENTRIES; k++)
      load[k] = insert & (shift[k] | exceeds[k]);
  end

  // Take each entry's successor from the one above, or the candidate at the head
  always_comb begin
    above_valid[0] = candidate_valid;
    above_key[0] = candidate_key;
    above_phase_inverted[0] = candidate_phase_inverted;
    above_payload[0] = candidate_payload;
    for (int k = 1; k < ENTRIES; k++) begin
      above_valid[k] = entry_valid[k - 1];
      above_key[k] = entry_key[k - 1];
      above_phase_inverted[k] = entry_phase_inverted[k - 1];
      above_payload[k] = entry_payload[k - 1];
    end
  end

  // Insert the candidate and shift the entries below it down by one
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (rst || clear)
        entry_valid[k] <= 1'b0;
      else if (load[k])
        entry_valid[k] <= shift[k] ? above_valid[k] : candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (load[k]) begin
        entry_key[k] <= shift[k] ? above_key[k] : candidate_key;
        entry_phase_inverted[k] <= shift[k] ? above_phase_inverted[k] : candidate_phase_inverted;
        entry_payload[k] <= shift[k] ? above_payload[k] : candidate_payload;
      end
    end
  end

  // Move the compare results with their entries
  // Each result follows the same select as the entry it was taken against, so that it stays the compare of
  // the new candidate with the new entry. The results need no reset, because every cycle rewrites them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (!load[k]) begin
        key_above[k] <= next_key_above[k + 1];
        order_above[k] <= next_order_above[k + 1];
      end else if (shift[k]) begin
        key_above[k] <= next_key_above[k];
        order_above[k] <= next_order_above[k];
      end else begin
        key_above[k] <= next_key_above[0];
        order_above[k] <= next_order_above[0];
      end
    end
  end

  // Hand the last entry to the resolver
  assign tail_valid = entry_valid[ENTRIES - 1];
  assign tail_key = entry_key[ENTRIES - 1];
  assign tail_phase = ~entry_phase_inverted[ENTRIES - 1];
  assign {tail_power, tail_minus2, tail_plus2,
          tail_bin, tail_hypothesis, tail_exponent} = entry_payload[ENTRIES - 1];

endmodule
