// Add-compare-select for one trellis state, with the survivor's reference
// phase and register exchange. The four candidates are compared as in a
// tree (0 against 1 and 2 against 3, then the winners, ties to the lower
// predecessor), but all six differences are formed at once and the tree
// only selects among their signs.

module mfa_acs (
  input  logic               clk,
  input  logic               init,
  input  logic [11:0]        init_phase,
  input  logic [3:0][9:0]    pred_metric,
  input  logic [3:0][11:0]   pred_phase,
  input  logic [3:0][11:0]   pred_exchange,
  input  logic [3:0][6:0]    branch_metric,
  input  logic [3:0][11:0]   branch_increment,
  output logic [9:0]         metric,
  output logic [11:0]        phase,
  output logic [11:0]        exchange,
  output logic [1:0]         decision
);

  // Kogge-Stone adder. Written out so that synthesis keeps the six
  // compares in parallel instead of sharing one subtractor behind a mux.
  function automatic logic [11:0] prefix_add(input logic [11:0] a, input logic [11:0] b, input logic carry);
    logic [11:0] half_sum;
    logic [11:0] group_generate;
    logic [11:0] group_propagate;

    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry);
    for (int distance = 1; distance < 12; distance = distance * 2) begin
      for (int k = 11; k >= distance; k--) begin
        group_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k - distance]);
        group_propagate[k] = group_propagate[k] & group_propagate[k - distance];
      end
    end
    return half_sum ^ {group_generate[10:0], carry};
  endfunction

  // x < y modulo 1024 when wrap10(x - y) is negative
  function automatic logic less(input logic [9:0] x, input logic [9:0] y);
    logic [11:0] difference;
    difference = prefix_add(12'(x), 12'(~y), 1'b1);
    return difference[9];
  endfunction

  logic [3:0][9:0] candidate;

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    assign candidate[b] = 10'(prefix_add(12'(pred_metric[b]), 12'(branch_metric[b]), 1'b0));
  end

  logic pick1;
  logic pick3;
  logic pick_upper;

  assign pick1 = less(candidate[1], candidate[0]);
  assign pick3 = less(candidate[3], candidate[2]);

  always_comb begin
    case ({pick3, pick1})
      2'b00:   pick_upper = less(candidate[2], candidate[0]);
      2'b01:   pick_upper = less(candidate[2], candidate[1]);
      2'b10:   pick_upper = less(candidate[3], candidate[0]);
      default: pick_upper = less(candidate[3], candidate[1]);
    endcase
  end

  // Select
  // Pair winners are chosen first, so only the last 2:1 select waits for
  // pick_upper. The phase is added once for each pair winner.
  logic [9:0]  lower_metric;
  logic [9:0]  upper_metric;
  logic [11:0] lower_phase;
  logic [11:0] upper_phase;
  logic [11:0] lower_exchange;
  logic [11:0] upper_exchange;

  assign lower_metric = pick1 ? candidate[1] : candidate[0];
  assign upper_metric = pick3 ? candidate[3] : candidate[2];
  assign lower_phase = prefix_add(pick1 ? pred_phase[1] : pred_phase[0],
                                  pick1 ? branch_increment[1] : branch_increment[0], 1'b0);
  assign upper_phase = prefix_add(pick3 ? pred_phase[3] : pred_phase[2],
                                  pick3 ? branch_increment[3] : branch_increment[2], 1'b0);
  assign lower_exchange = {pick1 ? pred_exchange[1][9:0] : pred_exchange[0][9:0], 1'b0, pick1};
  assign upper_exchange = {pick3 ? pred_exchange[3][9:0] : pred_exchange[2][9:0], 1'b1, pick3};

  always_ff @(posedge clk) begin
    if (init) begin
      metric <= '0;
      phase <= init_phase;
      exchange <= '0;
    end else begin
      metric <= pick_upper ? upper_metric : lower_metric;
      phase <= pick_upper ? upper_phase : lower_phase;
      exchange <= pick_upper ? upper_exchange : lower_exchange;
    end
    decision <= {pick_upper, pick_upper ? pick3 : pick1};
  end

endmodule

// Add-compare-select of one state without registers, for a unit that serves
// two states in turn. The compares and selects are those of mfa_acs.

module mfa_acs_shared (
  input  logic [3:0][9:0]    pred_metric,
  input  logic [3:0][11:0]   pred_phase,
  input  logic [3:0][11:0]   pred_exchange,
  input  logic [3:0][6:0]    branch_metric,
  input  logic [3:0][11:0]   branch_increment,
  output logic [9:0]         metric,
  output logic [11:0]        phase,
  output logic [11:0]        exchange,
  output logic [1:0]         decision
);

  function automatic logic [11:0] prefix_add(input logic [11:0] a, input logic [11:0] b, input logic carry);
    logic [11:0] half_sum;
    logic [11:0] group_generate;
    logic [11:0] group_propagate;

    half_sum = a ^ b;
    group_generate = a & b;
    group_propagate = half_sum;
    group_generate[0] = group_generate[0] | (half_sum[0] & carry);
    for (int distance = 1; distance < 12; distance = distance * 2) begin
      for (int k = 11; k >= distance; k--) begin
        group_generate[k] = group_generate[k] | (group_propagate[k] & group_generate[k - distance]);
        group_propagate[k] = group_propagate[k] & group_propagate[k - distance];
      end
    end
    return half_sum ^ {group_generate[10:0], carry};
  endfunction

  function automatic logic less(input logic [9:0] x, input logic [9:0] y);
    logic [11:0] difference;
    difference = prefix_add(12'(x), 12'(~y), 1'b1);
    return difference[9];
  endfunction

  logic [3:0][9:0] candidate;

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    assign candidate[b] = 10'(prefix_add(12'(pred_metric[b]), 12'(branch_metric[b]), 1'b0));
  end

  logic pick1;
  logic pick3;
  logic pick_upper;

  assign pick1 = less(candidate[1], candidate[0]);
  assign pick3 = less(candidate[3], candidate[2]);

  always_comb begin
    case ({pick3, pick1})
      2'b00:   pick_upper = less(candidate[2], candidate[0]);
      2'b01:   pick_upper = less(candidate[2], candidate[1]);
      2'b10:   pick_upper = less(candidate[3], candidate[0]);
      default: pick_upper = less(candidate[3], candidate[1]);
    endcase
  end

  // Select
  logic [9:0]  lower_metric;
  logic [9:0]  upper_metric;
  logic [11:0] lower_phase;
  logic [11:0] upper_phase;
  logic [11:0] lower_exchange;
  logic [11:0] upper_exchange;

  assign lower_metric = pick1 ? candidate[1] : candidate[0];
  assign upper_metric = pick3 ? candidate[3] : candidate[2];
  assign lower_phase = prefix_add(pick1 ? pred_phase[1] : pred_phase[0],
                                  pick1 ? branch_increment[1] : branch_increment[0], 1'b0);
  assign upper_phase = prefix_add(pick3 ? pred_phase[3] : pred_phase[2],
                                  pick3 ? branch_increment[3] : branch_increment[2], 1'b0);
  assign lower_exchange = {pick1 ? pred_exchange[1][9:0] : pred_exchange[0][9:0], 1'b0, pick1};
  assign upper_exchange = {pick3 ? pred_exchange[3][9:0] : pred_exchange[2][9:0], 1'b1, pick3};

  assign metric = pick_upper ? upper_metric : lower_metric;
  assign phase = pick_upper ? upper_phase : lower_phase;
  assign exchange = pick_upper ? upper_exchange : lower_exchange;
  assign decision = {pick_upper, pick_upper ? pick3 : pick1};

endmodule
