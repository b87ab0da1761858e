// I/Q imbalance and DC-offset correction of a sample pair
//
// Each sample has the DC estimate removed and then goes through the matrix
// [1 0; p 1+gc], so only Q changes. The first stage removes the offset and
// sums the two products of the upper 8 bits of p and gc with the upper 12
// bits of the sample, and the second adds the sum to Q and saturates. The
// four estimates are adapted by sign-sign LMS from the carrier phase error
// and the raw CORDIC phase of the even sample that error was measured on.
module mfa_iq_correct (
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

  // first stage, DC removal and products
  logic signed [7:0] p_applied;
  logic signed [7:0] gc_applied;

  assign p_applied = p_acc[15:8];
  assign gc_applied = gc_acc[15:8];

  logic signed [15:0] i1_even;
  logic signed [15:0] q1_even;
  logic signed [14:0] product_even;
  logic signed [15:0] i1_odd;
  logic signed [15:0] q1_odd;
  logic signed [14:0] product_odd;
  logic               valid_stage;
  logic               first_stage;
  logic               last_stage;

  always_ff @(posedge clk) begin
    {i1_even, q1_even, product_even} <= correction_terms(in_even, dc_i, dc_q, p_applied, gc_applied);
    {i1_odd, q1_odd, product_odd} <= correction_terms(in_odd, dc_i, dc_q, p_applied, gc_applied);
  end

  // second stage, the sum
  always_ff @(posedge clk) begin
    out_even <= {i1_even, sat16(17'(q1_even) + 17'(product_even))};
    out_odd <= {i1_odd, sat16(17'(q1_odd) + 17'(product_odd))};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= 1'b0;
      first_stage <= 1'b0;
      last_stage <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid_stage <= in_valid;
      first_stage <= in_first;
      last_stage <= in_last;
      out_valid <= valid_stage;
      out_first <= first_stage;
      out_last <= last_stage;
    end
  end

  // The error of step j arrives five cycles after the last CORDIC stage
  // formed the raw phase of the even sample of pair j+1, so only its top
  // three bits are kept that long.
  logic [11:9] raw_t_delay [5];

  always_ff @(posedge clk) begin
    raw_t_delay[0] <= raw_t;
    for (int n = 1; n < 5; n++) begin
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

  assign t = raw_t_delay[4];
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

  // i1, q1 and the shifted product sum of one {I, Q} word
  function automatic logic [46:0] correction_terms(
    input logic        [31:0] sample,
    input logic signed [15:0] offset_i,
    input logic signed [15:0] offset_q,
    input logic signed [7:0]  skew,
    input logic signed [7:0]  gain
  );
    logic signed [15:0] i1;
    logic signed [15:0] q1;
    logic signed [20:0] sum;

    i1 = sat16(17'(signed'(sample[31:16])) - 17'(offset_i));
    q1 = sat16(17'(signed'(sample[15:0])) - 17'(offset_q));
    sum = skew * signed'(i1[15:4]) + gain * signed'(q1[15:4]);
    return {i1, q1, sum[20:6]};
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
