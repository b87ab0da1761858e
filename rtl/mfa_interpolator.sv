// Timing interpolation and phase increments
//
// Each derotated phase is moved toward the sample before it by the fraction
// mu of their difference, and the two half-symbol increments are taken from
// the interpolated phases. D2 needs the even sample of the next pair, so the
// D2 given with pair k belongs to pair k-1. The timing accumulator macc, whose
// upper byte is mu, takes the timing loop update. With 8 ACS units the
// outputs load once a pair and hold through the empty cycle after it, for D2
// and for the detector, which reads D1 and D2 in both cycles of a step.
module mfa_interpolator #(
  parameter int ACS_UNITS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               pass_start,
  input  logic               pass_num,
  input  logic        [2:0]  cfg_kt,
  input  logic        [7:0]  cfg_mu,

  input  logic signed [11:0] td_e,
  input  logic signed [11:0] td_o,
  input  logic signed [11:0] de,
  input  logic signed [11:0] d_o,

  input  logic               lp_valid,
  input  logic signed [12:0] lp_et,

  output logic signed [11:0] ti_e,
  output logic signed [11:0] ti_o,
  output logic signed [11:0] d1,
  output logic signed [11:0] d2,
  output logic        [7:0]  mu_used,
  output logic        [7:0]  mu
);

  logic [15:0] macc;

  assign mu = macc[15:8];

  // interpolation
  logic signed [19:0] product_e;
  logic signed [19:0] product_o;
  logic signed [11:0] offset_e;
  logic signed [11:0] offset_o;

  assign product_e = signed'({1'b0, mu}) * de;
  assign product_o = signed'({1'b0, mu}) * d_o;
  assign offset_e = product_e[19:8];
  assign offset_o = product_o[19:8];

  // pair phase
  if (ACS_UNITS == 8) begin : g_pace
    logic pair;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pair <= 1'b0;
      else
        pair <= pass_start || !pair;
    end
  end else begin : g_pace
    localparam bit pair = 1'b1;
  end

  // D1 and D2 are summed from the offsets directly, which keeps the ti_e and
  // ti_o subtracts off their path.
  always_ff @(posedge clk) begin
    if (g_pace.pair) begin
      ti_e <= td_e - offset_e;
      ti_o <= td_o - offset_o;
      d1 <= d_o - offset_o + offset_e;
      d2 <= td_e - offset_e - ti_o;
      mu_used <= mu;
    end
  end

  // Timing loop. The error arrives late in the cycle from the detector, so
  // the add is a Kogge-Stone tree with kept carries, as in the CORDIC.
  localparam int LEVELS = 5;

  logic        [20:0] augend;
  logic        [20:0] addend;
  logic        [20:0] half_sum;
  logic        [20:0] propagate [LEVELS + 1];
  (* keep *) logic [20:0] carry [LEVELS + 1];
  logic signed [20:0] macc_sum;

  assign augend = {5'd0, macc};
  assign addend = 21'(lp_et) <<< cfg_kt;
  assign half_sum = augend ^ addend;
  assign propagate[0] = half_sum;
  assign carry[0] = augend & addend;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    assign carry[l + 1] = carry[l] | (propagate[l] & (carry[l] << (1 << l)));
    assign propagate[l + 1] = propagate[l] & ((propagate[l] << (1 << l)) | 21'((1 << (1 << l)) - 1));
  end

  assign macc_sum = half_sum ^ {carry[LEVELS][19:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macc <= '0;
    end else if (pass_start && !pass_num) begin
      macc <= {cfg_mu, 8'd0};
    end else if (lp_valid) begin
      macc <= usat16(macc_sum);
    end
  end

  function automatic logic [15:0] usat16(input logic signed [20:0] value);
    if (value < 21'sd0) begin
      return 16'd0;
    end
    if (value > 21'sd65535) begin
      return 16'hffff;
    end
    return value[15:0];
  endfunction

endmodule
