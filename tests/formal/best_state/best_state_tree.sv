// Best-state search of mfa_cpm_mod as a tree of pairwise compares, the
// form that the one-hot search replaced. The body is that module's type,
// compare and tree unchanged.
module best_state_tree (
  input  logic [15:0][67:0] entry,
  output logic [67:0]       best
);

  typedef struct packed {
    logic [9:0]         metric;
    logic [3:0]         state;
    logic [11:0]        phase;
    logic [11:0]        exchange;
    logic signed [11:0] r1;
    logic signed [11:0] r2;
    logic               hc_down;
    logic               hc_up;
    logic signed [1:0]  wm;
    logic signed [1:0]  we;
  } survivor_t;

  // Kogge-Stone adder, so that the compares of the search stay parallel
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

  // Tree of four, 0 against 1 and 2 against 3, then the winners, ties to
  // the lower index. The six compares run in parallel, and the pair winners
  // are selected before the last compare is known.
  function automatic survivor_t first_of_four(input survivor_t [3:0] entry);
    logic      pick1;
    logic      pick3;
    logic      pick_upper;
    survivor_t lower;
    survivor_t upper;
    pick1 = less(entry[1].metric, entry[0].metric);
    pick3 = less(entry[3].metric, entry[2].metric);
    case ({pick3, pick1})
      2'b00:   pick_upper = less(entry[2].metric, entry[0].metric);
      2'b01:   pick_upper = less(entry[2].metric, entry[1].metric);
      2'b10:   pick_upper = less(entry[3].metric, entry[0].metric);
      default: pick_upper = less(entry[3].metric, entry[1].metric);
    endcase
    lower = pick1 ? entry[1] : entry[0];
    upper = pick3 ? entry[3] : entry[2];
    return pick_upper ? upper : lower;
  endfunction

  survivor_t [15:0] survivor;

  assign survivor = entry;

  // Modulo minimum, groups of four then the group winners
  survivor_t [3:0] group_winner;
  survivor_t       winner;

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign group_winner[group] = first_of_four(survivor[4*group +: 4]);
  end

  assign winner = first_of_four(group_winner);

  assign best = winner;
endmodule
