// One-hot best-state search of mfa_cpm_mod (u_search) against the pairwise
// tree (u_tree) on the same 16 survivors, every input free
module best_state_miter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init,
  input  logic [11:0]         init_phase,
  input  logic                step,
  input  logic                last,
  input  logic                pass2,
  input  logic [3:0]          burst_tag,
  input  logic [767:0]        ref_r1,
  input  logic [767:0]        ref_r2,
  input  logic [127:0]        ref_wm,
  input  logic [127:0]        ref_we,
  input  logic [15:0][9:0]    metric,
  input  logic [15:0][11:0]   phase,
  input  logic [15:0][11:0]   exchange,
  input  logic [15:0][1:0]    decision,
  input  logic signed [12:0]  scaled_sum,
  input  logic [11:0]         even_phase,
  input  logic [11:0]         odd_phase,
  input  logic [11:0]         next_phase,
  input  logic [8:0]          magnitude,
  input  logic [7:0]          mu,
  input  logic [9:0]          window_base
);
  logic                loop_step;
  logic                loop_last;
  logic [3:0]          best_state;
  logic [11:0]         best_phase;
  logic signed [11:0]  best_r2;
  logic                best_hc_down;
  logic                best_hc_up;
  logic signed [1:0]   best_wm;
  logic signed [1:0]   best_we;
  logic                rec_we;
  logic [8:0]          rec_addr;
  logic [63:0]         rec_data;
  logic signed [12:0]  rec_rsum;

  mfa_cpm_mod u_search (.*);

  // reference search
  // HIGHER_TIES hands the tree each group of four in reverse order, which
  // sends ties within a group to the higher state and must show in the
  // group winners.
  logic [15:0][67:0] entry;
  logic [67:0]       tree_best;

  for (genvar state = 0; state < 16; state++) begin : g_entry
`ifdef HIGHER_TIES
    assign entry[state] = u_search.survivor[state ^ 3];
`else
    assign entry[state] = u_search.survivor[state];
`endif
  end

  best_state_tree u_tree (.entry(entry), .best(tree_best));

  // metrics within half the modulo range
  // WIDE_WINDOW drops this, which must let the two searches differ.
  logic [15:0][9:0] offset;

  for (genvar state = 0; state < 16; state++) begin : g_window
    assign offset[state] = metric[state] - window_base;
`ifndef WIDE_WINDOW
    always_comb
      assume (!offset[state][9]);
`endif
  end

  // group winners, then every field of the winner
  // A single check of the winner ran past ten minutes, so it is split in
  // two. GROUPS proves the group winners equal, and the default takes that
  // as given and compares the winner.
`ifdef GROUPS
  for (genvar group = 0; group < 4; group++) begin : g_group
    always_comb
      group_equal: assert (u_search.group_winner[group] == u_tree.group_winner[group]);
  end
`else
  for (genvar group = 0; group < 4; group++) begin : g_group
    always_comb
      assume (u_search.group_winner[group] == u_tree.group_winner[group]);
  end

  always_comb begin
    metric_equal: assert (u_search.winner.metric == u_tree.winner.metric);
    state_equal: assert (u_search.winner.state == u_tree.winner.state);
    phase_equal: assert (u_search.winner.phase == u_tree.winner.phase);
    exchange_equal: assert (u_search.winner.exchange == u_tree.winner.exchange);
    r1_equal: assert (u_search.winner.r1 == u_tree.winner.r1);
    r2_equal: assert (u_search.winner.r2 == u_tree.winner.r2);
    hc_down_equal: assert (u_search.winner.hc_down == u_tree.winner.hc_down);
    hc_up_equal: assert (u_search.winner.hc_up == u_tree.winner.hc_up);
    wm_equal: assert (u_search.winner.wm == u_tree.winner.wm);
    we_equal: assert (u_search.winner.we == u_tree.winner.we);
    whole_equal: assert (u_search.winner == tree_best);
  end
`endif
endmodule
