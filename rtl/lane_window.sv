// Lane window of nine powers

module lane_window (
  input  logic        clk,
  input  logic        window_shift,
  input  logic        first_shift,
  input  logic        seam,
  input  logic [14:0] power,
  input  logic [14:0] next_head,
  output logic [14:0] head,
  output logic [14:0] minus2,
  output logic [14:0] center,
  output logic [14:0] plus2,
  output logic        center_maximum
);

  logic [14:0] window [8];
  logic [14:0] window_next [8];
  logic [14:0] first [8];
  logic [14:0] feed;
  logic        center_ahead;

  // Feed the next lane's first eight after the lane's own powers
  assign feed = seam ? next_head : power;

  // Shift the window towards the oldest power
  always_comb begin
    for (int i = 0; i < 8; i++)
      window_next[i] = window[i];
    if (window_shift) begin
      for (int i = 0; i < 7; i++)
        window_next[i] = window[i + 1];
      window_next[7] = feed;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      window[i] <= window_next[i];
  end

  // Compare the center with the seven registered neighbors one cycle ahead
  // The center is a maximum when it exceeds the four earlier powers and is at least the four later ones.
  always_ff @(posedge clk) begin
    center_ahead <= (window_next[4] > window_next[0])
                  & (window_next[4] > window_next[1])
                  & (window_next[4] > window_next[2])
                  & (window_next[4] > window_next[3])
                  & (window_next[4] >= window_next[5])
                  & (window_next[4] >= window_next[6])
                  & (window_next[4] >= window_next[7]);
  end

  // Add the newest power, n + 4
  assign center_maximum = center_ahead & (window[4] >= feed);

  // Hold the first eight powers and hand them out oldest first
  always_ff @(posedge clk) begin
    if (first_shift) begin
      for (int i = 0; i < 7; i++)
        first[i] <= first[i + 1];
      first[7] <= power;
    end
  end

  assign head = first[0];

  // Tap the window around the center n = p - 4
  assign minus2 = window[2];
  assign center = window[4];
  assign plus2 = window[6];

endmodule
