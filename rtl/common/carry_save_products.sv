// Sum of two signed products and an addend, left as a carry-save pair.
// Each multiplier bit selects one row of its multiplicand, and a Wallace tree of full adders
// reduces the rows to two vectors whose sum, modulo 2^WIDTH, is the result. The final add is
// left to the next pipeline stage.
module carry_save_products #(
  parameter int MULTIPLIER_WIDTH = 12,
  parameter int MULTIPLICAND_WIDTH = 17,
  parameter int WIDTH = 32,
  // bit p set: product p is subtracted
  parameter logic [1:0] NEGATE = 2'b00
) (
  input  logic [1:0][MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [WIDTH-1:0]                   addend,
  output logic [WIDTH-1:0]                   sum,
  output logic [WIDTH-1:0]                   carry
);

  localparam int TOP = MULTIPLIER_WIDTH - 1;
  localparam int PRODUCT_ROWS = 2 * MULTIPLIER_WIDTH;
  localparam bit SHARED_ROW = MULTIPLIER_WIDTH <= MULTIPLICAND_WIDTH;
  localparam int ROWS = SHARED_ROW ? PRODUCT_ROWS + 2 : PRODUCT_ROWS + 3;

  // rows entering a level of full adders when the addend joins at level insert
  function automatic int rows_at(input int level, input int insert);
    int count;
    count = (insert == 0) ? ROWS + 1 : ROWS;
    for (int step = 1; step <= level; step++) begin
      count = count - count / 3;
      if (step == insert) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int level_count(input int insert);
    for (int level = insert; level < 4 * ROWS; level++) begin
      if (rows_at(level, insert) <= 2) begin
        return level;
      end
    end
    return 4 * ROWS;
  endfunction

  // The addend comes through a select and arrives late, so it joins the tree at the
  // deepest level that still needs no extra level of adders.
  function automatic int addend_level();
    int deepest;
    deepest = 0;
    for (int insert = 1; insert <= level_count(0); insert++) begin
      if (level_count(insert) == level_count(0)) begin
        deepest = insert;
      end
    end
    return deepest;
  endfunction

  localparam int INSERT = addend_level();
  localparam int LEVELS = level_count(INSERT);

  // Every row has its sign bit inverted, which adds 2^s at its sign position s. The sum of
  // the matching -2^s is this constant. It is a multiple of 2^MULTIPLICAND_WIDTH, so it
  // shares a row with correction bits, which lie below MULTIPLIER_WIDTH, unless the
  // multiplier is the wider operand.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int row = 0; row < PRODUCT_ROWS; row++) begin
      total = total - (WIDTH'(1) << (row % MULTIPLIER_WIDTH + MULTIPLICAND_WIDTH - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] first,
                                                input logic [WIDTH-1:0] second,
                                                input logic [WIDTH-1:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  // partial products
  // Row k of a product x b carries x_k b 2^k, or -x_k b 2^k for the multiplier's sign bit and
  // for every bit of a subtracted product. A negative row is x_k ~b plus x_k at bit k.
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][MULTIPLIER_WIDTH-1:0] correction;

  for (genvar product = 0; product < 2; product++) begin : g_product
    for (genvar bit_index = 0; bit_index < MULTIPLIER_WIDTH; bit_index++) begin : g_row
      localparam logic NEGATIVE = NEGATE[product] ^ (bit_index == TOP);
      logic [MULTIPLICAND_WIDTH-1:0] selected;

      assign selected = !multiplier[product][bit_index] ? '0
                        : NEGATIVE ? ~multiplicand[product] : multiplicand[product];
      assign rows[product * MULTIPLIER_WIDTH + bit_index]
        = WIDTH'({!selected[MULTIPLICAND_WIDTH-1], selected[MULTIPLICAND_WIDTH-2:0]}) << bit_index;
      assign correction[product][bit_index] = NEGATIVE && multiplier[product][bit_index];
    end
  end

  assign rows[PRODUCT_ROWS] = WIDTH'(correction[0]);

  if (SHARED_ROW) begin : g_shared
    assign rows[PRODUCT_ROWS + 1] = SIGN_CONSTANT | WIDTH'(correction[1]);
  end else begin : g_separate
    assign rows[PRODUCT_ROWS + 1] = WIDTH'(correction[1]);
    assign rows[PRODUCT_ROWS + 2] = SIGN_CONSTANT;
  end

  // reduction, three rows into two per full adder
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level, INSERT);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_inputs
      assign row[ROWS-1:0] = rows;
    end else begin : g_adders
      localparam int ABOVE = rows_at(level - 1, INSERT);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level - 1].row[3 * group];
        assign second = g_level[level - 1].row[3 * group + 1];
        assign third = g_level[level - 1].row[3 * group + 2];
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = majority(first, second, third) << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign row[2 * GROUPS + rest] = g_level[level - 1].row[3 * GROUPS + rest];
      end
    end

    if (level == INSERT) begin : g_addend
      assign row[COUNT-1] = addend;
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
