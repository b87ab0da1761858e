// Carrier NCO and derotation
//
// The NCO phase ph is read at the even sample of a pair and ph + f at the odd
// one, and their upper 12 bits derotate the CORDIC phases in the last CORDIC
// stage, where the differences that the interpolator scales by mu are formed
// too. Each CORDIC gives its phase as an early base and a late step of 0 to 2,
// so every difference is taken from the bases and the steps are added last.
// The phase advance of a pair, the proportional correction and the integral
// update of f land in the same cycle as the loop error, with the phase sum
// taken as one three-input add.
module mfa_nco #(
  parameter int ACS_UNITS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_start,
  input  logic               pass_num,
  input  logic        [3:0]  cfg_kp,
  input  logic        [3:0]  cfg_ki,
  input  logic signed [19:0] cfg_freq,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic        [11:0] t_base_e,
  input  logic        [1:0]  t_step_e,
  input  logic        [11:0] t_base_o,
  input  logic        [1:0]  t_step_o,

  input  logic               lp_valid,
  input  logic signed [11:0] lp_e,

  output logic signed [11:0] td_e,
  output logic signed [11:0] td_o,
  output logic signed [11:0] de,
  output logic signed [11:0] d_o,
  output logic signed [19:0] freq
);

  logic        [19:0] ph;
  logic signed [19:0] f;
  logic        [7:0]  f_fraction;

  // derotation
  logic        [19:0] ph_odd;
  logic signed [11:0] td_e_base;
  logic signed [11:0] td_o_base;
  logic signed [11:0] de_base;
  logic signed [11:0] do_base;
  logic signed [2:0]  do_step;

  assign ph_odd = ph + f;
  assign td_e_base = t_base_e - ph[19:8];
  assign td_o_base = t_base_o - ph_odd[19:8];
  assign de_base = t_base_e - (ph[19:8] + td_o);
  assign do_base = td_o_base - td_e_base;
  assign do_step = 3'(t_step_o) - 3'(t_step_e);

  // The first pair of a pass has no earlier sample, so its even phase is kept.
  // With 8 units td_o holds through the empty cycle, because de takes the
  // odd phase of the previous pair.
  always_ff @(posedge clk) begin
    td_e <= td_e_base + 12'(t_step_e);
    if (ACS_UNITS == 16 || in_valid)
      td_o <= td_o_base + 12'(t_step_o);
    de <= in_first ? 12'sd0 : de_base + 12'(t_step_e);
    d_o <= do_base + 12'(do_step);
    freq <= f;
  end

  // loop filter
  logic signed [19:0] error_scaled;
  logic signed [19:0] proportional;
  logic signed [27:0] integral;
  logic signed [19:0] advance;
  logic        [19:0] ph_advanced;

  assign error_scaled = {lp_e, 8'd0};
  assign proportional = lp_valid ? error_scaled >>> cfg_kp : 20'sd0;
  // The integral keeps 8 bits below f, so that small errors of either sign
  // are not all rounded down.
  assign integral = signed'({lp_e, 16'd0}) >>> cfg_ki;
  assign advance = in_valid ? f <<< 1 : 20'sd0;
  assign ph_advanced = ph + advance;

  // The loop error arrives late in the cycle from the detector, so its two
  // adds are Kogge-Stone trees with kept carries, as in the CORDIC. The phase
  // advance is summed first from registers.
  for (genvar a = 0; a < 2; a++) begin : g_add
    localparam int N = (a == 0) ? 20 : 29;
    localparam int LEVELS = $clog2(N);

    logic [N - 1:0] augend;
    logic [N - 1:0] addend;
    logic [N - 1:0] half_sum;
    logic [N - 1:0] propagate [LEVELS + 1];
    (* keep *) logic [N - 1:0] carry [LEVELS + 1];
    logic [N - 1:0] sum;

    if (a == 0) begin : g_phase
      assign augend = ph_advanced;
      assign addend = proportional;
    end else begin : g_frequency
      assign augend = 29'(signed'({f, f_fraction}));
      assign addend = 29'(integral);
    end

    assign half_sum = augend ^ addend;
    assign propagate[0] = half_sum;
    assign carry[0] = augend & addend;

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      assign carry[l + 1] = carry[l] | (propagate[l] & (carry[l] << (1 << l)));
      assign propagate[l + 1] = propagate[l] & ((propagate[l] << (1 << l)) | N'((1 << (1 << l)) - 1));
    end

    assign sum = half_sum ^ {carry[LEVELS][N - 2:0], 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph <= '0;
    end else if (pass_start) begin
      ph <= '0;
    end else begin
      ph <= g_add[0].sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f <= '0;
      f_fraction <= '0;
    end else if (pass_start && !pass_num) begin
      f <= cfg_freq;
      f_fraction <= '0;
    end else if (lp_valid) begin
      {f, f_fraction} <= sat28(signed'(g_add[1].sum));
    end
  end

  function automatic logic signed [27:0] sat28(input logic signed [28:0] value);
    if (value > 29'sd134217727) begin
      return 28'sh7ffffff;
    end
    if (value < -29'sd134217728) begin
      return 28'sh8000000;
    end
    return value[27:0];
  endfunction

endmodule
