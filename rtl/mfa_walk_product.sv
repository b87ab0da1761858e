// Radix-4 Booth product of the walk's scale and a factor, with two more
// rows, modulo 2^WIDTH. Each Booth row has its sign bit inverted in place of
// a sign extension, and the constant that this takes off goes in the upper
// bits of the row that carries the negated rows' +1.

module mfa_walk_product #(
  parameter int FACTOR = 15,
  parameter int DIGITS = 5,
  parameter int WIDTH = 22
) (
  input  logic signed [FACTOR-1:0] factor,
  input  logic [DIGITS-1:0]        negate,
  input  logic [DIGITS-1:0]        single,
  input  logic [DIGITS-1:0]        double,
  input  logic [WIDTH-1:0]         first_row,
  input  logic [WIDTH-1:0]         second_row,
  output logic [WIDTH-1:0]         sum
);

  localparam int ROWS = DIGITS + 3;

  function automatic int row_count(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (row_count(levels) > 2)
      levels++;
    return levels;
  endfunction

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int k = 0; k < DIGITS; k++)
      if (FACTOR + 2 * k < WIDTH)
        offset = offset - (WIDTH'(1) << (FACTOR + 2 * k));
    return offset;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS + 1][ROWS];
  logic [WIDTH-1:0] carry_in;

  // Booth rows
  for (genvar k = 0; k < DIGITS; k++) begin : g_row
    logic signed [FACTOR:0] multiple;
    logic        [FACTOR:0] row;

    assign multiple = single[k] ? (FACTOR + 1)'(factor) : double[k] ? {factor, 1'b0} : '0;
    assign row = multiple ^ {(FACTOR + 1){negate[k]}};
    assign tree[0][k] = WIDTH'({~row[FACTOR], row[FACTOR-1:0]}) << (2 * k);
  end

  always_comb begin
    carry_in = sign_offset();
    for (int k = 0; k < DIGITS; k++)
      carry_in[2 * k] = negate[k];
  end

  assign tree[0][DIGITS] = first_row;
  assign tree[0][DIGITS + 1] = second_row;
  assign tree[0][DIGITS + 2] = carry_in;

  // Carry-save tree
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = row_count(l) / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = tree[l][3 * g];
      assign b = tree[l][3 * g + 1];
      assign c = tree[l][3 * g + 2];
      assign tree[l + 1][2 * g] = a ^ b ^ c;
      assign tree[l + 1][2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < row_count(l); r++) begin : g_pass
      assign tree[l + 1][r - GROUPS] = tree[l][r];
    end
  end

  // Sklansky adder for the two rows left. Its group carries are kept
  // through mapping, as in the NCO, because ABC otherwise turns it back into
  // a ripple adder that takes most of the cycle at 28 bits.
  localparam int ADD_LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] augend;
  logic [WIDTH-1:0] addend;
  logic [WIDTH-1:0] propagate [ADD_LEVELS + 1];
  (* keep *) logic [WIDTH-1:0] carry [ADD_LEVELS + 1];

  assign augend = tree[LEVELS][0];
  assign addend = tree[LEVELS][1];
  assign propagate[0] = augend ^ addend;
  assign carry[0] = augend & addend;

  for (genvar l = 0; l < ADD_LEVELS; l++) begin : g_add
    for (genvar k = 0; k < WIDTH; k++) begin : g_bit
      localparam int SOURCE = (k & ~((2 << l) - 1)) + (1 << l) - 1;

      if ((k & (1 << l)) != 0) begin : g_merge
        assign carry[l + 1][k] = carry[l][k] | (propagate[l][k] & carry[l][SOURCE]);
        assign propagate[l + 1][k] = propagate[l][k] & propagate[l][SOURCE];
      end else begin : g_keep
        assign carry[l + 1][k] = carry[l][k];
        assign propagate[l + 1][k] = propagate[l][k];
      end
    end
  end

  assign sum = propagate[0] ^ {carry[ADD_LEVELS][WIDTH-2:0], 1'b0};

endmodule
