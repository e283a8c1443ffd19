// Twiddle table generator by CORDIC

module twiddle_generator (
  input  logic        clk,
  input  logic        rst,
  output logic        entry_valid,
  output logic [10:0] entry_index,
  output logic [38:0] entry_data,
  output logic        finished
);

  localparam logic signed [22:0] START_X = 23'sd1273502;
  localparam logic [4:0] ITERATIONS = 5'd20;
  localparam logic [10:0] LAST_ENTRY = 11'd2047;

  // Two rotations circulate through a shift stage and an add stage, so that
  // each takes two cycles an iteration while both stages work every cycle.
  logic               started_all;
  logic [10:0]        next_index;

  logic               rotated_busy;
  logic [10:0]        rotated_index;
  logic [4:0]         rotated_iteration;
  logic signed [22:0] rotated_x;
  logic signed [22:0] rotated_y;
  logic signed [24:0] rotated_z;

  logic               prepared_busy;
  logic [10:0]        prepared_index;
  logic [4:0]         prepared_iteration;
  logic signed [22:0] prepared_x;
  logic signed [22:0] prepared_y;
  logic signed [24:0] prepared_z;
  logic signed [22:0] prepared_shifted_x;
  logic signed [22:0] prepared_shifted_y;
  logic [23:0]        prepared_angle;

  logic               rotated_done;
  logic               begin_entry;
  logic [10:0]        input_index;
  logic [4:0]         input_iteration;
  logic signed [22:0] input_x;
  logic signed [22:0] input_y;
  logic signed [24:0] input_z;
  logic signed [18:0] rounded_x;
  logic signed [18:0] rounded_y;

  // Angle of 2**-i in units of 2**-26 turn
  function automatic logic [23:0] arctangent(input logic [4:0] i);
    case (i)
      5'd0:    return 24'd8388608;
      5'd1:    return 24'd4952084;
      5'd2:    return 24'd2616545;
      5'd3:    return 24'd1328199;
      5'd4:    return 24'd666677;
      5'd5:    return 24'd333664;
      5'd6:    return 24'd166872;
      5'd7:    return 24'd83441;
      5'd8:    return 24'd41721;
      5'd9:    return 24'd20861;
      5'd10:   return 24'd10430;
      5'd11:   return 24'd5215;
      5'd12:   return 24'd2608;
      5'd13:   return 24'd1304;
      5'd14:   return 24'd652;
      5'd15:   return 24'd326;
      5'd16:   return 24'd163;
      5'd17:   return 24'd81;
      5'd18:   return 24'd41;
      default: return 24'd20;
    endcase
  endfunction

  // Store a finished rotation and start the next entry in its place
  assign rotated_done = rotated_busy && (rotated_iteration == ITERATIONS);
  assign begin_entry = (!rotated_busy || rotated_done) && !started_all;
  assign input_index = begin_entry ? next_index : rotated_index;
  assign input_iteration = begin_entry ? 5'd0 : rotated_iteration;
  assign input_x = begin_entry ? START_X : rotated_x;
  assign input_y = begin_entry ? 23'sd0 : rotated_y;
  assign input_z = begin_entry ? 25'({next_index, 12'd0}) : rotated_z;
  assign rounded_x = 19'((rotated_x + 23'sd8) >>> 4);
  assign rounded_y = 19'((rotated_y + 23'sd8) >>> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      started_all <= 1'b0;
      next_index <= 11'd0;
      entry_valid <= 1'b0;
      finished <= 1'b0;
      prepared_busy <= 1'b0;
      rotated_busy <= 1'b0;
    end else begin
      if (begin_entry) begin
        next_index <= next_index + 11'd1;
        started_all <= (next_index == LAST_ENTRY);
      end
      entry_valid <= rotated_done;
      finished <= started_all && !prepared_busy && !rotated_busy;
      prepared_busy <= begin_entry || (rotated_busy && !rotated_done);
      rotated_busy <= prepared_busy;
    end
  end

  always_ff @(posedge clk) begin
    entry_index <= rotated_index;
    entry_data <= {1'b0, rounded_x, rounded_y};
  end

  // Shift the coordinates by the iteration number
  always_ff @(posedge clk) begin
    prepared_index <= input_index;
    prepared_iteration <= input_iteration;
    prepared_x <= input_x;
    prepared_y <= input_y;
    prepared_z <= input_z;
    prepared_shifted_x <= input_x >>> input_iteration;
    prepared_shifted_y <= input_y >>> input_iteration;
    prepared_angle <= arctangent(input_iteration);
  end

  // Rotate toward zero angle
  always_ff @(posedge clk) begin
    rotated_index <= prepared_index;
    rotated_iteration <= prepared_iteration + 5'd1;
    if (!prepared_z[24]) begin
      rotated_x <= prepared_x - prepared_shifted_y;
      rotated_y <= prepared_y + prepared_shifted_x;
      rotated_z <= prepared_z - 25'(prepared_angle);
    end else begin
      rotated_x <= prepared_x + prepared_shifted_y;
      rotated_y <= prepared_y - prepared_shifted_x;
      rotated_z <= prepared_z + 25'(prepared_angle);
    end
  end

endmodule
