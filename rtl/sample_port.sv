// Sample input and forward path

module sample_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_strobe,
  input  logic [63:0] sample_data,
  input  logic [47:0] time_count,
  output logic        fwd_strobe,
  output logic [63:0] fwd_data,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [47:0] word_time
);

  logic        forward_west_strobe;
  logic [63:0] forward_west_data;
  logic [47:0] time_west;
  logic        forward_middle_strobe;
  logic [63:0] forward_middle_data;
  logic        forward_east_strobe;
  logic [63:0] forward_east_data;

  // Clear the strobes in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_west_strobe <= 1'b0;
      forward_middle_strobe <= 1'b0;
      forward_east_strobe <= 1'b0;
    end else begin
      forward_west_strobe <= sample_strobe;
      forward_middle_strobe <= forward_west_strobe;
      forward_east_strobe <= forward_middle_strobe;
    end
  end

  // Move the data west to east
  always_ff @(posedge clk) begin
    forward_west_data <= sample_data;
    time_west <= time_count;
    forward_middle_data <= forward_west_data;
    forward_east_data <= forward_middle_data;
  end

  assign fwd_strobe = forward_east_strobe;
  assign fwd_data = forward_east_data;

  // Input registers feed the capture
  assign word_valid = forward_west_strobe;
  assign word_data = forward_west_data;
  assign word_time = time_west;

endmodule
