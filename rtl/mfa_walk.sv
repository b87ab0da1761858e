// Walk of a modulation-index error, taken out of the loops' phases ahead of
// the loop stage. The best path's reference increments, scaled by the index
// estimate, sum to the walk W, and the next even and odd phases are
// corrected by W of four steps back plus the received increments of the
// last four steps times the estimate, so the loop stage still subtracts two
// registers. The estimate kacc learns in pass 1 from the raw phase advance,
// less the NCO frequency, against the scaled reference over six steps.

module mfa_walk #(
  parameter int ACS_UNITS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pass_start,
  input  logic                      pass_num,
  input  logic                      pass2,
  input  logic [2:0]                kh,
  input  logic                      bridge_step,
  input  logic                      loop_step,
  input  logic                      init,
  input  logic [11:0]               init_phase,
  input  logic [5:1][11:0]          even_phase,
  input  logic [5:2][11:0]          odd_phase,
  input  logic [11:0]               next_even_phase,
  input  logic [11:0]               next_odd_phase,
  input  logic [11:0]               best_phase,
  input  logic [13:0]               advance_new,
  input  logic [13:0]               advance_old,
  output logic [11:0]               corrected_even,
  output logic [11:0]               corrected_odd
);

  // With 16 units the histories move every cycle, with 8 units every second
  // cycle, so the entry of step n lies deeper with 16 units.
  localparam int LOOP_ENTRY = ACS_UNITS == 16 ? 1 : 0;
  localparam int ERROR_ENTRY = ACS_UNITS == 16 ? 2 : 1;

  // Radix-4 Booth digits of a 12-bit value, as {negate, single, double}
  function automatic logic [17:0] booth(input logic [11:0] value);
    logic [12:0] bits;
    logic [5:0]  negate;
    logic [5:0]  single;
    logic [5:0]  double;

    bits = {value, 1'b0};
    for (int k = 0; k < 6; k++) begin
      negate[k] = bits[2 * k + 2];
      single[k] = bits[2 * k + 1] ^ bits[2 * k];
      double[k] = bits[2 * k + 2] ? !bits[2 * k + 1] && !bits[2 * k] : bits[2 * k + 1] && bits[2 * k];
    end
    return {negate, single, double};
  endfunction

  // Stage pulses
  // The stage labels below count cycles from the loop stage L of a step.
  logic bridge_after;
  logic error_step;
  logic window_step;
  logic update_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_after <= 1'b0;
      error_step <= 1'b0;
      window_step <= 1'b0;
    end else begin
      bridge_after <= bridge_step;
      error_step <= loop_step;
      window_step <= error_step;
    end
  end

  // Received increments and bridges, L-2
  // even_phase[k] and odd_phase[k] hold pair n + 2 - k. For n < 3 the
  // history holds the zeros of the pass start. With 16 units it moves once
  // more after the last step's bridges, because the error stage of step 510
  // reads it three cycles after its own.
  logic signed [11:0]      first_half;
  logic signed [11:0]      second_half;
  logic signed [12:0]      received_now;
  logic [2:0][12:0]        received;
  logic signed [14:0]      bridge_even;
  logic signed [14:0]      bridge_odd;

  assign first_half = odd_phase[2] - even_phase[2];
  assign second_half = even_phase[1] - odd_phase[2];
  assign received_now = 13'(first_half) + 13'(second_half);

  always_ff @(posedge clk) begin
    if (pass_start)
      received <= '0;
    else if (bridge_step || (ACS_UNITS == 16 && bridge_after))
      received <= {received[1:0], received_now};
  end

  // Four received increments lie within -16,384 and 16,376, so 15 bits hold
  // the bridges.
  always_ff @(posedge clk) begin
    bridge_odd <= 15'(first_half) + 15'(signed'(received[0])) + 15'(signed'(received[1]))
                  + 15'(signed'(received[2]));
    bridge_even <= 15'(first_half) + 15'(second_half) + 15'(signed'(received[0]))
                   + 15'(signed'(received[1])) + 15'(signed'(received[2]));
  end

  // Corrected phases, L-1
  // The phase less round(x / 1024) is the upper 12 bits of
  // 1024 * phase + 512 + ~x, so each correction is the product of the
  // negated scale and a bridge with two rows added, modulo 2^22 like W.
  logic signed [9:0]  scale;
  logic [21:0]        walk;
  logic [21:0]        walk_lagged;
  logic [4:0]         negate_scale;
  logic [4:0]         single_scale;
  logic [4:0]         double_scale;
  logic [21:0]        sum_even;
  logic [21:0]        sum_odd;
  logic [17:0]        scale_digits;

  assign scale_digits = booth(12'(scale));
  assign negate_scale = ~scale_digits[16:12];
  assign single_scale = scale_digits[10:6];
  assign double_scale = scale_digits[4:0];

  mfa_walk_product #(
    .FACTOR (15),
    .DIGITS (5),
    .WIDTH  (22)
  ) u_even (
    .factor     (bridge_even),
    .negate     (negate_scale),
    .single     (single_scale),
    .double     (double_scale),
    .first_row  ({next_even_phase, 10'h200}),
    .second_row (~walk_lagged),
    .sum        (sum_even)
  );

  mfa_walk_product #(
    .FACTOR (15),
    .DIGITS (5),
    .WIDTH  (22)
  ) u_odd (
    .factor     (bridge_odd),
    .negate     (negate_scale),
    .single     (single_scale),
    .double     (double_scale),
    .first_row  ({next_odd_phase, 10'h200}),
    .second_row (~walk_lagged),
    .sum        (sum_odd)
  );

  always_ff @(posedge clk) begin
    corrected_even <= sum_even[21:10];
    corrected_odd <= sum_odd[21:10];
  end

  // Reference increment and window sums, L and L+1
  // delta is the best phase's step taken within half a turn of the received
  // increment, so it lies within -6,144 and 6,141. R and A move by the step
  // that enters the window less the one that leaves it, and six of either
  // lie within +-49,146, 17 bits. The advances before the pass start are
  // masked by the step count, the increments by the cleared history.
  logic [11:0]        phase_previous;
  logic [11:0]        phase_expected;
  logic signed [9:0]  scale_loop;
  logic signed [9:0]  scale_error;
  logic signed [9:0]  scale_window;
  logic signed [11:0] turn;
  logic signed [13:0] delta;
  logic [5:0][13:0]   delta_history;
  logic [8:0]         step_count;
  logic signed [16:0] reference;
  logic signed [16:0] advance_sum;
  logic signed [13:0] advance_leaving;

  always_ff @(posedge clk) begin
    if (init)
      phase_previous <= init_phase;
    else if (loop_step)
      phase_previous <= best_phase;
    phase_expected <= phase_previous + received[LOOP_ENTRY][11:0];
    scale_loop <= scale;
    scale_error <= scale_loop;
    scale_window <= scale_error;
  end

  assign turn = phase_previous - phase_expected;
  assign delta = 14'(signed'(received[ERROR_ENTRY])) + 14'(turn);
  assign advance_leaving = step_count >= 9'd6 ? advance_old : '0;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      delta_history <= '0;
      step_count <= '0;
      reference <= '0;
      advance_sum <= '0;
    end else if (error_step) begin
      delta_history <= {delta_history[4:0], delta};
      step_count <= step_count + 9'd1;
      reference <= reference + 17'(signed'(received[ERROR_ENTRY])) + 17'(turn)
                   - 17'(signed'(delta_history[5]));
      advance_sum <= advance_sum + 17'(signed'(advance_new)) - 17'(advance_leaving);
    end
  end

  // Walk, L+2
  // Only the low 22 bits of W and of the products reach the corrections.
  logic [4:0]  negate_window;
  logic [4:0]  single_window;
  logic [4:0]  double_window;
  logic [21:0] walk_next;
  logic [17:0] window_digits;

  assign window_digits = booth(12'(scale_window));
  assign negate_window = window_digits[16:12];
  assign single_window = window_digits[10:6];
  assign double_window = window_digits[4:0];

  mfa_walk_product #(
    .FACTOR (14),
    .DIGITS (5),
    .WIDTH  (22)
  ) u_accumulate (
    .factor     (signed'(delta_history[0])),
    .negate     (negate_window),
    .single     (single_window),
    .double     (double_window),
    .first_row  (walk),
    .second_row ('0),
    .sum        (walk_next)
  );

  always_ff @(posedge clk) begin
    if (pass_start)
      walk <= '0;
    else if (window_step)
      walk <= walk_next;
  end

  // With 8 units W has moved on by two steps at L-1, and two more entries
  // give W of step n - 4.
  if (ACS_UNITS == 8) begin : g_lag
    logic [1:0][21:0] history;

    always_ff @(posedge clk) begin
      if (pass_start)
        history <= '0;
      else if (window_step)
        history <= {history[0], walk};
    end

    assign walk_lagged = history[1];
  end else begin : g_lag
    assign walk_lagged = walk;
  end

  // Window error, L+2
  // A - R - floor(R * scale / 1024) is floor(x / 1024) with
  // x = 1024 * A + 1023 - R * (1024 + scale), one product of R and the
  // positive 1024 + scale, negated. x lies within +-106,175,487, 28 bits, and
  // the error within +-103,722, 18 bits. The step count is n + 1 here, and
  // wraps to 0 on the last step.
  logic [11:0]        gain;
  logic [5:0]         negate_gain;
  logic [5:0]         single_gain;
  logic [5:0]         double_gain;
  logic [27:0]        error_sum;
  logic signed [15:0] inner;
  logic signed [17:0] walk_error;
  logic               learning;
  logic               sign_negative;
  logic               sign_zero;
  logic               active;
  logic               negate;
  logic [17:0]        gain_digits;

  assign gain = 12'd1024 + 12'(scale_window);

  assign gain_digits = booth(gain);
  assign negate_gain = ~gain_digits[17:12];
  assign single_gain = gain_digits[11:6];
  assign double_gain = gain_digits[5:0];

  mfa_walk_product #(
    .FACTOR (17),
    .DIGITS (6),
    .WIDTH  (28)
  ) u_error (
    .factor     (reference),
    .negate     (negate_gain),
    .single     (single_gain),
    .double     (double_gain),
    .first_row  ({18'(advance_sum), 10'h3ff}),
    .second_row ('0),
    .sum        (error_sum)
  );

  // The inner four steps are R less the newest and the oldest.
  assign inner = 16'(reference - 17'(signed'(delta_history[0])) - 17'(signed'(delta_history[5])));

  // From step 256 the sign comes from the window's inner four steps.
  assign learning = !pass2 && step_count >= 9'd33;
  assign sign_negative = step_count >= 9'd257 ? inner < 0 : reference < 0;
  assign sign_zero = step_count >= 9'd257 ? inner == '0 : reference == '0;

  always_ff @(posedge clk) begin
    if (window_step) begin
      walk_error <= error_sum[27:10];
      active <= learning && !sign_zero;
      negate <= sign_negative;
    end
  end

  // Index estimate, L+3 and L+4
  // The step is signed and shifted in one cycle and added to kacc in the
  // next. (step << kh) >>> 4 lies within +-829,776, 21 bits, and kacc plus
  // it within 22 bits before the saturation. With 16 units the scale takes
  // the new kacc in the cycle of the add, so the update of step n reaches
  // the scaling at L-1 of step n + 6. With 8 units the update waits in a
  // hold register loaded at L+4, is added at L+6, the last cycle that the
  // front-end clock runs after pass 1, and reaches the scale a cycle later,
  // five steps on.
  logic               step_active;
  logic               step_negate;
  logic signed [17:0] step_error;
  logic               shift_step;
  logic signed [17:0] walk_step;
  logic signed [24:0] step_shifted;
  logic signed [20:0] step_addend;
  logic signed [21:0] kacc_sum;
  logic signed [15:0] kacc;
  logic signed [15:0] kacc_next;
  logic signed [15:0] kacc_scaled;
  logic signed [9:0]  k;

  if (ACS_UNITS == 8) begin : g_update
    logic [3:0] delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        delay <= '0;
      else
        delay <= {delay[2:0], window_step};
    end

    always_ff @(posedge clk) begin
      if (delay[1]) begin
        step_active <= active;
        step_negate <= negate;
        step_error <= walk_error;
      end
    end

    assign shift_step = delay[2];
    assign update_step = delay[3];
    assign kacc_scaled = kacc;
  end else begin : g_update
    logic [1:0] delay;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        delay <= '0;
      else
        delay <= {delay[0], window_step};
    end

    assign step_active = active;
    assign step_negate = negate;
    assign step_error = walk_error;
    assign shift_step = delay[0];
    assign update_step = delay[1];
    assign kacc_scaled = kacc_next;
  end

  always_comb begin
    if (!step_active)
      walk_step = '0;
    else if (step_negate)
      walk_step = -step_error;
    else
      walk_step = step_error;
  end

  assign step_shifted = 25'(walk_step) <<< kh;

  always_ff @(posedge clk) begin
    if (shift_step)
      step_addend <= 21'(step_shifted >>> 4);
  end

  assign kacc_sum = 22'(kacc) + 22'(step_addend);

  always_comb begin
    if (!update_step)
      kacc_next = kacc;
    else if (kacc_sum > 22'sd32767)
      kacc_next = 16'sd32767;
    else if (kacc_sum < -22'sd32768)
      kacc_next = -16'sd32768;
    else
      kacc_next = kacc_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (pass_start && !pass_num)
      kacc <= '0;
    else
      kacc <= kacc_next;
  end

  // Dead zone of +-20 on kacc >>> 6. The scale is refreshed in every cycle,
  // which also brings in an update that lands at the end of pass 1 before
  // pass 2 reads it.
  assign k = kacc_scaled[15:6];

  always_ff @(posedge clk) begin
    if (k > 10'sd20)
      scale <= k - 10'sd20;
    else if (k < -10'sd20)
      scale <= k + 10'sd20;
    else
      scale <= '0;
  end

  // A pass may start while the last step of the pass before is in its
  // window stage, whose update is void, but never earlier, because the
  // start clears the histories and W under it.
  always_ff @(posedge clk) begin
    if (pass_start)
      assert (!error_step);
  end

endmodule
