// Register port handshake crossing

module register_bridge (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request_seen_low;
  logic        request_level;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        acknowledge_synced;
  logic        request_synced;
  logic        access_performed;
  logic        answer_pending;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        request_start;

  // Accept a request only after the previous one has fully returned to idle
  assign request_start = reg_req & request_seen_low & ~request_level & ~reg_ack & ~acknowledge_synced;

  // Run the four phases in the register domain.
  // A request held high through a reset is refused until it falls; one that is low at the last edge in reset is not held over.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_seen_low <= ~reg_req;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (!reg_req)
        request_seen_low <= 1'b1;

      if (request_start)
        request_level <= 1'b1;
      else if (reg_ack && !reg_req)
        request_level <= 1'b0;

      if (request_level && acknowledge_synced && !reg_ack) begin
        reg_ack <= 1'b1;
        reg_rdata <= core_read_data;
      end else if (reg_ack && !request_level && !acknowledge_synced) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Hold the access while the request level is up
  always_ff @(posedge clk_reg) begin
    if (request_start) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  sync_2ff request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_synced)
  );

  sync_2ff acknowledge_sync (
    .clk (clk_reg),
    .d   (core_acknowledge),
    .q   (acknowledge_synced)
  );

  // Perform the access once, out of reset
  always_ff @(posedge clk) begin
    access_valid <= request_synced & ~access_performed & ~rst;
    answer_pending <= access_valid;
  end

  // Clear the core side only on a low request. A core reset must not cut an acknowledge short.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      access_performed <= 1'b0;
      core_acknowledge <= 1'b0;
      core_read_data <= 32'd0;
    end else begin
      if (!rst)
        access_performed <= 1'b1;
      if (answer_pending) begin
        core_acknowledge <= 1'b1;
        core_read_data <= access_read_data;
      end
    end
  end

  assign access_write = held_write;
  assign access_address = held_address;
  assign access_write_data = held_write_data;

endmodule
