// Vectoring CORDIC, phase and magnitude of one sample
//
// The vector is folded into the right half plane and then turned onto the
// positive x axis in 12 iterations, four in each of three registered stages.
// The angle accumulator z counts 2^-16 turn and is rounded to the 12-bit
// phase t in the last stage, next to the magnitude. Each iteration adds the
// angle of the iteration before it to z, so the angle adds stay one iteration
// behind the sign of y, which is the critical path.
module mfa_cordic (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic        [11:0] t,
  output logic        [11:0] mag
);

  localparam int ITERATIONS = 12;
  localparam int STAGE_ITERATIONS = 4;

  // round(atan(2^-i) / 2pi * 65536)
  localparam logic [15:0] ANGLE [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };

  // Over all 2^32 inputs x stays in [0, 76312] and the result of iteration i
  // fits in Y_WIDTH[i] bits, so its y add is done modulo 2^Y_WIDTH[i] (checked
  // exhaustively by the unit test). Keeping y narrow shortens the carry path
  // to its sign.
  localparam int Y_WIDTH [ITERATIONS] = '{16, 16, 15, 14, 14, 13, 12, 11, 10, 9, 8, 7};

  logic        [16:0] x_in [3];
  logic signed [15:0] y_in [3];
  logic        [15:0] z_in [3];
  logic        [16:0] x_out [3];
  logic signed [15:0] y_out [3];
  logic        [15:0] z_out [3];
  logic               last_negative [3];

  logic        [16:0] x_stage [2];
  logic signed [13:0] y_stage_1;
  logic signed [10:0] y_stage_2;
  logic        [15:0] z_stage [2];
  logic               negative_stage [2];

  // pre-rotation into the right half plane
  logic               left;
  logic signed [16:0] i_negated;
  logic signed [16:0] q_negated;

  assign left = in_i[15];
  assign i_negated = -17'(in_i);
  assign q_negated = -17'(in_q);

  always_comb begin
    if (left) begin
      x_in[0] = 17'(sat16(i_negated));
      y_in[0] = sat16(q_negated);
      z_in[0] = 16'h8000;
    end else begin
      x_in[0] = 17'(in_i);
      y_in[0] = in_q;
      z_in[0] = 16'h0000;
    end
  end

  assign x_in[1] = x_stage[0];
  assign y_in[1] = 16'(y_stage_1);
  assign z_in[1] = z_stage[0];
  assign x_in[2] = x_stage[1];
  assign y_in[2] = 16'(y_stage_2);

  assign z_in[2] = z_stage[1];

  // iterations, add or subtract chosen by the sign of y
  for (genvar s = 0; s < 3; s++) begin : g_stage
    for (genvar n = 0; n < STAGE_ITERATIONS; n++) begin : g_iteration
      localparam int I = s * STAGE_ITERATIONS + n;
      localparam int W = Y_WIDTH[I];

      logic        [16:0] x;
      logic signed [15:0] y;
      logic        [15:0] z;
      logic        [16:0] x_next;
      logic signed [15:0] y_next;
      logic        [15:0] z_next;

      if (n == 0) begin : g_entry
        assign x = x_in[s];
        assign y = y_in[s];
        assign z = z_in[s];
      end else begin : g_chain
        assign x = g_iteration[n - 1].x_next;
        assign y = g_iteration[n - 1].y_next;
        assign z = g_iteration[n - 1].z_next;
      end

      // angle of the previous iteration
      if (I == 0) begin : g_no_angle
        assign z_next = z;
      end else if (n == 0) begin : g_stage_angle
        assign z_next = z + (negative_stage[s - 1] ? -ANGLE[I - 1] : ANGLE[I - 1]);
      end else begin : g_angle
        assign z_next = z + (g_iteration[n - 1].negative ? -ANGLE[I - 1] : ANGLE[I - 1]);
      end

      logic               negative;
      logic               positive;
      logic        [16:0] x_shifted;
      logic signed [15:0] y_shifted;
      logic        [16:0] y_sum;

      assign negative = y[15];
      assign positive = ~y[15];
      assign x_shifted = x >> I;
      assign y_shifted = y >>> I;
      assign y_sum = prefix_add(17'(y), x_shifted ^ {17{positive}}, positive);

      assign x_next = prefix_add(x, 17'(y_shifted) ^ {17{negative}}, negative);
      assign y_next = 16'(signed'(y_sum[W - 1:0]));
    end

    assign x_out[s] = g_iteration[STAGE_ITERATIONS - 1].x_next;
    assign y_out[s] = g_iteration[STAGE_ITERATIONS - 1].y_next;
    assign z_out[s] = g_iteration[STAGE_ITERATIONS - 1].z_next;
    assign last_negative[s] = g_iteration[STAGE_ITERATIONS - 1].negative;
  end

  // last angle and rounding of t, with both sums ready before the last sign
  logic [15:0] z_plus;
  logic [15:0] z_minus;

  assign z_plus = z_out[2] + 16'd8 + ANGLE[ITERATIONS - 1];
  assign z_minus = z_out[2] + 16'd8 - ANGLE[ITERATIONS - 1];

  // stage registers
  always_ff @(posedge clk) begin
    x_stage[0] <= x_out[0];
    y_stage_1 <= y_out[0][13:0];
    z_stage[0] <= z_out[0];
    negative_stage[0] <= last_negative[0];
    x_stage[1] <= x_out[1];
    y_stage_2 <= y_out[1][10:0];
    z_stage[1] <= z_out[1];
    negative_stage[1] <= last_negative[1];
    t <= last_negative[2] ? z_minus[15:4] : z_plus[15:4];
    mag <= x_out[2][16:5];
  end

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Kogge-Stone adder. The iterations are written with it because the
  // default adder mapping gave a carry path about 0.3 ns longer.
  function automatic logic [16:0] prefix_add(input logic [16:0] a, input logic [16:0] b, input logic carry);
    logic [16:0] half_sum;
    logic [16:0] group_generate;
    logic [16:0] group_propagate;

    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry);
    for (int distance = 1; distance < 17; distance = distance * 2) begin
      for (int k = 16; k >= distance; k--) begin
        group_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k - distance]);
        group_propagate[k] = group_propagate[k] & group_propagate[k - distance];
      end
    end
    return half_sum ^ {group_generate[15:0], carry};
  endfunction

endmodule
