// Viterbi detector of one pass. Each trellis step goes through input
// registers, branch metrics, ACS and best-state search, one cycle each, and
// the loop stage after them returns the carrier and timing errors to the
// front end in the same cycle. In pass 2 the delayed decisions also give one
// record per symbol and the sums of the burst. With 8 ACS units a step takes
// two cycles: the branch metrics and the ACS each take the two halves of the
// trellis in turn, and every register that carries a value from one pair to
// the next moves once a step.

module mfa_detector #(
  parameter int ACS_UNITS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pass_start,
  input  logic                pass_num,
  input  logic [1:0]          cfg_mod,
  input  logic [2:0]          cfg_kh,
  input  logic [3:0]          burst_tag,
  input  logic                fe_valid,
  input  logic                fe_first,
  input  logic                fe_last,
  input  logic signed [11:0]  fe_ti_e,
  input  logic signed [11:0]  fe_ti_o,
  input  logic signed [11:0]  fe_d1,
  input  logic signed [11:0]  fe_d2,
  input  logic [11:0]         fe_mag,
  input  logic [7:0]          fe_mu,
  input  logic signed [19:0]  fe_freq,
  output logic                lp_valid,
  output logic signed [11:0]  lp_e,
  output logic signed [12:0]  lp_et,
  output logic                sv_we,
  output logic [8:0]          sv_addr,
  output logic [31:0]         sv_data,
  output logic                rec_we,
  output logic [8:0]          rec_addr,
  output logic [63:0]         rec_data,
  output logic                pass_done,
  output logic [3:0]          end_state,
  output logic [31:0]         acc_sq,
  output logic [31:0]         acc_devm,
  output logic [31:0]         acc_devr,
  output logic [31:0]         acc_freq,
  output logic signed [9:0]   res_hc
);

  if (ACS_UNITS != 16 && ACS_UNITS != 8) begin : g_unsupported
    $error("mfa_detector supports ACS_UNITS = 16 or 8 only");
  end

  // Pass configuration
  logic       pass2;
  logic [1:0] modulation;
  logic [2:0] kh;
  logic [3:0] tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass2 <= 1'b0;
    else if (pass_start)
      pass2 <= pass_num;
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      modulation <= cfg_mod;
      kh <= cfg_kh;
      tag <= burst_tag;
    end
  end

  logic [767:0] ref_r1;
  logic [767:0] ref_r2;
  logic [127:0] ref_wm;
  logic [127:0] ref_we;
  logic [63:0]  ref_used;

  mfa_ref_table u_ref_table (
    .modulation (modulation),
    .r1         (ref_r1),
    .r2         (ref_r2),
    .wm         (ref_wm),
    .we         (ref_we),
    .used       (ref_used)
  );

  // Input registers
  // Pair k brings D2 of step k - 1, so D1 is held for one pair. Step 511
  // follows pair 511 by one slot and uses D1[511] twice.
  logic               tail;
  logic signed [11:0] d1_hold;
  logic signed [11:0] pair_d2;
  logic               bmu_step;
  logic               bmu_init;
  logic               bmu_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
      bmu_step <= 1'b0;
      bmu_init <= 1'b0;
      bmu_last <= 1'b0;
    end else begin
      tail <= ACS_UNITS == 16 ? fe_valid && fe_last : g_pace.last_pair;
      bmu_step <= (fe_valid && !fe_first) || tail;
      bmu_init <= fe_valid && fe_first;
      bmu_last <= tail;
    end
  end

  assign pair_d2 = (ACS_UNITS == 16 ? tail : g_pace.tail_slot) ? d1_hold : fe_d2;

  // With 8 units D1 loads at the end of the slot, after the scaling has read
  // the previous pair's D1 in both of its cycles.
  always_ff @(posedge clk) begin
    if (ACS_UNITS == 16 ? fe_valid : g_pace.d1_load)
      d1_hold <= fe_d1;
  end

  // Pair data for the loops and the records
  // Every line shifts in every slot because pairs and records both come
  // one a slot. Pair k enters at the end of its fe cycle. The record's
  // D1 + D2 is the difference of consecutive ti_e, so no increment is kept.
  // After pair 511 the even line takes ti_o[511] + D1[511], which makes the
  // last difference 2 * D1[511], as D2[511] = D1[511] requires. With 8 units
  // the loop and record stages lie fewer slots behind the pair that enters,
  // so their taps are nearer the head of the lines.
  localparam int INIT_TAP = ACS_UNITS == 16 ? 1 : 0;
  localparam int LOOP_TAP = ACS_UNITS == 16 ? 3 : 2;
  localparam int RECORD_TAP = ACS_UNITS == 16 ? 12 : 10;
  localparam int PAIR_DEPTH = RECORD_TAP + 1;

  logic [PAIR_DEPTH-1:0][11:0] even_line;
  logic [PAIR_DEPTH-1:0][11:0] odd_line;
  logic [PAIR_DEPTH-1:0][8:0]  magnitude_line;
  logic [PAIR_DEPTH-1:0][7:0]  mu_line;
  logic [11:0]                 even_next;

  assign even_next = tail ? odd_line[0] + d1_hold : fe_ti_e;

  always_ff @(posedge clk) begin
    if (g_pace.slot) begin
      even_line <= {even_line[PAIR_DEPTH-2:0], even_next};
      odd_line <= {odd_line[PAIR_DEPTH-2:0], fe_ti_o};
      magnitude_line <= {magnitude_line[PAIR_DEPTH-2:0], fe_mag[11:3]};
      mu_line <= {mu_line[PAIR_DEPTH-2:0], fe_mu};
    end
  end

  // Branch metrics
  logic signed [9:0]  hc;
  logic signed [2:0]  hc_change;
  logic signed [11:0] scaled_d1;
  logic signed [11:0] scaled_d2;
  logic [63:0][6:0]   branch_metric;

  // With 8 units an index update lands in the second cycle of a slot and
  // reaches the next step through hc, so the late row of the scaling
  // carries nothing.
  mfa_bmu #(
    .ACS_UNITS (ACS_UNITS)
  ) u_bmu (
    .clk       (clk),
    .next_d1   (d1_hold),
    .next_d2   (pair_d2),
    .hc        (hc),
    .hc_change (ACS_UNITS == 16 ? hc_change : 3'sd0),
    .last      (ACS_UNITS == 16 ? bmu_last : g_pace.step_last),
    .ref_r1    (ACS_UNITS == 16 ? ref_r1 : g_pace.lane_r1),
    .ref_r2    (ACS_UNITS == 16 ? ref_r2 : g_pace.lane_r2),
    .ref_used  (ACS_UNITS == 16 ? ref_used : g_pace.lane_used),
    .d1        (scaled_d1),
    .d2        (scaled_d2),
    .metric    (branch_metric)
  );

  logic acs_step;
  logic acs_init;
  logic acs_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_step <= 1'b0;
      acs_init <= 1'b0;
      acs_last <= 1'b0;
    end else begin
      acs_step <= bmu_step;
      acs_init <= bmu_init;
      acs_last <= bmu_last;
    end
  end

  // Two-cycle step
  // With 8 units a pair and a trellis step take two cycles, the slot in
  // which the front end hands over a pair and the cycle after it. The phase
  // follows fe_valid and runs on after the last pair, so that the tail, the
  // delay lines and the last records keep the cadence of the pass. The
  // scaling takes its inputs in both cycles of a slot, which hold them. The
  // branch metrics take branches 0 to 31 in the second cycle of a slot and
  // 32 to 63 in the first cycle of the next, and the ACS follows a cycle
  // later. With 16 units every cycle is a slot, and the values that only 8
  // units use are constants that nothing selects, so that the 16-unit
  // design elaborates exactly as before.
  if (ACS_UNITS == 8) begin : g_pace
    logic         second;
    logic         slot;
    logic         last_pair;
    logic         d1_load;
    logic         tail_slot;
    logic         step_last;
    logic         write_step;
    logic         write_last;
    logic [767:0] lane_r1;
    logic [767:0] lane_r2;
    logic [63:0]  lane_used;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second <= 1'b0;
        last_pair <= 1'b0;
        write_step <= 1'b0;
        write_last <= 1'b0;
      end else begin
        second <= fe_valid || !second;
        last_pair <= fe_valid && fe_last;
        write_step <= acs_step;
        write_last <= acs_last;
      end
    end

    assign slot = fe_valid || !second;
    assign d1_load = bmu_step || bmu_init;
    assign tail_slot = tail || bmu_last;
    assign step_last = bmu_last || acs_last;

    // Each lane has its own copy of the phase, so that the select of its
    // references is local and no flop drives all 800 of them. The copies
    // hold their own state, which keeps synthesis from merging them.
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      logic first_half;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          first_half <= 1'b0;
        else
          first_half <= fe_valid || !first_half;
      end

      assign lane_r1[12*lane +: 12] = first_half ? ref_r1[12*lane +: 12] : ref_r1[12*(lane + 32) +: 12];
      assign lane_r2[12*lane +: 12] = first_half ? ref_r2[12*lane +: 12] : ref_r2[12*(lane + 32) +: 12];
      assign lane_used[lane] = first_half ? ref_used[lane] : ref_used[lane + 32];
    end

    assign lane_r1[767:384] = '0;
    assign lane_r2[767:384] = '0;
    assign lane_used[63:32] = '0;

    // Every pass must find the 8-unit stages empty too, and every step must
    // meet the phase in the same order: its first branch-metric half and its
    // ACS write in the second cycle of a slot, its first ACS half in the
    // first.
    always_ff @(posedge clk) begin
      if (pass_start)
        assert (!last_pair && !write_step);
      if (bmu_step || bmu_init)
        assert (second && g_lane[0].first_half && g_lane[31].first_half);
      if (acs_step)
        assert (!second && !g_lane[0].first_half);
      if (write_step)
        assert (second);
    end
  end else begin : g_pace
    localparam bit           slot = 1'b1;
    localparam bit           last_pair = 1'b0;
    localparam bit           d1_load = 1'b0;
    localparam bit           tail_slot = 1'b0;
    localparam bit           step_last = 1'b0;
    localparam bit           write_step = 1'b0;
    localparam bit           write_last = 1'b0;
    localparam logic [767:0] lane_r1 = '0;
    localparam logic [767:0] lane_r2 = '0;
    localparam logic [63:0]  lane_used = '0;
  end

  // The constraints give modulation two cycles to the branch metrics, so the
  // metrics captured in the cycle after a pass starts may be wrong. No pair
  // may then be in the input, branch-metric or ACS stage, so no ACS step
  // reads them, and the pass's first pair initializes the ACS.
  always_ff @(posedge clk) begin
    if (pass_start)
      assert (!fe_valid && !tail && !bmu_step && !bmu_init && !acs_step && !acs_init);
  end

  // ACS
  logic [15:0][9:0]  metric;
  logic [15:0][11:0] phase;
  logic [15:0][11:0] exchange;
  logic [15:0][1:0]  decision;

  // With 8 units the ACS array's step is the second half of a step, in
  // which all 16 states are written.
  mfa_acs_array #(
    .ACS_UNITS (ACS_UNITS)
  ) u_acs_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .step          (ACS_UNITS == 16 ? acs_step : g_pace.write_step),
    .init          (acs_init),
    .init_phase    (even_line[INIT_TAP]),
    .branch_metric (branch_metric),
    .ref_r1        (ref_r1),
    .ref_r2        (ref_r2),
    .metric        (metric),
    .phase         (phase),
    .exchange      (exchange),
    .decision      (decision),
    .sv_we         (sv_we),
    .sv_addr       (sv_addr),
    .sv_data       (sv_data)
  );

  logic               search_step;
  logic               search_last;
  logic signed [12:0] acs_scaled_sum;
  logic signed [12:0] search_scaled_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_step <= 1'b0;
      search_last <= 1'b0;
    end else begin
      search_step <= ACS_UNITS == 16 ? acs_step : g_pace.write_step;
      search_last <= ACS_UNITS == 16 ? acs_last : g_pace.write_last;
    end
  end

  always_ff @(posedge clk) begin
    acs_scaled_sum <= 13'(scaled_d1) + 13'(scaled_d2);
    search_scaled_sum <= acs_scaled_sum;
  end

  // Best state and records
  logic               loop_step;
  logic               loop_last;
  logic [11:0]        best_phase;
  logic signed [11:0] best_r2;
  logic               best_hc_down;
  logic               best_hc_up;
  logic signed [1:0]  best_wm;
  logic signed [1:0]  best_we;
  logic signed [12:0] rec_rsum;

  mfa_cpm_mod #(
    .ACS_UNITS (ACS_UNITS)
  ) u_cpm_mod (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (acs_init),
    .init_phase    (even_line[INIT_TAP]),
    .step          (search_step),
    .last          (search_last),
    .pass2         (pass2),
    .burst_tag     (tag),
    .ref_r1        (ref_r1),
    .ref_r2        (ref_r2),
    .ref_wm        (ref_wm),
    .ref_we        (ref_we),
    .metric        (metric),
    .phase         (phase),
    .exchange      (exchange),
    .decision      (decision),
    .scaled_sum    (search_scaled_sum),
    .even_phase    (even_line[RECORD_TAP]),
    .odd_phase     (odd_line[RECORD_TAP]),
    .next_phase    (even_line[RECORD_TAP - 1]),
    .magnitude     (magnitude_line[RECORD_TAP]),
    .mu            (mu_line[RECORD_TAP]),
    .loop_step     (loop_step),
    .loop_last     (loop_last),
    .best_state    (end_state),
    .best_phase    (best_phase),
    .best_r2       (best_r2),
    .best_hc_down  (best_hc_down),
    .best_hc_up    (best_hc_up),
    .best_wm       (best_wm),
    .best_we       (best_we),
    .rec_we        (rec_we),
    .rec_addr      (rec_addr),
    .rec_data      (rec_data),
    .rec_rsum      (rec_rsum)
  );

  // Loops
  mfa_loops u_loops (
    .clk             (clk),
    .clear           (pass_start && !pass_num),
    .kh              (kh),
    .step            (loop_step && !loop_last),
    .best_phase      (best_phase),
    .best_r2         (best_r2),
    .hc_down         (best_hc_down),
    .hc_up           (best_hc_up),
    .best_wm         (best_wm),
    .best_we         (best_we),
    .next_even_phase (even_line[LOOP_TAP]),
    .odd_phase       (odd_line[LOOP_TAP + 1]),
    .lp_valid        (lp_valid),
    .lp_e            (lp_e),
    .lp_et           (lp_et),
    .hc              (hc),
    .hc_change       (hc_change)
  );

  assign res_hc = hc;

  // Accumulators
  logic accum_last;

  mfa_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (pass_start && pass_num),
    .record_valid  (rec_we),
    .record_number (rec_addr),
    .error_even    (rec_data[48:39]),
    .error_odd     (rec_data[38:29]),
    .increment_sum (rec_data[28:17]),
    .reference_sum (rec_rsum),
    .freq_valid    (fe_valid && pass2),
    .freq          (fe_freq),
    .last          (accum_last),
    .acc_sq        (acc_sq),
    .acc_devm      (acc_devm),
    .acc_devr      (acc_devr),
    .acc_freq      (acc_freq)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_done <= 1'b0;
    else
      pass_done <= (search_step && search_last && !pass2) || accum_last;
  end

endmodule
