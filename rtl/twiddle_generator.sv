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
  localparam logic [4:0] LAST_ITERATION = 5'd19;

  typedef enum logic [1:0] {
    STEP_SHIFT,
    STEP_ROTATE,
    STEP_STORE,
    STEP_IDLE
  } step_t;

  step_t              step;
  logic [10:0]        index;
  logic [4:0]         iteration;
  logic signed [22:0] x;
  logic signed [22:0] y;
  logic signed [24:0] z;
  logic signed [22:0] shifted_x;
  logic signed [22:0] shifted_y;
  logic [23:0]        angle;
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

  assign rounded_x = 19'((x + 23'sd8) >>> 4);
  assign rounded_y = 19'((y + 23'sd8) >>> 4);

  // Rotate by one angle in two cycles: shift, then add
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_SHIFT;
      index <= 11'd0;
      iteration <= 5'd0;
      x <= START_X;
      y <= 23'sd0;
      z <= 25'sd0;
      entry_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      entry_valid <= 1'b0;
      case (step)
        STEP_SHIFT: begin
          shifted_x <= x >>> iteration;
          shifted_y <= y >>> iteration;
          angle <= arctangent(iteration);
          step <= STEP_ROTATE;
        end
        STEP_ROTATE: begin
          if (!z[24]) begin
            x <= x - shifted_y;
            y <= y + shifted_x;
            z <= z - 25'(angle);
          end else begin
            x <= x + shifted_y;
            y <= y - shifted_x;
            z <= z + 25'(angle);
          end
          iteration <= iteration + 5'd1;
          step <= (iteration == LAST_ITERATION) ? STEP_STORE : STEP_SHIFT;
        end
        STEP_STORE: begin
          entry_valid <= 1'b1;
          entry_index <= index;
          entry_data <= {1'b0, rounded_x, rounded_y};
          index <= index + 11'd1;
          iteration <= 5'd0;
          x <= START_X;
          y <= 23'sd0;
          z <= 25'({index + 11'd1, 12'd0});
          step <= (index == 11'd2047) ? STEP_IDLE : STEP_SHIFT;
        end
        default: begin
          finished <= 1'b1;
        end
      endcase
    end
  end

endmodule
