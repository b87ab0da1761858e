// Branch metric unit. The received increments of a step are scaled by the
// modulation-index estimate 1 + hc/1024 and compared with the reference
// increments of the 64 branches. The product with hc is formed a cycle
// early, in the input register cycle, and corrected by the change of hc at
// the end of that cycle, so the metrics still see the hc of their own cycle.

module mfa_bmu (
  input  logic                clk,
  input  logic signed [11:0]  next_d1,
  input  logic signed [11:0]  next_d2,
  input  logic signed [11:0]  step_d1,
  input  logic signed [11:0]  step_d2,
  input  logic signed [9:0]   hc,
  input  logic signed [2:0]   hc_change,
  input  logic                last,
  input  logic [767:0]        ref_r1,
  input  logic [767:0]        ref_r2,
  input  logic [63:0]         ref_used,
  output logic signed [11:0]  d1,
  output logic signed [11:0]  d2,
  output logic [63:0][6:0]    metric
);

  // Kogge-Stone adder for the paths of this stage, which the default
  // adder mapping leaves about 3 ns too long.
  function automatic logic [23:0] prefix_add(input logic [23:0] a, input logic [23:0] b, input logic carry);
    logic [23:0] half_sum;
    logic [23:0] group_generate;
    logic [23:0] group_propagate;

    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry);
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int k = 23; k >= distance; k--) begin
        group_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k - distance]);
        group_propagate[k] = group_propagate[k] & group_propagate[k - distance];
      end
    end
    return half_sum ^ {group_generate[22:0], carry};
  endfunction

  // Scaling
  // D + ((D * hc) >>> 10) equals (D * (1024 + hc)) >>> 10. The product
  // registered here used the hc before the loop update at the end of the
  // cycle, which changes hc by at most 2, so hc_change * D is added back.
  logic signed [11:0] gain;
  logic signed [23:0] product1;
  logic signed [23:0] product2;

  assign gain = 12'sd1024 + 12'(hc);

  always_ff @(posedge clk) begin
    product1 <= next_d1 * gain;
    product2 <= next_d2 * gain;
  end

  function automatic logic signed [11:0] scale(input logic signed [23:0] product,
                                               input logic signed [11:0] value,
                                               input logic signed [2:0] change);
    logic [23:0] addend;
    logic [23:0] corrected;
    logic signed [13:0] shifted;

    case (change)
      3'sd1, -3'sd1: addend = 24'(value);
      3'sd2, -3'sd2: addend = 24'(value) << 1;
      default:       addend = '0;
    endcase
    corrected = prefix_add(product, addend ^ {24{change[2]}}, change[2]);
    shifted = corrected[23:10];
    if (shifted > 14'sd2047)
      return 12'sd2047;
    if (shifted < -14'sd2048)
      return -12'sd2048;
    return shifted[11:0];
  endfunction

  logic signed [11:0] scaled1;
  logic signed [11:0] scaled2;

  assign scaled1 = scale(product1, step_d1, hc_change);
  assign scaled2 = scale(product2, step_d2, hc_change);

  // Metrics of the 64 branches
  // The last step has D2 = D1 and counts the first half twice, so its
  // second half is measured against r1. |e1| + |e2| is summed as
  // (e1 ^ s1) + (e2 ^ s2) + s1 + s2, with s2 joining at bit 0 of a
  // carry-save level and s1 as the carry in.
  logic [63:0][6:0] metric_next;

  for (genvar branch = 0; branch < 64; branch++) begin : g_branch
    logic [11:0] reference2;
    logic [11:0] error1;
    logic [11:0] error2;
    logic [10:0] folded1;
    logic [10:0] folded2;
    logic [11:0] sum_bits;
    logic [11:0] carry_bits;
    logic [12:0] distance;

    assign error1 = 12'(prefix_add(24'(scaled1), 24'(~ref_r1[12*branch +: 12]), 1'b1));
    assign reference2 = last ? ref_r1[12*branch +: 12] : ref_r2[12*branch +: 12];
    assign error2 = 12'(prefix_add(24'(scaled2), 24'(~reference2), 1'b1));
    assign folded1 = error1[10:0] ^ {11{error1[11]}};
    assign folded2 = error2[10:0] ^ {11{error2[11]}};
    assign sum_bits = {1'b0, folded1 ^ folded2 ^ {10'd0, error2[11]}};
    assign carry_bits = {(folded1 & folded2) | ({10'd0, error2[11]} & (folded1 ^ folded2)), 1'b0};
    assign distance = 13'(prefix_add(24'(sum_bits), 24'(carry_bits), error1[11]));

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
