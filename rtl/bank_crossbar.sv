// Work bank interface and crossbar

module bank_crossbar (
  input  logic               clk,
  input  logic               rst,

  input  logic               load_begin,
  input  logic               load_valid,
  input  logic [10:0]        load_word,
  input  logic [127:0]       load_data,

  input  logic [1:0]         pass_order,
  input  logic               read_valid,
  input  logic [10:0]        read_word,
  input  logic [1:0]         read_slot,
  input  logic               read_gather,
  input  logic               write_valid,
  input  logic [10:0]        write_word,
  input  logic [1:0]         write_slot,

  input  logic               max_clear,
  output logic [7:0]         max_magnitude,

  output logic [7:0]         bank_address,
  output logic [7:0]         bank_enable,
  output logic               bank_write,
  output logic [127:0]       bank_write_data,
  input  logic [7:0][127:0]  bank_read_data,

  output logic               column_valid,
  output logic [63:0]        column_points,
  input  logic [63:0]        result_points,

  output logic               store_valid,
  output logic [127:0]       store_data
);

  // Pass orders: a word per butterfly input, two blocks of stride 4, or
  // eight blocks of stride 1 in a group of four words
  localparam logic [1:0] ORDER_WIDE = 2'd0;
  localparam logic [1:0] ORDER_FOUR = 2'd1;

  logic [10:0]        request_word;
  logic [2:0]         read_bank [3];
  logic               read_row;
  logic [3:0]         read_pipe_valid;
  logic [1:0]         read_pipe_slot [4];
  logic [3:0]         read_pipe_gather;

  logic [127:0]       north_data;
  logic [127:0]       south_data;
  logic [127:0]       read_data;
  logic [2:0][127:0]  gather;
  logic [31:0][15:0]  group_points;
  logic [7:0][63:0]   column;
  logic [7:0]         column_live;
  logic [7:0][63:0]   ordered_columns;

  logic [7:0][63:0]   collector;
  logic [31:0][15:0]  result_group;
  logic [3:0][127:0]  result_words;
  logic [3:1][127:0]  hold;

  logic [127:0]       written_magnitude;
  logic [7:0]         word_magnitude;

  // Position in the group of input j of butterfly b
  function automatic logic [4:0] group_position(input logic [1:0] order, input logic [2:0] b,
                                                input logic [1:0] j);
    case (order)
      ORDER_WIDE: return {j, b};
      ORDER_FOUR: return {b[2], j, b[1:0]};
      default:    return {b, j};
    endcase
  endfunction

  function automatic logic [2:0] source_column(input logic [1:0] order, input logic [4:0] d);
    case (order)
      ORDER_WIDE: return d[2:0];
      ORDER_FOUR: return {d[4], d[1:0]};
      default:    return d[4:2];
    endcase
  endfunction

  function automatic logic [1:0] source_point(input logic [1:0] order, input logic [4:0] d);
    case (order)
      ORDER_WIDE: return d[4:3];
      ORDER_FOUR: return d[3:2];
      default:    return d[1:0];
    endcase
  endfunction

  // Register the bank requests at the macro pins
  assign request_word = load_valid ? load_word : write_valid ? write_word : read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable <= 8'd0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= (load_valid || write_valid || read_valid) ? 8'(1) << request_word[2:0] : 8'd0;
      bank_write <= load_valid || write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid || write_valid || read_valid) begin
      bank_address <= request_word[10:3];
    end
    if (load_valid) begin
      bank_write_data <= load_data;
    end else if (write_valid) begin
      bank_write_data <= (write_slot == 2'd0) ? result_words[0] : hold[write_slot];
    end
  end

  // Follow the read through the macro and the pin register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe_valid <= 4'd0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= read_word[2:0];
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
    read_row <= read_bank[2][2];
    read_pipe_slot[0] <= read_slot;
    read_pipe_gather[0] <= read_gather;
    for (int i = 1; i < 4; i++) begin
      read_pipe_slot[i] <= read_pipe_slot[i - 1];
      read_pipe_gather[i] <= read_pipe_gather[i - 1];
    end
  end

  // Select the bank in two stages: one of four in each row, then the row
  always_ff @(posedge clk) begin
    north_data <= bank_read_data[{1'b0, read_bank[2][1:0]}];
    south_data <= bank_read_data[{1'b1, read_bank[2][1:0]}];
  end

  assign read_data = read_row ? south_data : north_data;

  // Gather the first three words of a group
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (read_pipe_valid[3] && read_pipe_slot[3] == 2'(r)) begin
        gather[r] <= read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= read_pipe_valid[3] && !read_pipe_gather[3];
    end
  end

  assign store_data = gather[0];

  // Order the group into butterfly columns when its fourth word arrives
  assign group_points = {read_data, gather[2], gather[1], gather[0]};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        ordered_columns[b][16 * j +: 16] = group_points[group_position(pass_order, 3'(b), 2'(j))];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe_valid[3] && read_pipe_gather[3] && read_pipe_slot[3] == 2'd3) begin
      column <= ordered_columns;
    end else begin
      column <= {64'd0, column[7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_live <= 8'd0;
    end else if (read_pipe_valid[3] && read_pipe_gather[3] && read_pipe_slot[3] == 2'd3) begin
      column_live <= 8'hFF;
    end else begin
      column_live <= {1'b0, column_live[7:1]};
    end
  end

  assign column_valid = column_live[0];
  assign column_points = column[0];

  // Collect butterfly results, newest in the last column. Results arrive in
  // every cycle of a pass, so the collector shifts without an enable and
  // holds a whole group when the group's first write slot comes up.
  always_ff @(posedge clk) begin
    collector <= {result_points, collector[7:1]};
  end

  // Each group position reads its column and point through the inverse of
  // group_position, so that no element is written by an index computed at
  // run time.
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      result_group[d] = collector[source_column(pass_order, 5'(d))][16 * source_point(pass_order, 5'(d)) +: 16];
    end
  end

  assign result_words = result_group;

  // Hold the last three words of a complete group for their write slots
  always_ff @(posedge clk) begin
    if (write_valid && write_slot == 2'd0) begin
      hold <= result_words[3:1];
    end
  end

  // Track the largest component written since the last clear. An OR of the
  // magnitudes has the bit length of their maximum, which is all the pass
  // shift needs.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      written_magnitude[8 * i +: 8] = bank_write_data[8 * i + 7] ? 8'(-bank_write_data[8 * i +: 8])
                                                                 : bank_write_data[8 * i +: 8];
    end
    word_magnitude = 8'd0;
    for (int i = 0; i < 16; i++) begin
      word_magnitude = word_magnitude | written_magnitude[8 * i +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_begin || max_clear) begin
      max_magnitude <= 8'd0;
    end else if (bank_write) begin
      max_magnitude <= max_magnitude | word_magnitude;
    end
  end

endmodule
