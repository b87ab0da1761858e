// Sample path from the stores to the branch metrics
//
// A pair of samples enters every cycle, is optionally corrected for I/Q
// imbalance and DC offset in one stage, and goes through two CORDICs of four
// stages, the last of which also derotates, and the timing interpolation. The
// NCO, the timing accumulator and the correction estimates take the
// detector's loop errors in the cycle they arrive. With 8 ACS units a pair
// comes every second cycle and passes the same one-cycle stages.
module mfa_front_end #(
  parameter int IQ_CORRECTION = 0,
  parameter int ACS_UNITS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_start,
  input  logic               pass_num,
  input  logic        [3:0]  cfg_kp,
  input  logic        [3:0]  cfg_ki,
  input  logic        [2:0]  cfg_kt,
  input  logic signed [19:0] cfg_freq,
  input  logic        [7:0]  cfg_mu,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic        [31:0] in_even,
  input  logic        [31:0] in_odd,

  input  logic               lp_valid,
  input  logic signed [11:0] lp_e,
  input  logic signed [12:0] lp_et,

  output logic               fe_valid,
  output logic               fe_first,
  output logic               fe_last,
  output logic signed [11:0] fe_ti_e,
  output logic signed [11:0] fe_ti_o,
  output logic signed [11:0] fe_d1,
  output logic signed [11:0] fe_d2,
  output logic        [11:0] fe_mag,
  output logic        [7:0]  fe_mu,
  output logic signed [19:0] fe_freq,

  output logic        [7:0]  res_mu,
  output logic signed [15:0] res_dc_i,
  output logic signed [15:0] res_dc_q,
  output logic signed [11:0] res_p,
  output logic signed [11:0] res_gc
);

  logic        cordic_valid;
  logic        cordic_first;
  logic        cordic_last;
  logic [31:0] cordic_even;
  logic [31:0] cordic_odd;

  logic [11:0] t_base_e;
  logic [1:0]  t_step_e;
  logic [11:0] t_base_o;
  logic [1:0]  t_step_o;
  logic [11:0] mag_e;

  // I/Q and DC correction
  if (IQ_CORRECTION != 0) begin : g_iq_correct
    logic [11:0] raw_t;

    assign raw_t = t_base_e + 12'(t_step_e);

    mfa_iq_correct #(
      .ACS_UNITS (ACS_UNITS)
    ) u_iq_correct (
      .clk        (clk),
      .rst_n      (rst_n),
      .pass_start (pass_start),
      .pass_num   (pass_num),
      .in_valid   (in_valid),
      .in_first   (in_first),
      .in_last    (in_last),
      .in_even    (in_even),
      .in_odd     (in_odd),
      .out_valid  (cordic_valid),
      .out_first  (cordic_first),
      .out_last   (cordic_last),
      .out_even   (cordic_even),
      .out_odd    (cordic_odd),
      .raw_t      (raw_t[11:9]),
      .lp_valid   (lp_valid),
      .lp_e       (lp_e),
      .dc_i       (res_dc_i),
      .dc_q       (res_dc_q),
      .p          (res_p),
      .gc         (res_gc)
    );
  end else begin : g_no_iq_correct
    assign cordic_valid = in_valid;
    assign cordic_first = in_first;
    assign cordic_last = in_last;
    assign cordic_even = in_even;
    assign cordic_odd = in_odd;
    assign res_dc_i = '0;
    assign res_dc_q = '0;
    assign res_p = '0;
    assign res_gc = '0;
  end

  // CORDIC
  mfa_cordic u_cordic_even (
    .clk    (clk),
    .in_i   (cordic_even[31:16]),
    .in_q   (cordic_even[15:0]),
    .t_base (t_base_e),
    .t_step (t_step_e),
    .mag    (mag_e)
  );

  mfa_cordic u_cordic_odd (
    .clk    (clk),
    .in_i   (cordic_odd[31:16]),
    .in_q   (cordic_odd[15:0]),
    .t_base (t_base_o),
    .t_step (t_step_o),
    .mag    ()
  );

  logic [2:0] cordic_valid_stage;
  logic [2:0] cordic_first_stage;
  logic [2:0] cordic_last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_valid_stage <= '0;
      cordic_first_stage <= '0;
      cordic_last_stage <= '0;
    end else begin
      cordic_valid_stage <= {cordic_valid_stage[1:0], cordic_valid};
      cordic_first_stage <= {cordic_first_stage[1:0], cordic_first};
      cordic_last_stage <= {cordic_last_stage[1:0], cordic_last};
    end
  end

  // last CORDIC stage, derotation
  logic signed [11:0] td_e;
  logic signed [11:0] td_o;
  logic signed [11:0] de;
  logic signed [11:0] d_o;
  logic signed [19:0] derotation_freq;
  logic [11:0]        derotation_mag;
  logic               derotation_valid;
  logic               derotation_first;
  logic               derotation_last;

  mfa_nco #(
    .ACS_UNITS (ACS_UNITS)
  ) u_nco (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .pass_num   (pass_num),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_freq   (cfg_freq),
    .in_valid   (cordic_valid_stage[2]),
    .in_first   (cordic_first_stage[2]),
    .t_base_e   (t_base_e),
    .t_step_e   (t_step_e),
    .t_base_o   (t_base_o),
    .t_step_o   (t_step_o),
    .lp_valid   (lp_valid),
    .lp_e       (lp_e),
    .td_e       (td_e),
    .td_o       (td_o),
    .de         (de),
    .d_o        (d_o),
    .freq       (derotation_freq)
  );

  always_ff @(posedge clk) begin
    derotation_mag <= mag_e;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotation_valid <= 1'b0;
      derotation_first <= 1'b0;
      derotation_last <= 1'b0;
    end else begin
      derotation_valid <= cordic_valid_stage[2];
      derotation_first <= cordic_first_stage[2];
      derotation_last <= cordic_last_stage[2];
    end
  end

  // interpolation
  // With 8 units the interpolator starts its pair phase on the first pair of
  // the pass, one cycle before that pair reaches it, and so holds its outputs
  // through every empty cycle whatever the latency ahead of it.
  if (ACS_UNITS == 8) begin : g_pace
    logic first_pair;

    assign first_pair = cordic_valid_stage[2] && cordic_first_stage[2];

    always_ff @(posedge clk) begin
      if (derotation_valid)
        assert (u_interpolator.g_pace.pair);
    end
  end else begin : g_pace
    // never selected, kept so that the port expression elaborates
    localparam bit first_pair = 1'b0;
  end

  mfa_interpolator #(
    .ACS_UNITS (ACS_UNITS)
  ) u_interpolator (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (ACS_UNITS == 16 ? pass_start : g_pace.first_pair),
    .pass_num   (pass_num),
    .cfg_kt     (cfg_kt),
    .cfg_mu     (cfg_mu),
    .td_e       (td_e),
    .td_o       (td_o),
    .de         (de),
    .d_o        (d_o),
    .lp_valid   (lp_valid),
    .lp_et      (lp_et),
    .ti_e       (fe_ti_e),
    .ti_o       (fe_ti_o),
    .d1         (fe_d1),
    .d2         (fe_d2),
    .mu_used    (fe_mu),
    .mu         (res_mu)
  );

  always_ff @(posedge clk) begin
    fe_mag <= derotation_mag;
    fe_freq <= derotation_freq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
      fe_first <= 1'b0;
      fe_last <= 1'b0;
    end else begin
      fe_valid <= derotation_valid;
      fe_first <= derotation_first;
      fe_last <= derotation_last;
    end
  end

endmodule
