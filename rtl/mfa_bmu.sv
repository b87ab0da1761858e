// Branch metric unit: scales the received increments of one step by the
// modulation-index estimate and measures them against the 64 reference
// branches. Everything is one registered stage, so hc is read in the same
// cycle as the increments.

module mfa_bmu (
  input  logic                clk,
  input  logic signed [11:0]  step_d1,
  input  logic signed [11:0]  step_d2,
  input  logic signed [9:0]   hc,
  input  logic [767:0]        ref_r1,
  input  logic [767:0]        ref_r2,
  input  logic [63:0]         ref_used,
  output logic signed [11:0]  d1,
  output logic signed [11:0]  d2,
  output logic [63:0][6:0]    metric
);

  // D + ((D * hc) >>> 10) equals (D * (1024 + hc)) >>> 10, which needs one
  // product and no adder after it.
  logic signed [11:0] gain;
  logic signed [23:0] product1;
  logic signed [23:0] product2;
  logic signed [11:0] scaled1;
  logic signed [11:0] scaled2;

  assign gain = 12'sd1024 + 12'(hc);
  assign product1 = step_d1 * gain;
  assign product2 = step_d2 * gain;

  function automatic logic signed [11:0] saturate(input logic signed [23:0] value);
    logic signed [13:0] shifted;
    shifted = value[23:10];
    if (shifted > 14'sd2047)
      return 12'sd2047;
    if (shifted < -14'sd2048)
      return -12'sd2048;
    return shifted[11:0];
  endfunction

  assign scaled1 = saturate(product1);
  assign scaled2 = saturate(product2);

  // Metrics of the 64 branches
  logic [63:0][6:0] metric_next;

  for (genvar branch = 0; branch < 64; branch++) begin : g_branch
    logic [11:0] error1;
    logic [11:0] error2;
    logic [11:0] distance1;
    logic [11:0] distance2;
    logic [12:0] distance;

    assign error1 = scaled1 - ref_r1[12*branch +: 12];
    assign error2 = scaled2 - ref_r2[12*branch +: 12];
    assign distance1 = error1[11] ? -error1 : error1;
    assign distance2 = error2[11] ? -error2 : error2;
    assign distance = distance1 + distance2;

    always_comb begin
      if (!ref_used[branch] || distance[12:10] != 3'd0)
        metric_next[branch] = 7'd127;
      else
        metric_next[branch] = distance[9:3];
    end
  end

  always_ff @(posedge clk) begin
    d1 <= scaled1;
    d2 <= scaled2;
    metric <= metric_next;
  end

endmodule
