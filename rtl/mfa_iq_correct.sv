// I/Q imbalance and DC-offset correction of a sample pair
//
// I has its DC estimate removed, and Q is replaced by the matrix row
// [p 1+gc] applied to the stored sample, with the offset of Q taken off
// after the matrix. The Booth digits of the upper 8 bits of p and gc, the
// offset of I and a constant row holding -64 dc_q and the rows' sign
// corrections are formed from the estimates a cycle ahead and held, so the
// sample takes one carry-save tree of ten rows, one carry-propagate add and
// the saturation. The four estimates are adapted by sign-sign LMS from the
// carrier phase error and the raw CORDIC phase of the even sample that
// error was measured on.
module mfa_iq_correct #(
  parameter int ACS_UNITS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_start,
  input  logic               pass_num,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic        [31:0] in_even,
  input  logic        [31:0] in_odd,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic        [31:0] out_even,
  output logic        [31:0] out_odd,

  input  logic        [11:9] raw_t,
  input  logic               lp_valid,
  input  logic signed [11:0] lp_e,

  output logic signed [15:0] dc_i,
  output logic signed [15:0] dc_q,
  output logic signed [11:0] p,
  output logic signed [11:0] gc
);

  // rows left after each carry-save level
  function automatic int row_count(input int level);
    case (level)
      0: return 10;
      1: return 7;
      2: return 5;
      3: return 4;
      4: return 3;
      default: return 2;
    endcase
  endfunction

  localparam int DC_STEP = 64;
  localparam int IQ_STEP = 64;

  logic signed [19:0] dc_i_acc;
  logic signed [19:0] dc_q_acc;
  logic signed [15:0] p_acc;
  logic signed [15:0] gc_acc;

  assign dc_i = dc_i_acc[19:4];
  assign dc_q = dc_q_acc[19:4];
  assign p = p_acc[15:4];
  assign gc = gc_acc[15:4];

  // Radix-4 Booth digits of the applied coefficients
  logic [3:0] negate_next [2];
  logic [3:0] single_next [2];
  logic [3:0] double_next [2];

  for (genvar c = 0; c < 2; c++) begin : g_coefficient
    logic [8:0] bits;

    assign bits = {c == 0 ? p_acc[15:8] : gc_acc[15:8], 1'b0};

    for (genvar k = 0; k < 4; k++) begin : g_digit
      assign negate_next[c][k] = bits[2 * k + 2];
      assign single_next[c][k] = bits[2 * k + 1] ^ bits[2 * k];
      assign double_next[c][k] = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k])
                                 | (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
    end
  end

  // Constant row. Each Booth row and the row of 64 Q have their sign bit
  // inverted in place of a sign extension, which adds 2^(12+2k) to Booth
  // row k and 2^21 to the Q row. These come off here, and the +1 of every
  // negated Booth row goes in.
  localparam logic [23:0] SIGN_OFFSET = 24'(-2 * ((1 << 12) + (1 << 14) + (1 << 16) + (1 << 18)) - (1 << 21));

  logic [7:0]         negate_ones;
  logic signed [23:0] dc_q_row;
  logic [23:0]        constant_next;

  for (genvar k = 0; k < 4; k++) begin : g_negate_ones
    assign negate_ones[2 * k] = negate_next[0][k] ^ negate_next[1][k];
    assign negate_ones[2 * k + 1] = negate_next[0][k] & negate_next[1][k];
  end

  assign dc_q_row = 24'(dc_q) <<< 6;
  assign constant_next = SIGN_OFFSET - dc_q_row + 24'(negate_ones);

  // The row lies between -4,890,560 and -696,065, so bit 23 is always set
  // and only bits 22:0 are held. A constant flop has no match in the
  // netlist.

  // held for the next cycle's samples, no enable
  logic [3:0]         negate [2];
  logic [3:0]         single [2];
  logic [3:0]         double [2];
  logic [22:0]        constant_row;
  logic signed [15:0] dc_i_held;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      negate[c] <= negate_next[c];
      single[c] <= single_next[c];
      double[c] <= double_next[c];
    end
    constant_row <= constant_next[22:0];
    dc_i_held <= dc_i;
  end

  // sample path
  logic [31:0] corrected [2];

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic [31:0] sample;

    assign sample = (s == 0) ? in_even : in_odd;

    // I less its offset
    logic signed [15:0] i2;

    assign i2 = saturate(17'(signed'(sample[31:16])) - 17'(dc_i_held));

    // Booth rows of pa (I >>> 4) and ga (Q >>> 4)
    logic signed [11:0] factor [2];

    assign factor[0] = sample[31:20];
    assign factor[1] = sample[15:4];

    logic [23:0] tree [6][10];

    for (genvar c = 0; c < 2; c++) begin : g_product
      for (genvar k = 0; k < 4; k++) begin : g_row
        logic signed [12:0] multiple;
        logic        [12:0] row;

        assign multiple = single[c][k] ? 13'(factor[c]) : double[c][k] ? {factor[c], 1'b0} : 13'sd0;
        assign row = multiple ^ {13{negate[c][k]}};
        assign tree[0][4 * c + k] = 24'({~row[12], row[11:0]}) << (2 * k);
      end
    end

    // 64 Q and the held constant
    assign tree[0][8] = 24'({~sample[15], sample[14:0]}) << 6;
    assign tree[0][9] = {1'b1, constant_row};

    // carry-save tree, 10 rows to 2 in five levels
    for (genvar l = 0; l < 5; l++) begin : g_level
      localparam int GROUPS = row_count(l) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [23:0] a;
        logic [23:0] b;
        logic [23:0] c;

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

    // The rows hold the sum modulo 2^24, which is wide enough for it, so
    // the corrected Q is bits 23:6 of their sum.
    logic [23:0] sum;

    assign sum = tree[5][0] + tree[5][1];
    assign corrected[s] = {i2, saturate_sum(sum[23:6])};
  end

  always_ff @(posedge clk) begin
    out_even <= corrected[0];
    out_odd <= corrected[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
    end
  end

  // The error of step j arrives six cycles after the last CORDIC stage
  // formed the raw phase of the even sample of pair j+1, seven with 8 ACS
  // units, so only its top three bits are kept that long. The line counts
  // cycles, not pairs, so it runs on past the last pair of a pass.
  localparam int RAW_T_DELAY = ACS_UNITS == 16 ? 6 : 7;

  logic [11:9] raw_t_delay [RAW_T_DELAY];

  always_ff @(posedge clk) begin
    raw_t_delay[0] <= raw_t;
    for (int n = 1; n < RAW_T_DELAY; n++) begin
      raw_t_delay[n] <= raw_t_delay[n - 1];
    end
  end

  // sign-sign LMS update
  logic [11:9] t;
  logic        update;
  logic        dc_i_down;
  logic        dc_q_down;
  logic        gc_down;
  logic        p_down;

  assign t = raw_t_delay[RAW_T_DELAY - 1];
  assign update = lp_valid && lp_e != 12'sd0;
  assign dc_i_down = lp_e[11] == t[11];
  assign dc_q_down = lp_e[11] != (t[11] ^ t[10]);
  assign gc_down = lp_e[11] == t[10];
  assign p_down = lp_e[11] == (t[10] ^ t[9]);

  // Both steps are taken from the registers ahead of the error, which only
  // selects between them.
  logic signed [19:0] dc_i_up_step;
  logic signed [19:0] dc_i_down_step;
  logic signed [19:0] dc_q_up_step;
  logic signed [19:0] dc_q_down_step;
  logic signed [15:0] gc_up_step;
  logic signed [15:0] gc_down_step;
  logic signed [15:0] p_up_step;
  logic signed [15:0] p_down_step;

  assign dc_i_up_step = sat20(21'(dc_i_acc) + 21'(DC_STEP));
  assign dc_i_down_step = sat20(21'(dc_i_acc) - 21'(DC_STEP));
  assign dc_q_up_step = sat20(21'(dc_q_acc) + 21'(DC_STEP));
  assign dc_q_down_step = sat20(21'(dc_q_acc) - 21'(DC_STEP));
  assign gc_up_step = sat16(17'(gc_acc) + 17'(IQ_STEP));
  assign gc_down_step = sat16(17'(gc_acc) - 17'(IQ_STEP));
  assign p_up_step = sat16(17'(p_acc) + 17'(IQ_STEP));
  assign p_down_step = sat16(17'(p_acc) - 17'(IQ_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_i_acc <= '0;
      dc_q_acc <= '0;
      gc_acc <= '0;
      p_acc <= '0;
    end else if (pass_start && !pass_num) begin
      dc_i_acc <= '0;
      dc_q_acc <= '0;
      gc_acc <= '0;
      p_acc <= '0;
    end else if (update) begin
      dc_i_acc <= dc_i_down ? dc_i_down_step : dc_i_up_step;
      dc_q_acc <= dc_q_down ? dc_q_down_step : dc_q_up_step;
      gc_acc <= gc_down ? gc_down_step : gc_up_step;
      p_acc <= p_down ? p_down_step : p_up_step;
    end
  end

  function automatic logic signed [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{value[15]}}};
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] saturate_sum(input logic [17:0] value);
    if (value[17:15] != 3'b000 && value[17:15] != 3'b111) begin
      return {value[17], {15{~value[17]}}};
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [20:0] value);
    if (value > 21'sd524287) begin
      return 20'sh7ffff;
    end
    if (value < -21'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

endmodule
