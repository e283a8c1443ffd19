// Replica spectrum memory wrapper

module sram_spectrum (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_read_data;

  fakeram7_256x256 macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

  // Register the read data beside the pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
