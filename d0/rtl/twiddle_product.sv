// Butterfly term times twiddle

module twiddle_product (
  input  logic               clk,
  input  logic signed [9:0]  value_re,
  input  logic signed [9:0]  value_im,
  input  logic signed [10:0] value_sum,
  input  logic signed [18:0] twiddle_re,
  input  logic signed [19:0] twiddle_sum,
  input  logic signed [19:0] twiddle_difference,
  output logic signed [27:0] product_re,
  output logic signed [27:0] product_im
);

  // Three real products: k1 = Wr (xr + xi), k2 = xr (Wi - Wr), k3 = xi (Wr + Wi);
  // re = k1 - k3 and im = k1 + k2. Each product is formed from four pieces,
  // the term times a 5-bit field of the twiddle operand (the top one signed).
  // The pieces of each part are reduced to two rows without carries, and the
  // rows are added in 14-bit segments over two stages. The sums wrap at 28
  // bits, where the product always fits.
  localparam int WIDTH = 28;
  localparam int FIELDS = 4;
  localparam int ROWS = 2 * FIELDS + 1;

  // One for each negated piece
  localparam logic [WIDTH-1:0] REAL_CONSTANT = WIDTH'(FIELDS);

  typedef logic [WIDTH-1:0] row_t;

  logic signed [16:0] first [FIELDS];
  logic signed [16:0] second [FIELDS];
  logic signed [16:0] third [FIELDS];

  row_t        real_rows [ROWS];
  row_t        imaginary_rows [ROWS];
  row_t        real_sum;
  row_t        real_carry;
  row_t        imaginary_sum;
  row_t        imaginary_carry;

  logic [14:0] real_lower;
  logic [13:0] real_upper [2];
  logic [14:0] imaginary_lower;
  logic [13:0] imaginary_upper [2];

  // Field i of the twiddle operand times the term
  function automatic logic signed [16:0] piece(input logic signed [10:0] value,
                                               input logic signed [19:0] twiddle, input int i);
    logic signed [5:0] field;
    field = (i == FIELDS - 1) ? 6'($signed(twiddle[19:15])) : $signed({1'b0, twiddle[5 * i +: 5]});
    return 17'(value) * 17'(field);
  endfunction

  function automatic row_t weighted(input logic signed [16:0] value, input int i);
    return row_t'(WIDTH'(value)) << (5 * i);
  endfunction

  // Reduce the rows to a sum row and a carry row with full adders
  function automatic logic [1:0][WIDTH-1:0] carry_save(input row_t rows [ROWS]);
    row_t work [ROWS];
    row_t next [ROWS];
    int   left;
    int   kept;
    work = rows;
    next = rows;
    left = ROWS;
    for (int level = 0; level < 6; level++) begin
      if (left > 2) begin
        kept = 0;
        for (int i = 0; i < ROWS / 3; i++) begin
          if (3 * i + 2 < left) begin
            next[kept] = work[3 * i] ^ work[3 * i + 1] ^ work[3 * i + 2];
            next[kept + 1] = ((work[3 * i] & work[3 * i + 1]) | (work[3 * i] & work[3 * i + 2])
                              | (work[3 * i + 1] & work[3 * i + 2])) << 1;
            kept += 2;
          end
        end
        for (int i = 0; i < 2; i++) begin
          if (3 * (left / 3) + i < left) begin
            next[kept] = work[3 * (left / 3) + i];
            kept += 1;
          end
        end
        work = next;
        left = kept;
      end
    end
    return {work[1], work[0]};
  endfunction

  // Form the pieces
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIELDS; i++) begin
      first[i] <= piece(value_sum, 20'(twiddle_re), i);
      second[i] <= piece(11'(value_re), twiddle_difference, i);
      third[i] <= piece(11'(value_im), twiddle_sum, i);
    end
  end

  // Reduce the pieces to two rows
  always_comb begin
    for (int i = 0; i < FIELDS; i++) begin
      real_rows[i] = weighted(first[i], i);
      real_rows[FIELDS + i] = ~weighted(third[i], i);
      imaginary_rows[i] = weighted(first[i], i);
      imaginary_rows[FIELDS + i] = weighted(second[i], i);
    end
    real_rows[2 * FIELDS] = REAL_CONSTANT;
    imaginary_rows[2 * FIELDS] = '0;
  end

  always_ff @(posedge clk) begin
    {real_carry, real_sum} <= carry_save(real_rows);
    {imaginary_carry, imaginary_sum} <= carry_save(imaginary_rows);
  end

  // Add the segments, the upper one for both carries in
  always_ff @(posedge clk) begin
    real_lower <= 15'(real_sum[13:0]) + 15'(real_carry[13:0]);
    imaginary_lower <= 15'(imaginary_sum[13:0]) + 15'(imaginary_carry[13:0]);
    for (int c = 0; c < 2; c++) begin
      real_upper[c] <= real_sum[27:14] + real_carry[27:14] + 14'(c);
      imaginary_upper[c] <= imaginary_sum[27:14] + imaginary_carry[27:14] + 14'(c);
    end
  end

  // Join the segments
  always_ff @(posedge clk) begin
    product_re <= {real_upper[real_lower[14]], real_lower[13:0]};
    product_im <= {imaginary_upper[imaginary_lower[14]], imaginary_lower[13:0]};
  end

endmodule
