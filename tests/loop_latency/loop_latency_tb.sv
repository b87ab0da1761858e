`timescale 1ns / 1ps

// Carrier loop latency of the front end and the detector
module loop_latency_tb #(
  parameter int IQ_CORRECTION = 0,
  parameter int ACS_UNITS = 16
);
  localparam int PAIRS = 512;
  localparam int CHAINS = 2;
  localparam int PAIR_CYCLES = ACS_UNITS == 16 ? 1 : 2;
  localparam int PLAN_CYCLES = (IQ_CORRECTION ? 12 : 11) + (ACS_UNITS == 16 ? 0 : 1);
  localparam int BOUND_CYCLES = 12;

  // chain 0 is the reference, chain 1 turns the samples by half a turn from a pair on
  int STEP_PAIR [CHAINS] = '{PAIRS, 100};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int edge_count = 0;

  always #5 clk = ~clk;

  always @(posedge clk)
    edge_count++;

  // stimulus and configuration
  logic [47:0] raw [2 * PAIRS];
  logic [31:0] config_words [4];
  logic [31:0] mode;
  logic [31:0] loop_gains;

  logic              pass_start = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_first = 1'b0;
  logic              in_last = 1'b0;
  logic [31:0]       in_even [CHAINS];
  logic [31:0]       in_odd [CHAINS];

  logic              lp_valid [CHAINS];
  logic signed [11:0] lp_e [CHAINS];
  logic signed [12:0] lp_et [CHAINS];
  logic              fe_valid [CHAINS];
  logic              fe_first [CHAINS];
  logic              fe_last [CHAINS];
  logic signed [11:0] fe_ti_e [CHAINS];
  logic signed [11:0] fe_ti_o [CHAINS];
  logic signed [11:0] fe_d1 [CHAINS];
  logic signed [11:0] fe_d2 [CHAINS];
  logic [11:0]       fe_mag [CHAINS];
  logic [7:0]        fe_mu [CHAINS];
  logic signed [19:0] fe_freq [CHAINS];
  logic              pass_done [CHAINS];

  // front end and detector wired as in the top
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    logic [7:0]         res_mu;
    logic signed [15:0] res_dc_i;
    logic signed [15:0] res_dc_q;
    logic signed [11:0] res_p;
    logic signed [11:0] res_gc;
    logic               sv_we;
    logic [8:0]         sv_addr;
    logic [31:0]        sv_data;
    logic               rec_we;
    logic [8:0]         rec_addr;
    logic [63:0]        rec_data;
    logic [3:0]         end_state;
    logic [31:0]        acc_sq;
    logic [31:0]        acc_devm;
    logic [31:0]        acc_devr;
    logic [31:0]        acc_freq;
    logic signed [9:0]  res_hc;

    mfa_front_end #(
      .IQ_CORRECTION (IQ_CORRECTION),
      .ACS_UNITS     (ACS_UNITS)
    ) u_front_end (
      .clk        (clk),
      .rst_n      (rst_n),
      .pass_start (pass_start),
      .pass_num   (1'b0),
      .cfg_kp     (loop_gains[3:0]),
      .cfg_ki     (loop_gains[7:4]),
      .cfg_kt     (mode[17:15]),
      .cfg_freq   (config_words[2][19:0]),
      .cfg_mu     (mode[14:7]),
      .in_valid   (in_valid),
      .in_first   (in_first),
      .in_last    (in_last),
      .in_even    (in_even[c]),
      .in_odd     (in_odd[c]),
      .lp_valid   (lp_valid[c]),
      .lp_e       (lp_e[c]),
      .lp_et      (lp_et[c]),
      .fe_valid   (fe_valid[c]),
      .fe_first   (fe_first[c]),
      .fe_last    (fe_last[c]),
      .fe_ti_e    (fe_ti_e[c]),
      .fe_ti_o    (fe_ti_o[c]),
      .fe_d1      (fe_d1[c]),
      .fe_d2      (fe_d2[c]),
      .fe_mag     (fe_mag[c]),
      .fe_mu      (fe_mu[c]),
      .fe_freq    (fe_freq[c]),
      .res_mu     (res_mu),
      .res_dc_i   (res_dc_i),
      .res_dc_q   (res_dc_q),
      .res_p      (res_p),
      .res_gc     (res_gc)
    );

    mfa_detector #(
      .ACS_UNITS (ACS_UNITS)
    ) u_detector (
      .clk        (clk),
      .rst_n      (rst_n),
      .pass_start (pass_start),
      .pass_num   (1'b0),
      .cfg_mod    (mode[2:1]),
      .cfg_kh     (mode[20:18]),
      .burst_tag  (4'd0),
      .fe_valid   (fe_valid[c]),
      .fe_first   (fe_first[c]),
      .fe_last    (fe_last[c]),
      .fe_ti_e    (fe_ti_e[c]),
      .fe_ti_o    (fe_ti_o[c]),
      .fe_d1      (fe_d1[c]),
      .fe_d2      (fe_d2[c]),
      .fe_mag     (fe_mag[c]),
      .fe_mu      (fe_mu[c]),
      .fe_freq    (fe_freq[c]),
      .lp_valid   (lp_valid[c]),
      .lp_e       (lp_e[c]),
      .lp_et      (lp_et[c]),
      .sv_we      (sv_we),
      .sv_addr    (sv_addr),
      .sv_data    (sv_data),
      .rec_we     (rec_we),
      .rec_addr   (rec_addr),
      .rec_data   (rec_data),
      .pass_done  (pass_done[c]),
      .end_state  (end_state),
      .acc_sq     (acc_sq),
      .acc_devm   (acc_devm),
      .acc_devr   (acc_devr),
      .acc_freq   (acc_freq),
      .res_hc     (res_hc)
    );
  end

  function automatic logic [15:0] scale(input logic signed [23:0] value, input int shift);
    logic signed [24:0] rounded;

    rounded = (shift > 0) ? (25'(value) + (25'sd1 <<< (shift - 1))) >>> shift : 25'(value);
    if (rounded > 25'sd32767)
      return 16'h7FFF;
    if (rounded < -25'sd32768)
      return 16'h8000;
    return rounded[15:0];
  endfunction

  // half a turn: both components negated
  function automatic logic [31:0] store_word(input logic [47:0] sample, input int shift, input bit turned);
    logic [15:0] i;
    logic [15:0] q;

    i = scale(sample[47:24], shift);
    q = scale(sample[23:0], shift);
    if (turned) begin
      i = (i == 16'h8000) ? 16'h7FFF : -i;
      q = (q == 16'h8000) ? 16'h7FFF : -q;
    end
    return {i, q};
  endfunction

  // edges at which each pair enters, and what differs from the reference
  int entry_edge [PAIRS];
  int output_edge [PAIRS];
  int output_pairs [CHAINS];
  int error_edge [CHAINS];
  int frequency_pair [CHAINS];

  always @(negedge clk) begin
    for (int c = 1; c < CHAINS; c++) begin
      if (lp_valid[c] != lp_valid[0])
        $display("chain %0d: loop valid differs from the reference at edge %0d", c, edge_count);
      if (lp_valid[0] && lp_e[c] != lp_e[0] && error_edge[c] < 0)
        error_edge[c] = edge_count + 1;
    end
    for (int c = 0; c < CHAINS; c++)
      if (fe_valid[c]) begin
        if (c == 0)
          output_edge[output_pairs[0]] = edge_count;
        else if (fe_freq[c] != fe_freq[0] && frequency_pair[c] < 0)
          frequency_pair[c] = output_pairs[c];
        output_pairs[c]++;
      end
  end

  initial begin
    int shift;
    int failures;
    int from_error;
    int from_frequency;
    int deadline;

    void'($value$plusargs("step=%d", STEP_PAIR[1]));
    $readmemh("tests/cases/clean.cfg.hex", config_words);
    $readmemh("tests/cases/clean.smp.hex", raw);
    mode = config_words[0];
    loop_gains = config_words[1];
    shift = (mode[6:3] > 8) ? 8 : mode[6:3];
    if (!mode[0])
      $fatal(1, "cannot read the clean case");

    for (int c = 0; c < CHAINS; c++) begin
      output_pairs[c] = 0;
      error_edge[c] = -1;
      frequency_pair[c] = -1;
      in_even[c] = '0;
      in_odd[c] = '0;
    end

    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
    pass_start = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    repeat (4)
      @(negedge clk);

    // one pair a cycle, as the stores deliver them, or one every second
    // cycle with 8 ACS units, the pair staying on the store outputs
    for (int k = 0; k < PAIRS; k++) begin
      in_valid = 1'b1;
      in_first = k == 0;
      in_last = k == PAIRS - 1;
      for (int c = 0; c < CHAINS; c++) begin
        in_even[c] = store_word(raw[2 * k], shift, k >= STEP_PAIR[c]);
        in_odd[c] = store_word(raw[2 * k + 1], shift, k >= STEP_PAIR[c]);
      end
      entry_edge[k] = edge_count + 1;
      @(negedge clk);
      for (int gap = 1; gap < PAIR_CYCLES; gap++) begin
        in_valid = 1'b0;
        in_first = 1'b0;
        in_last = 1'b0;
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;

    deadline = edge_count + 4 * PAIR_CYCLES * PAIRS;
    while (!pass_done[0] && edge_count < deadline)
      @(negedge clk);
    if (!pass_done[0])
      $fatal(1, "the pass never ended");
    repeat (4)
      @(negedge clk);

    // The data of pair P is registered at the macro pins one edge before the front end
    // takes it. The NCO takes a loop error at the edge that ends the cycle it is offered
    // in, and the derotation of a pair sits one stage ahead of the front end outputs.
    // With 8 units the update is taken in the cycle before a derotation, so both
    // counts still agree.
    failures = 0;
    for (int c = 1; c < CHAINS; c++) begin
      from_error = error_edge[c] - (entry_edge[STEP_PAIR[c]] - 1) + 1;
      from_frequency = frequency_pair[c] < 0 ? -1 : output_edge[frequency_pair[c]] - entry_edge[STEP_PAIR[c]];
      $display("step at pair %0d: loop error changes %0d cycles after sample entry, NCO frequency from pair %0d",
               STEP_PAIR[c], from_error, frequency_pair[c]);
      if (error_edge[c] < 0 || frequency_pair[c] < 0) begin
        $display("the step at pair %0d never reached the loop", STEP_PAIR[c]);
        failures++;
      end else if (from_error != from_frequency) begin
        $display("the loop error gives %0d cycles and the derotation %0d", from_error, from_frequency);
        failures++;
      end else if (from_error > BOUND_CYCLES || from_error != PLAN_CYCLES) begin
        failures++;
      end
    end

    if (ACS_UNITS == 16)
      $display("carrier loop with IQ_CORRECTION = %0d: %0d cycles, plan %0d, bound %0d", IQ_CORRECTION,
               from_error, PLAN_CYCLES, BOUND_CYCLES);
    else
      $display("carrier loop with IQ_CORRECTION = %0d and ACS_UNITS = %0d: %0d cycles, plan %0d, bound %0d",
               IQ_CORRECTION, ACS_UNITS, from_error, PLAN_CYCLES, BOUND_CYCLES);
    if (from_error > BOUND_CYCLES)
      $display("the carrier loop exceeds the bound of %0d cycles by %0d", BOUND_CYCLES, from_error - BOUND_CYCLES);
    if (failures > 0)
      $fatal(1, "LOOP LATENCY FAIL");
    $display("LOOP LATENCY PASS");
    $finish;
  end

endmodule
