// Branch metric unit. The received increments of a step are scaled by the
// modulation-index estimate 1 + hc/1024 in the input register cycle and
// compared with the reference increments of the 64 branches in the next.
// The loop update at the end of the input cycle can still move hc, so the
// scaling adds that change times D as a late row of its carry-save tree,
// and the metrics see exactly the hc of their own cycle. With 8 ACS units a
// step takes two cycles and 32 lanes serve the 64 branches, half a step each.

module mfa_bmu #(
  parameter int ACS_UNITS = 16
) (
  input  logic                clk,
  input  logic signed [11:0]  next_d1,
  input  logic signed [11:0]  next_d2,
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

  // Kogge-Stone adder for the scaling. The default adder mapping leaves both
  // cycles of this unit several nanoseconds too long.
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

  // Sklansky adder for the 64 branches. It has the depth of Kogge-Stone with
  // fewer nodes, which saves about 1,600 cells here.
  function automatic logic [12:0] sparse_add(input logic [12:0] a, input logic [12:0] b, input logic carry);
    logic [12:0] half_sum;
    logic [12:0] group_generate;
    logic [12:0] group_propagate;
    int          source;

    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry);
    for (int distance = 1; distance < 13; distance = distance * 2) begin
      for (int k = 0; k < 13; k++) begin
        if ((k & distance) != 0) begin
          source = (k & ~(2 * distance - 1)) + distance - 1;
          group_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[source]);
          group_propagate[k] = group_propagate[k] & group_propagate[source];
        end
      end
    end
    return half_sum ^ {group_generate[11:0], carry};
  endfunction

  // Carry-save adder, carry in the upper 24 bits
  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {((a & b) | (c & (a ^ b))) << 1, a ^ b ^ c};
  endfunction

  // Scaling
  // D + ((D * hc) >>> 10) equals (D * (1024 + hc)) >>> 10. The eleven rows
  // of D * (1024 + hc) are reduced first and the row of hc_change * D joins
  // at the last level.
  logic [10:0] gain;

  // 1024 + hc
  assign gain = {~hc[9], hc[9], hc[8:0]};

  function automatic logic signed [11:0] scale(input logic signed [11:0] value, input logic [10:0] factor,
                                               input logic signed [2:0] change);
    logic [10:0][23:0] row;
    logic [23:0]       change_row;
    logic [47:0]       level1a;
    logic [47:0]       level1b;
    logic [47:0]       level1c;
    logic [47:0]       level2a;
    logic [47:0]       level2b;
    logic [47:0]       level3a;
    logic [47:0]       level3b;
    logic [47:0]       level4;
    logic [47:0]       level5;
    logic [47:0]       level6;
    logic [23:0]       product;
    logic signed [13:0] shifted;

    for (int i = 0; i < 11; i++)
      row[i] = factor[i] ? 24'(value) << i : '0;
    case (change)
      3'sd1, -3'sd1: change_row = 24'(value);
      3'sd2, -3'sd2: change_row = 24'(value) << 1;
      default:       change_row = '0;
    endcase
    change_row = change_row ^ {24{change[2]}};

    level1a = carry_save(row[0], row[1], row[2]);
    level1b = carry_save(row[3], row[4], row[5]);
    level1c = carry_save(row[6], row[7], row[8]);
    level2a = carry_save(level1a[23:0], level1a[47:24], level1b[23:0]);
    level2b = carry_save(level1b[47:24], level1c[23:0], level1c[47:24]);
    level3a = carry_save(level2a[23:0], level2a[47:24], level2b[23:0]);
    level3b = carry_save(level2b[47:24], row[9], row[10]);
    level4 = carry_save(level3a[23:0], level3a[47:24], level3b[23:0]);
    level5 = carry_save(level4[23:0], level4[47:24], level3b[47:24]);
    level6 = carry_save(level5[23:0], level5[47:24], change_row);
    product = prefix_add(level6[23:0], level6[47:24], change[2]);

    shifted = product[23:10];
    if (shifted > 14'sd2047)
      return 12'sd2047;
    if (shifted < -14'sd2048)
      return -12'sd2048;
    return shifted[11:0];
  endfunction

  always_ff @(posedge clk) begin
    d1 <= scale(next_d1, gain, hc_change);
    d2 <= scale(next_d2, gain, hc_change);
  end

  // Metrics of the 64 branches
  // The last step has D2 = D1 and counts the first half twice, so its
  // second error is replaced by the first. |e1| + |e2| is summed as
  // (e1 ^ s1) + (e2 ^ s2) + s1 + s2, with s2 joining at bit 0 of a
  // carry-save level and s1 as the carry in.
  localparam int LANES = ACS_UNITS == 16 ? 64 : 32;

  logic [63:0][6:0] metric_next;

  // With 8 units lane i takes branch i in the first half of a step and
  // branch 32 + i in the second. The detector selects the references of the
  // half ahead of the lanes, and it holds the scaling inputs for both cycles,
  // so d1 and d2 load the same values twice.
  if (ACS_UNITS == 8) begin : g_half
    assign metric_next[63:LANES] = '0;
  end

  for (genvar branch = 0; branch < LANES; branch++) begin : g_branch
    logic [11:0] error1;
    logic [11:0] error2;
    logic [11:0] error2_step;
    logic [10:0] folded1;
    logic [10:0] folded2;
    logic [11:0] sum_bits;
    logic [11:0] carry_bits;
    logic [12:0] distance;

    assign error1 = 12'(sparse_add(13'(d1), 13'(~ref_r1[12*branch +: 12]), 1'b1));
    assign error2_step = 12'(sparse_add(13'(d2), 13'(~ref_r2[12*branch +: 12]), 1'b1));
    assign error2 = last ? error1 : error2_step;
    assign folded1 = error1[10:0] ^ {11{error1[11]}};
    assign folded2 = error2[10:0] ^ {11{error2[11]}};
    assign sum_bits = {1'b0, folded1 ^ folded2 ^ {10'd0, error2[11]}};
    assign carry_bits = {(folded1 & folded2) | ({10'd0, error2[11]} & (folded1 ^ folded2)), 1'b0};
    assign distance = sparse_add(13'(sum_bits), 13'(carry_bits), error1[11]);

    assign metric_next[branch] = (!ref_used[branch] || distance[12:10] != 3'd0) ? 7'd127 : distance[9:3];
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
