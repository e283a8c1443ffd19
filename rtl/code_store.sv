// Primary code store

module code_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         code_write,
  input  logic [10:0]  code_address,
  input  logic [31:0]  code_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic [255:0] staging;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;

  // Collect the chunks of one word; a core reset clears a partly written word
  always_ff @(posedge clk) begin
    if (rst)
      staging <= 256'd0;
    else if (code_write)
      staging[32 * code_address[2:0] +: 32] <= code_data;
  end

  // Write the staged word after its last chunk, else serve reads
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= (code_write & (code_address[2:0] == 3'd7)) | read_enable;
      write_enable <= code_write & (code_address[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (code_write)
      address <= code_address[10:3];
    else
      address <= read_address;
  end

  sram_code store (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (staging),
    .read_data    (read_data)
  );

endmodule
