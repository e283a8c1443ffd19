// Primary code store
// Revision C0: the code store memory gates its own clock, opened by scan_en in shift.

module code_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         code_write,
  input  logic [10:0]  code_address,
  input  logic [31:0]  code_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic         write_valid;
  logic [10:0]  write_address;
  logic [255:0] staging;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;

  // Register the chunk write to keep the register decode off the staging enables
  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= code_write;
    write_address <= code_address;
  end

  // Collect the chunks of one word; a core reset clears a partly written word.
  // The chunk data is the bridge's held write data, which stays stable until
  // the acknowledge returns, so it is taken a cycle after the access. Each
  // chunk has its own constant slice: a slice at a run-time offset reads back
  // wrongly from the netlist form that the mutation flow simulates.
  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= 256'd0;
    end else begin
      for (int chunk = 0; chunk < 8; chunk++) begin
        if (write_valid && write_address[2:0] == 3'(chunk))
          staging[32 * chunk +: 32] <= code_data;
      end
    end
  end

  // Write the staged word after its last chunk, else serve reads
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= (write_valid & (write_address[2:0] == 3'd7)) | read_enable;
      write_enable <= write_valid & (write_address[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      address <= write_address[10:3];
    else
      address <= read_address;
  end

  sram_code store (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (staging),
    .read_data    (read_data)
  );

endmodule
