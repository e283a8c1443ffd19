// Register map in the core domain

module control_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  input  logic        table_ready,
  input  logic        capture_busy,
  input  logic        search_busy,
  input  logic [47:0] capture_tag,
  input  logic [19:0] bin_cycles,
  output logic        trigger,
  output logic [15:0] sat_enable,
  output logic [7:0]  bin_first,
  output logic [7:0]  bin_count,
  output logic [3:0]  threshold,
  output logic        code_write,
  output logic [10:0] code_address,
  output logic [31:0] code_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_SAT_ENABLE = 8'h03;
  localparam logic [7:0] ADDRESS_BIN_RANGE = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDRESS_CODE_ADDR = 8'h06;
  localparam logic [7:0] ADDRESS_CODE_DATA = 8'h07;
  localparam logic [7:0] ADDRESS_TAG_LOW = 8'h08;
  localparam logic [7:0] ADDRESS_TAG_HIGH = 8'h09;
  localparam logic [7:0] ADDRESS_BIN_CYCLES = 8'h0A;
  localparam logic [31:0] IDENTIFIER = 32'h4E41_4351;

  logic        write_access;
  logic [31:0] read_value;

  assign write_access = access_valid & access_write;

  // Load a code chunk unless a search reads the store
  assign code_write = write_access & (access_address == ADDRESS_CODE_DATA) & ~search_busy;
  assign code_data = access_write_data;

  // Write the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= 1'b0;
      sat_enable <= 16'h0000;
      bin_first <= 8'h00;
      bin_count <= 8'h01;
      threshold <= 4'd4;
      code_address <= 11'd0;
    end else begin
      trigger <= write_access & (access_address == ADDRESS_CONTROL) & access_write_data[0];

      if (write_access && access_address == ADDRESS_SAT_ENABLE)
        sat_enable <= access_write_data[15:0];

      if (write_access && access_address == ADDRESS_BIN_RANGE) begin
        bin_first <= access_write_data[7:0];
        bin_count <= access_write_data[15:8];
      end

      if (write_access && access_address == ADDRESS_THRESHOLD)
        threshold <= access_write_data[3:0];

      if (write_access && access_address == ADDRESS_CODE_ADDR)
        code_address <= access_write_data[10:0];
      else if (code_write)
        code_address <= code_address + 11'd1;
    end
  end

  // Select the read value
  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = IDENTIFIER;
      ADDRESS_STATUS:     read_value = {29'd0, search_busy, capture_busy, table_ready};
      ADDRESS_SAT_ENABLE: read_value = {16'd0, sat_enable};
      ADDRESS_BIN_RANGE:  read_value = {16'd0, bin_count, bin_first};
      ADDRESS_THRESHOLD:  read_value = {28'd0, threshold};
      ADDRESS_CODE_ADDR:  read_value = {21'd0, code_address};
      ADDRESS_TAG_LOW:    read_value = capture_tag[31:0];
      ADDRESS_TAG_HIGH:   read_value = {16'd0, capture_tag[47:32]};
      ADDRESS_BIN_CYCLES: read_value = {12'd0, bin_cycles};
      default:            read_value = 32'd0;
    endcase
  end

  // Register the read data to keep the port path short
  always_ff @(posedge clk) begin
    if (access_valid)
      access_read_data <= read_value;
  end

endmodule
