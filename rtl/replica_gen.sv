// Replica code and BOC(1,1) subcarrier generator

module replica_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [3:0]   satellite,
  input  logic         twist,
  output logic         code_read_enable,
  output logic [7:0]   code_read_address,
  input  logic [255:0] code_read_data,
  output logic         replica_begin,
  output logic         replica_valid,
  output logic [10:0]  replica_word,
  output logic [127:0] replica_data,
  output logic         replica_done
);

  // Chip position advance for 8 samples, 1023 in units of 1/512 chip
  localparam logic [20:0] POSITION_STEP = 21'd1023;

  logic [3:0]        satellite_held;
  logic              loading;
  logic              request_next;
  logic              code_read_to_next;
  logic [2:0]        return_pipe;
  logic [2:0]        return_to_next_pipe;
  logic              window_ready;
  logic [255:0]      current_word;
  logic [255:0]      next_word;
  logic [3:0]        window_index;
  logic [257:0]      window_extended;

  logic              position_valid;
  logic [20:0]       position;
  logic [10:0]       position_word;
  logic              advance;

  logic              chip_valid;
  logic [10:0]       chip_word;
  logic [7:0]        chip_index;
  logic [7:0][1:0]   chip_offset;
  logic [7:0]        chip_parity;
  logic [7:0][13:0]  lane_position;

  logic              slice_valid;
  logic [10:0]       slice_word;
  logic [17:0]       slice_bits;
  logic [3:0]        slice_index;
  logic [7:0][1:0]   slice_offset;
  logic [7:0]        slice_parity;
  logic [2:0]        chip_bits;

  logic              twist_held;
  logic [6:0]        twist_near;
  logic [6:0]        twist_far;
  logic signed [7:0] chip_cos;
  logic signed [7:0] chip_sin;
  logic signed [7:0] slice_cos;
  logic signed [7:0] slice_sin;
  logic signed [7:0] replica_i [8];
  logic signed [7:0] replica_q [8];
  logic              negative [8];

  // Twist magnitude floor(64 * cos(2 * pi * m / 64) + 0.5) over the first quarter turn
  function automatic logic [6:0] twist_magnitude(input logic [4:0] m);
    case (m)
      5'd0, 5'd1: return 7'd64;
      5'd2:       return 7'd63;
      5'd3:       return 7'd61;
      5'd4:       return 7'd59;
      5'd5:       return 7'd56;
      5'd6:       return 7'd53;
      5'd7:       return 7'd49;
      5'd8:       return 7'd45;
      5'd9:       return 7'd41;
      5'd10:      return 7'd36;
      5'd11:      return 7'd30;
      5'd12:      return 7'd24;
      5'd13:      return 7'd19;
      5'd14:      return 7'd12;
      5'd15:      return 7'd6;
      default:    return 7'd0;
    endcase
  endfunction

  // Fetch the first two code words, then one word ahead at each word crossing
  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      request_next <= 1'b0;
      code_read_enable <= 1'b0;
      return_pipe <= 3'd0;
      window_ready <= 1'b0;
    end else begin
      code_read_enable <= 1'b0;
      window_ready <= 1'b0;

      if (start) begin
        twist_held <= twist;
        loading <= 1'b1;
        request_next <= 1'b1;
        code_read_enable <= 1'b1;
        code_read_address <= {satellite, 4'd0};
        code_read_to_next <= 1'b0;
        satellite_held <= satellite;
      end else if (request_next) begin
        request_next <= 1'b0;
        code_read_enable <= 1'b1;
        code_read_address <= {satellite_held, 4'd1};
        code_read_to_next <= 1'b1;
      end else if (advance) begin
        code_read_enable <= 1'b1;
        code_read_address <= {satellite_held, window_index + 4'd2};
        code_read_to_next <= 1'b1;
      end

      return_pipe <= {return_pipe[1:0], code_read_enable};

      // Start the samples once the second word has arrived
      if (loading && return_pipe[2] && return_to_next_pipe[2]) begin
        loading <= 1'b0;
        window_ready <= 1'b1;
      end
    end
  end

  // Mark which window register each read fills
  always_ff @(posedge clk) begin
    return_to_next_pipe <= {return_to_next_pipe[1:0], code_read_to_next};
  end

  // Load or shift the code window
  always_ff @(posedge clk) begin
    if (return_pipe[2] && !return_to_next_pipe[2])
      current_word <= code_read_data;
    else if (advance)
      current_word <= next_word;

    if (return_pipe[2] && return_to_next_pipe[2])
      next_word <= code_read_data;

    if (window_ready)
      window_index <= 4'd0;
    else if (advance)
      window_index <= window_index + 4'd1;
  end

  // Step through the 2048 words
  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
    end else if (window_ready) begin
      position_valid <= 1'b1;
    end else if (position_valid && position_word == 11'd2047) begin
      position_valid <= 1'b0;
    end

    if (window_ready) begin
      position <= 21'd0;
      position_word <= 11'd0;
    end else if (position_valid) begin
      position <= position + POSITION_STEP;
      position_word <= position_word + 11'd1;
    end
  end

  // Advance the window when the first sample of a word enters a new code word
  assign advance = position_valid & (position[20:17] != window_index);

  // Split each lane into a chip offset from the word's first chip and a half-chip parity
  always_comb begin
    for (int j = 0; j < 8; j++)
      lane_position[j] = {2'b00, position[8:0], 3'b000} + 14'(1023 * j);
  end

  always_ff @(posedge clk) begin
    if (rst)
      chip_valid <= 1'b0;
    else
      chip_valid <= position_valid;
    chip_word <= position_word;
    chip_index <= position[16:9];
    for (int j = 0; j < 8; j++) begin
      chip_offset[j] <= lane_position[j][13:12];
      chip_parity[j] <= lane_position[j][11];
    end
  end

  // Select the 18 chips around the first chip
  assign window_extended = {next_word[1:0], current_word};

  always_ff @(posedge clk) begin
    if (rst)
      slice_valid <= 1'b0;
    else
      slice_valid <= chip_valid;
    slice_word <= chip_word;
    slice_bits <= window_extended[{1'b0, chip_index[7:4], 4'b0000} +: 18];
    slice_index <= chip_index[3:0];
    slice_offset <= chip_offset;
    slice_parity <= chip_parity;
  end

  // Look up the twist of h = -1, floor(k / 512) / 64 turn for the samples k of a word
  // The twist makes the h = -1 correlation negacyclic, to match the twisted capture.
  always_comb begin
    twist_near = twist_magnitude({1'b0, chip_word[9:6]});
    twist_far = twist_magnitude(5'd16 - {1'b0, chip_word[9:6]});
    if (!twist_held) begin
      chip_cos = 8'sd64;
      chip_sin = 8'sd0;
    end else if (chip_word[10]) begin
      chip_cos = -signed'({1'b0, twist_far});
      chip_sin = signed'({1'b0, twist_near});
    end else begin
      chip_cos = signed'({1'b0, twist_near});
      chip_sin = signed'({1'b0, twist_far});
    end
  end

  always_ff @(posedge clk) begin
    slice_cos <= chip_cos;
    slice_sin <= chip_sin;
  end

  // Form the sign of each replica point
  assign chip_bits = slice_bits[{1'b0, slice_index} +: 3];

  always_comb begin
    for (int j = 0; j < 8; j++)
      negative[j] = (slice_offset[j][1] ? chip_bits[2] : (slice_offset[j][0] ? chip_bits[1] : chip_bits[0])) ^ slice_parity[j];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replica_begin <= 1'b0;
      replica_valid <= 1'b0;
      replica_done <= 1'b0;
    end else begin
      replica_begin <= chip_valid & (chip_word == 11'd0);
      replica_valid <= slice_valid;
      replica_done <= replica_valid & (replica_word == 11'd2047);
    end
    replica_word <= slice_word;
    for (int j = 0; j < 8; j++) begin
      replica_i[j] <= negative[j] ? -slice_cos : slice_cos;
      replica_q[j] <= negative[j] ? -slice_sin : slice_sin;
    end
  end

  // Drive I and Q of the eight points
  always_comb begin
    for (int j = 0; j < 8; j++)
      replica_data[16 * j +: 16] = {replica_i[j], replica_q[j]};
  end

endmodule
