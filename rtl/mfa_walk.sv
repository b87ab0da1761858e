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
  input  logic [5:0][13:0]          advance,
  output logic [11:0]               corrected_even,
  output logic [11:0]               corrected_odd
);

  // With 16 units the histories move every cycle, with 8 units every second
  // cycle, so the entry of step n lies deeper with 16 units.
  localparam int LOOP_ENTRY = ACS_UNITS == 16 ? 1 : 0;
  localparam int ERROR_ENTRY = ACS_UNITS == 16 ? 2 : 1;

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
  // 1024 * phase + 511 - x, so each correction is one product with two rows
  // added, modulo 2^22 like W.
  logic signed [9:0]  scale;
  logic [21:0]        walk;
  logic [21:0]        walk_lagged;
  logic signed [24:0] product_even;
  logic signed [24:0] product_odd;
  logic [21:0]        sum_even;
  logic [21:0]        sum_odd;

  assign product_even = bridge_even * scale;
  assign product_odd = bridge_odd * scale;
  assign sum_even = {next_even_phase, 10'h1ff} - walk_lagged - 22'(product_even);
  assign sum_odd = {next_odd_phase, 10'h1ff} - walk_lagged - 22'(product_odd);

  always_ff @(posedge clk) begin
    corrected_even <= sum_even[21:10];
    corrected_odd <= sum_odd[21:10];
  end

  // Reference increment, L and L+1
  // delta is the best phase's step taken within half a turn of the received
  // increment, so it lies within -6,144 and 6,141.
  logic [11:0]        phase_previous;
  logic [11:0]        phase_expected;
  logic signed [9:0]  scale_loop;
  logic signed [9:0]  scale_error;
  logic signed [9:0]  scale_window;
  logic signed [11:0] turn;
  logic signed [13:0] delta;
  logic [4:0][13:0]   delta_history;
  logic signed [16:0] reference;
  logic signed [16:0] reference_next;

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

  // Six increments lie within -36,864 and 36,846, 17 bits.
  always_comb begin
    reference_next = 17'(delta);
    for (int i = 0; i < 5; i++)
      reference_next = reference_next + 17'(signed'(delta_history[i]));
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      delta_history <= '0;
    else if (error_step)
      delta_history <= {delta_history[3:0], delta};
    reference <= reference_next;
  end

  // Walk, L+2
  // Only the low 22 bits of W and of the products reach the corrections.
  logic signed [23:0] walk_product;

  assign walk_product = signed'(delta_history[0]) * scale_window;

  always_ff @(posedge clk) begin
    if (pass_start)
      walk <= '0;
    else if (window_step)
      walk <= walk + 22'(walk_product);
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
  // The advances of steps n - i come as advance[i], and those of steps
  // before the pass start are masked by the step count. The error
  // A - R - floor(R * scale / 1024) is floor(x / 1024) with
  // x = 1024 * (A - R) + 1023 - R * scale. A and R lie within +-49,146 and
  // +-36,864 and the product within +-18,137,088, so x fits 28 bits and
  // the error, within +-103,722, fits 18.
  logic [8:0]         step_count;
  logic signed [16:0] advance_sum;
  logic signed [15:0] inner;
  logic signed [26:0] error_product;
  logic signed [27:0] error_sum;
  logic signed [17:0] walk_error;
  logic               learning;
  logic               sign_negative;
  logic               sign_zero;
  logic               active;
  logic               negate;

  always_ff @(posedge clk) begin
    if (pass_start)
      step_count <= '0;
    else if (window_step)
      step_count <= step_count + 9'd1;
  end

  always_comb begin
    advance_sum = '0;
    for (int i = 0; i < 6; i++)
      if (step_count >= 9'(i))
        advance_sum = advance_sum + 17'(signed'(advance[i]));
  end

  assign inner = 16'(signed'(delta_history[1])) + 16'(signed'(delta_history[2]))
                 + 16'(signed'(delta_history[3])) + 16'(signed'(delta_history[4]));
  assign error_product = reference * scale_window;
  assign error_sum = {18'(advance_sum - reference), 10'h3ff} - 28'(error_product);

  // From step 256 the sign comes from the window's inner four steps.
  assign learning = !pass2 && step_count >= 9'd32 && step_count != 9'd511;
  assign sign_negative = step_count[8] ? inner < 0 : reference < 0;
  assign sign_zero = step_count[8] ? inner == '0 : reference == '0;

  always_ff @(posedge clk) begin
    if (window_step) begin
      walk_error <= error_sum[27:10];
      active <= learning && !sign_zero;
      negate <= sign_negative;
    end
  end

  // With 8 units the update waits three more cycles, in a hold register
  // loaded at L+4, so that it reaches the scaling five steps on.
  logic               update_active;
  logic               update_negate;
  logic signed [17:0] update_error;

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
        update_active <= active;
        update_negate <= negate;
        update_error <= walk_error;
      end
    end

    assign update_step = delay[3];
  end else begin : g_update
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        update_step <= 1'b0;
      else
        update_step <= window_step;
    end

    assign update_active = active;
    assign update_negate = negate;
    assign update_error = walk_error;
  end

  // Index estimate, L+3 or L+6
  // (step << kh) >>> 4 lies within +-829,776, 21 bits, and kacc plus it
  // within 22 bits before the saturation.
  logic signed [17:0] walk_step;
  logic signed [24:0] step_shifted;
  logic signed [21:0] kacc_sum;
  logic signed [15:0] kacc;
  logic signed [9:0]  k;

  always_comb begin
    if (!update_active)
      walk_step = '0;
    else if (update_negate)
      walk_step = -update_error;
    else
      walk_step = update_error;
  end

  assign step_shifted = 25'(walk_step) <<< kh;
  assign kacc_sum = 22'(kacc) + 22'(step_shifted >>> 4);

  always_ff @(posedge clk) begin
    if (pass_start && !pass_num)
      kacc <= '0;
    else if (update_step)
      kacc <= kacc_sum > 22'sd32767 ? 16'sd32767 : kacc_sum < -22'sd32768 ? -16'sd32768 : kacc_sum[15:0];
  end

  // Dead zone of +-20 on kacc >>> 6. The scale is refreshed in every cycle,
  // which also brings in an update that lands at the end of pass 1 before
  // pass 2 reads it.
  assign k = kacc[15:6];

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
