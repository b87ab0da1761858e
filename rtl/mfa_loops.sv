// Phase detector of the loop stage and the modulation-index accumulator.
// The errors are combinational from the best-state registers, so the front
// end takes the carrier and timing updates in the same cycle. The sign of
// eh comes with the best state, and the change of hc goes to the scaling
// of the branch metric unit in the same cycle.

module mfa_loops (
  input  logic                clk,
  input  logic                clear,
  input  logic [2:0]          kh,
  input  logic                step,
  input  logic [11:0]         best_phase,
  input  logic signed [11:0]  best_r2,
  input  logic                hc_down,
  input  logic                hc_up,
  input  logic signed [1:0]   best_wm,
  input  logic signed [1:0]   best_we,
  input  logic [11:0]         next_even_phase,
  input  logic [11:0]         odd_phase,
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
  // hacc moves by 2^kh against sgn(eh) * sgn(r1 + r2), through a prefix
  // adder because hc_change is on the path of the scaling.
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

  logic signed [15:0] accumulator;
  logic signed [15:0] accumulator_next;
  logic               lower;
  logic               raise;
  logic [16:0]        step_size;
  logic [16:0]        updated;

  assign lower = step && hc_down;
  assign raise = step && hc_up;
  assign step_size = (lower || raise) ? 17'd1 << kh : '0;
  assign updated = prefix_add(17'(accumulator), step_size ^ {17{lower}}, lower);

  always_comb begin
    if (updated[16:15] == 2'b01)
      accumulator_next = 16'sd32767;
    else if (updated[16:15] == 2'b10)
      accumulator_next = -16'sd32768;
    else
      accumulator_next = updated[15:0];
  end

  // Change of hc
  // It is decoded from the register bits, because the scaling waits for it.
  // A step of 2^kh moves hacc >>> 6 by 2^(kh-6) for kh of 6 or 7, and for
  // smaller kh by the carry out of hacc[5:0]. hacc saturates only from
  // within 128 of a limit, where hc is 510 or 511 (-512 or -511), and then
  // the change is what remains to the limit.
  logic [5:0] low_mask;
  logic [6:0] cross_mask;
  logic       carry_out;
  logic       borrow_out;
  logic       top_crossed;
  logic       bottom_crossed;
  logic       near_top;
  logic       near_bottom;

  assign low_mask = 6'((7'd1 << kh) - 7'd1);
  assign cross_mask = 7'((8'd1 << kh) - 8'd1);
  assign carry_out = &(accumulator[5:0] | low_mask);
  assign borrow_out = ~|(accumulator[5:0] & ~low_mask);
  assign top_crossed = &(accumulator[6:0] | cross_mask);
  assign bottom_crossed = ~|(accumulator[6:0] & ~cross_mask);
  assign near_top = accumulator[15:7] == 9'b0_1111_1111;
  assign near_bottom = accumulator[15:7] == 9'b1_0000_0000;

  always_comb begin
    hc_change = '0;
    if (raise) begin
      if (near_top && top_crossed)
        hc_change = {2'b00, !accumulator[6]};
      else if (kh == 3'd7)
        hc_change = 3'sd2;
      else if (kh == 3'd6)
        hc_change = 3'sd1;
      else
        hc_change = {2'b00, carry_out};
    end else if (lower) begin
      if (near_bottom && bottom_crossed)
        hc_change = -{2'b00, accumulator[6]};
      else if (kh == 3'd7)
        hc_change = -3'sd2;
      else if (kh == 3'd6)
        hc_change = -3'sd1;
      else
        hc_change = -{2'b00, borrow_out};
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      accumulator <= '0;
    else
      accumulator <= accumulator_next;
  end

  assign hc = accumulator[15:6];

endmodule
