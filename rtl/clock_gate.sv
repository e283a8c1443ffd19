// Latch-based clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Hold the enable through the high phase so that the gated clock cannot glitch
  always_latch begin
    if (!clk)
      enable_latched <= enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
