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

  logic [3:0][9:0]  candidate;
  logic [3:0][11:0] phase_candidate;

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    assign candidate[b] = pred_metric[b] + 10'(branch_metric[b]);
    assign phase_candidate[b] = pred_phase[b] + branch_increment[b];
  end

  // Modulo compares, x < y when wrap10(x - y) is negative
  logic [9:0] diff10;
  logic [9:0] diff32;
  logic [9:0] diff20;
  logic [9:0] diff21;
  logic [9:0] diff30;
  logic [9:0] diff31;
  logic       pick1;
  logic       pick3;
  logic       pick_upper;
  logic [1:0] best;

  assign diff10 = candidate[1] - candidate[0];
  assign diff32 = candidate[3] - candidate[2];
  assign diff20 = candidate[2] - candidate[0];
  assign diff21 = candidate[2] - candidate[1];
  assign diff30 = candidate[3] - candidate[0];
  assign diff31 = candidate[3] - candidate[1];

  assign pick1 = diff10[9];
  assign pick3 = diff32[9];

  always_comb begin
    case ({pick3, pick1})
      2'b00:   pick_upper = diff20[9];
      2'b01:   pick_upper = diff21[9];
      2'b10:   pick_upper = diff30[9];
      default: pick_upper = diff31[9];
    endcase
  end

  assign best = pick_upper ? {1'b1, pick3} : {1'b0, pick1};

  always_ff @(posedge clk) begin
    if (init) begin
      metric <= '0;
      phase <= init_phase;
      exchange <= '0;
    end else begin
      metric <= candidate[best];
      phase <= phase_candidate[best];
      exchange <= {pred_exchange[best][9:0], best};
    end
    decision <= best;
  end

endmodule
