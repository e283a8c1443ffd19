// Twiddle table, lookup and powers

module twiddle (
  input  logic        clk,
  input  logic        rst,
  output logic        table_ready,

  input  logic        lookup_valid,
  input  logic [11:0] lookup_index,
  output logic [37:0] twiddle_1,
  output logic [37:0] twiddle_2,
  output logic [37:0] twiddle_3,

  output logic        table_enable,
  output logic        table_write,
  output logic [10:0] table_address,
  output logic [38:0] table_write_data,
  input  logic [38:0] table_read_data
);

  localparam logic signed [18:0] ONE = 19'sd131072;
  localparam logic signed [18:0] DIAGONAL = 19'sd92682;

  // Where W**k comes from: the table entry, the entry at 4096 - k with cosine
  // and sine exchanged, the diagonal constant, or exactly 1 for k = 0
  typedef enum logic [1:0] {
    SOURCE_ENTRY,
    SOURCE_MIRROR,
    SOURCE_DIAGONAL,
    SOURCE_ONE
  } source_t;

  logic               entry_valid;
  logic [10:0]        entry_index;
  logic [38:0]        entry_data;
  logic               generator_finished;

  source_t            lookup_source;
  source_t            source [3];
  logic signed [18:0] table_cosine;
  logic signed [18:0] table_sine;
  logic signed [18:0] first_re;
  logic signed [18:0] first_im;
  logic signed [18:0] square_re;
  logic signed [18:0] square_im;
  logic signed [18:0] cube_re;
  logic signed [18:0] cube_im;
  logic [7:0][37:0]   first_delay;
  logic [3:0][37:0]   square_delay;

  twiddle_generator generator (
    .clk         (clk),
    .rst         (rst),
    .entry_valid (entry_valid),
    .entry_index (entry_index),
    .entry_data  (entry_data),
    .finished    (generator_finished)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= generator_finished;
    end
  end

  // Fold the index into the eighth wave
  always_comb begin
    if (lookup_index == 12'd0) begin
      lookup_source = SOURCE_ONE;
    end else if (lookup_index == 12'd2048) begin
      lookup_source = SOURCE_DIAGONAL;
    end else if (lookup_index[11]) begin
      lookup_source = SOURCE_MIRROR;
    end else begin
      lookup_source = SOURCE_ENTRY;
    end
  end

  // Register the table requests at the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= entry_valid || (lookup_valid && (lookup_source == SOURCE_ENTRY || lookup_source == SOURCE_MIRROR));
      table_write <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      table_address <= entry_index;
      table_write_data <= entry_data;
    end else if (lookup_valid) begin
      table_address <= lookup_index[11] ? 11'(-lookup_index) : lookup_index[10:0];
    end
  end

  // Follow the source to the pin register
  always_ff @(posedge clk) begin
    source[0] <= lookup_source;
    source[1] <= source[0];
    source[2] <= source[1];
  end

  // Form W**k
  assign table_cosine = table_read_data[37:19];
  assign table_sine = table_read_data[18:0];

  always_ff @(posedge clk) begin
    case (source[2])
      SOURCE_ENTRY: begin
        first_re <= table_cosine;
        first_im <= -table_sine;
      end
      SOURCE_MIRROR: begin
        first_re <= table_sine;
        first_im <= -table_cosine;
      end
      SOURCE_DIAGONAL: begin
        first_re <= DIAGONAL;
        first_im <= -DIAGONAL;
      end
      default: begin
        first_re <= ONE;
        first_im <= 19'sd0;
      end
    endcase
  end

  // Form W**2k and W**3k
  complex_square square (
    .clk       (clk),
    .value_re  (first_re),
    .value_im  (first_im),
    .square_re (square_re),
    .square_im (square_im)
  );

  complex_multiplier cube (
    .clk        (clk),
    .left_re    (square_re),
    .left_im    (square_im),
    .right_re   (first_delay[3][37:19]),
    .right_im   (first_delay[3][18:0]),
    .product_re (cube_re),
    .product_im (cube_im)
  );

  // Align the three powers
  always_ff @(posedge clk) begin
    first_delay <= {first_delay[6:0], first_re, first_im};
    square_delay <= {square_delay[2:0], square_re, square_im};
  end

  assign twiddle_1 = first_delay[7];
  assign twiddle_2 = square_delay[3];
  assign twiddle_3 = {cube_re, cube_im};

endmodule
