// Lane window of nine powers

module lane_window (
  input  logic        clk,
  input  logic        window_shift,
  input  logic        first_shift,
  input  logic        seam,
  input  logic [14:0] power,
  input  logic [14:0] next_head,
  output logic [14:0] head,
  output logic [14:0] minus4,
  output logic [14:0] minus2,
  output logic [14:0] minus1,
  output logic [14:0] center,
  output logic [14:0] plus1,
  output logic [14:0] plus2,
  output logic [14:0] plus4
);

  logic [14:0] window [8];
  logic [14:0] first [8];
  logic [14:0] feed;

  // Feed the next lane's first eight after the lane's own powers
  assign feed = seam ? next_head : power;

  // Shift the window towards the oldest power
  always_ff @(posedge clk) begin
    if (window_shift) begin
      for (int i = 0; i < 7; i++)
        window[i] <= window[i + 1];
      window[7] <= feed;
    end
  end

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
  assign minus4 = window[0];
  assign minus2 = window[2];
  assign minus1 = window[3];
  assign center = window[4];
  assign plus1 = window[5];
  assign plus2 = window[6];
  assign plus4 = feed;

endmodule
