// Code store memory wrapper, revision C0: the macro's and the read-data register's clocks are gated

module sram_code (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_read_data;
  logic         read_pending;
  logic         macro_clk;
  logic         data_clk;

  // A read in this cycle: the read-data register takes its word at the next edge
  // On the free clock, so that it is known from the first edge after reset.
  always_ff @(posedge clk) begin
    read_pending <= chip_enable & ~write_enable;
  end

  // The macro sees an edge in every cycle in which it is accessed and in every cycle in which its read
  // data is taken, the read-data register in every cycle in which it takes a word. Two gates, so that
  // the layout can clock the macro ahead of its pin registers and the read-data register with the
  // others; scan shift opens both.
  clock_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (chip_enable | read_pending),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  fakeram7_256x256 macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

  // Register the read data beside the pins
  always_ff @(posedge data_clk) begin
    read_data <= macro_read_data;
  end

endmodule
