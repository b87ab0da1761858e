// Phase detector of the loop stage and the modulation-index accumulator.
// The errors are combinational from the best-state registers, so the front
// end takes the carrier and timing updates in the same cycle.

module mfa_loops (
  input  logic                clk,
  input  logic                clear,
  input  logic [2:0]          kh,
  input  logic                step,
  input  logic [11:0]         best_phase,
  input  logic signed [11:0]  best_r2,
  input  logic signed [12:0]  best_rsum,
  input  logic signed [1:0]   best_wm,
  input  logic signed [1:0]   best_we,
  input  logic [11:0]         next_even_phase,
  input  logic [11:0]         odd_phase,
  input  logic signed [12:0]  scaled_sum,
  output logic                lp_valid,
  output logic signed [11:0]  lp_e,
  output logic signed [12:0]  lp_et,
  output logic signed [9:0]   hc,
  output logic signed [2:0]   hc_change
);

  logic signed [11:0] error_odd;
  logic signed [12:0] timing_odd;
  logic signed [12:0] timing_even;

  assign lp_valid = step;
  assign lp_e = next_even_phase - best_phase;
  assign error_odd = odd_phase - best_phase + best_r2;

  always_comb begin
    case (best_wm)
      2'sb01:  timing_odd = 13'(error_odd);
      2'sb11:  timing_odd = -13'(error_odd);
      default: timing_odd = '0;
    endcase
    case (best_we)
      2'sb01:  timing_even = 13'(lp_e);
      2'sb11:  timing_even = -13'(lp_e);
      default: timing_even = '0;
    endcase
  end

  assign lp_et = timing_odd + timing_even;

  // Modulation index
  logic signed [13:0] error_increment;
  logic signed [15:0] accumulator;
  logic signed [16:0] updated;
  logic [7:0]         step_size;
  logic               lower;
  logic               raise;

  assign error_increment = 14'(scaled_sum) - 14'(best_rsum);

  // Sign of eh times sign of r1 + r2
  always_comb begin
    lower = 1'b0;
    raise = 1'b0;
    if (error_increment != 14'sd0 && best_rsum != 13'sd0) begin
      if (error_increment[13] == best_rsum[12])
        lower = 1'b1;
      else
        raise = 1'b1;
    end
  end

  assign step_size = 8'd1 << kh;

  always_comb begin
    if (lower)
      updated = 17'(accumulator) - 17'(step_size);
    else if (raise)
      updated = 17'(accumulator) + 17'(step_size);
    else
      updated = 17'(accumulator);
  end

  logic signed [15:0] accumulator_next;

  always_comb begin
    if (!step)
      accumulator_next = accumulator;
    else if (updated > 17'sd32767)
      accumulator_next = 16'sd32767;
    else if (updated < -17'sd32768)
      accumulator_next = -16'sd32768;
    else
      accumulator_next = updated[15:0];
  end

  // One update moves hc by at most 2, so three bits of the change suffice
  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator <= '0;
      hc_change <= '0;
    end else begin
      accumulator <= accumulator_next;
      hc_change <= 3'(accumulator_next[8:6] - accumulator[8:6]);
    end
  end

  assign hc = accumulator[15:6];

endmodule
