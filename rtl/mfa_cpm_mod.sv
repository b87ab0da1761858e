// Best state, delayed decisions and the record of each symbol. A 16-way
// modulo minimum picks the best state after every step and registers its
// phase, its register exchange and the reference values of its branch for
// the loops, with the sign of eh formed for every state while the search
// runs. One-hot selects are formed from the six compares within each group
// of four and again between the group winners, and only the winners'
// metrics wait for the second compares, so that the payload takes a single
// AND-OR after them. The oldest symbol of the best exchange is the delayed
// decision y[n-7], which steps the record reference phase and gives the
// record of symbol n-7 two cycles later.

module mfa_cpm_mod #(
  parameter int ACS_UNITS = 16
) (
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
  output logic                loop_step,
  output logic                loop_last,
  output logic [3:0]          best_state,
  output logic [11:0]         best_phase,
  output logic signed [11:0]  best_r2,
  output logic                best_hc_down,
  output logic                best_hc_up,
  output logic signed [1:0]   best_wm,
  output logic signed [1:0]   best_we,
  output logic                rec_we,
  output logic [8:0]          rec_addr,
  output logic [63:0]         rec_data,
  output logic signed [12:0]  rec_rsum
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

  // One-hot first of four, ties to the lower index. These selects equal
  // those of a tree of pairwise compares only while less is transitive,
  // which holds while all metrics lie within half the modulo range.
  function automatic logic [3:0] first_of_four(input logic [3:0][9:0] value);
    logic less10;
    logic less20;
    logic less21;
    logic less30;
    logic less31;
    logic less32;
    less10 = less(value[1], value[0]);
    less20 = less(value[2], value[0]);
    less21 = less(value[2], value[1]);
    less30 = less(value[3], value[0]);
    less31 = less(value[3], value[1]);
    less32 = less(value[3], value[2]);
    first_of_four[0] = !less10 && !less20 && !less30;
    first_of_four[1] = less10 && !less21 && !less31;
    first_of_four[2] = less20 && less21 && !less32;
    first_of_four[3] = less30 && less31 && less32;
  endfunction

  function automatic survivor_t select_one_hot(input logic [3:0] select, input survivor_t [3:0] entry);
    survivor_t chosen;
    chosen = '0;
    for (int k = 0; k < 4; k++)
      chosen = chosen | ({$bits(survivor_t){select[k]}} & entry[k]);
    return chosen;
  endfunction

  // Branch of every state, looked up while the search runs
  survivor_t [15:0] survivor;

  for (genvar state = 0; state < 16; state++) begin : g_state
    logic [5:0] branch;
    logic signed [11:0] r1;
    logic signed [11:0] r2;
    logic signed [12:0] rsum;
    logic signed [13:0] error_increment;
    logic               agree;

    assign branch = {4'(state), decision[state]};
    assign r1 = ref_r1[12*branch +: 12];
    assign r2 = ref_r2[12*branch +: 12];
    assign survivor[state].metric = metric[state];
    assign survivor[state].state = 4'(state);
    assign survivor[state].phase = phase[state];
    assign survivor[state].exchange = exchange[state];
    assign survivor[state].r1 = r1;
    assign survivor[state].r2 = r2;
    assign rsum = 13'(r1) + 13'(r2);
    assign error_increment = 14'(scaled_sum) - 14'(rsum);
    assign agree = error_increment[13] == rsum[12];
    assign survivor[state].hc_down = error_increment != '0 && rsum != '0 && agree;
    assign survivor[state].hc_up = error_increment != '0 && rsum != '0 && !agree;
    assign survivor[state].wm = ref_wm[2*branch +: 2];
    assign survivor[state].we = ref_we[2*branch +: 2];
  end

  // Modulo minimum, groups of four then the group winners
  logic [3:0][3:0] local_select;
  survivor_t [3:0] group_winner;
  logic [3:0][9:0] group_metric;
  logic [3:0]      group_select;
  survivor_t       winner;

  for (genvar group = 0; group < 4; group++) begin : g_group
    assign local_select[group] = first_of_four(metric[4*group +: 4]);
    assign group_winner[group] = select_one_hot(local_select[group], survivor[4*group +: 4]);
    assign group_metric[group] = group_winner[group].metric;
  end

  assign group_select = first_of_four(group_metric);
  assign winner = select_one_hot(group_select, group_winner);

  logic [11:0]        best_exchange;
  logic signed [11:0] best_r1;

  always_ff @(posedge clk) begin
    if (step) begin
      best_state <= winner.state;
      best_phase <= winner.phase;
      best_exchange <= winner.exchange;
      best_r1 <= winner.r1;
      best_r2 <= winner.r2;
      best_hc_down <= winner.hc_down;
      best_hc_up <= winner.hc_up;
      best_wm <= winner.wm;
      best_we <= winner.we;
    end
  end

  // Delayed decisions
  // After the last step the records of y[505..511] are taken from the final
  // best state, one a cycle, indexed by the low bits of the record number.
  logic        flush;
  logic        decide;
  logic [1:0]  delayed;
  logic [1:0]  flush_symbol;
  logic [1:0]  history1;
  logic [1:0]  history2;
  logic [9:0]  record_index;
  logic [5:0]  record_branch;

  // With 8 units the records after the last step come one every second
  // cycle, as in the pass, because the pair delay lines move once a step.
  if (ACS_UNITS == 8) begin : g_pace
    logic second;
    logic flush_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second <= 1'b0;
      else
        second <= loop_step || !second;
    end

    assign flush_slot = !second;
  end else begin : g_pace
    localparam bit flush_slot = 1'b1;
  end

  assign decide = loop_step || (g_pace.flush_slot ? flush : 1'b0);

  always_comb begin
    case (record_index[2:0])
      3'd1:    flush_symbol = best_exchange[9:8];
      3'd2:    flush_symbol = best_exchange[7:6];
      3'd3:    flush_symbol = best_exchange[5:4];
      3'd4:    flush_symbol = best_exchange[3:2];
      3'd5:    flush_symbol = best_exchange[1:0];
      3'd6:    flush_symbol = best_state[1:0];
      default: flush_symbol = best_state[3:2];
    endcase
  end

  assign delayed = flush ? flush_symbol : best_exchange[11:10];
  assign record_branch = {delayed, history1, history2};

  logic               record_valid;
  logic [8:0]         record_number;
  logic [1:0]         record_symbol;
  logic signed [11:0] record_r1;
  logic signed [11:0] record_r2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_step <= 1'b0;
      loop_last <= 1'b0;
      flush <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      loop_step <= step;
      loop_last <= step && last;
      if (loop_step && loop_last && pass2)
        flush <= 1'b1;
      else if (g_pace.flush_slot ? record_index == 10'd511 : 1'b0)
        flush <= 1'b0;
      record_valid <= decide && pass2 && !record_index[9];
    end
  end

  always_ff @(posedge clk) begin
    if (init)
      record_index <= -10'sd7;
    else if (decide)
      record_index <= record_index + 10'd1;
    if (decide) begin
      history1 <= delayed;
      history2 <= history1;
    end
    record_number <= record_index[8:0];
    record_symbol <= delayed;
    record_r1 <= ref_r1[12*record_branch +: 12];
    record_r2 <= ref_r2[12*record_branch +: 12];
  end

  // Phase of the best path one step back
  // The records follow the delayed decisions, and a decision that the
  // survivors drop later would leave the reference off their path for the
  // rest of the burst. So each step keeps the best path's phase after
  // branch n-1, and the record of symbol m compares its next reference
  // with the one of step m+1. A difference that wins the vote twice is
  // taken out.
  localparam int PATH_DELAY = 7;

  logic [11:0]                 path_phase;
  logic [PATH_DELAY-1:0]       path_valid;
  logic [PATH_DELAY-1:0][11:0] path_history;

  assign path_phase = best_phase - best_r1 - best_r2;

  always_ff @(posedge clk) begin
    if (decide) begin
      path_history <= {path_history[PATH_DELAY-2:0], path_phase};
      path_valid <= {path_valid[PATH_DELAY-2:0], loop_step};
    end
  end

  // Record reference phase and record word
  logic [11:0]        reference;
  logic [11:0]        reference_next;
  logic [11:0]        path_difference;
  logic [11:0]        vote_difference;
  logic [1:0]         votes;
  logic               path_agrees;
  logic [11:0]        increment_sum;
  logic [11:0]        error_even;
  logic [11:0]        error_odd;
  logic signed [9:0]  error_even_sat;
  logic signed [9:0]  error_odd_sat;

  function automatic logic signed [9:0] saturate10(input logic signed [11:0] value);
    if (value > 12'sd511)
      return 10'sd511;
    if (value < -12'sd512)
      return -10'sd512;
    return value[9:0];
  endfunction

  assign increment_sum = next_phase - even_phase;
  assign error_even = even_phase - reference;
  assign error_odd = odd_phase - reference - record_r1;
  assign error_even_sat = saturate10(error_even);
  assign error_odd_sat = saturate10(error_odd);

  assign reference_next = reference + record_r1 + record_r2;
  assign path_difference = path_history[PATH_DELAY-1] - reference_next;
  assign path_agrees = path_difference == vote_difference;

  always_ff @(posedge clk) begin
    if (init) begin
      vote_difference <= '0;
      votes <= '0;
    end else if (record_valid && path_valid[PATH_DELAY-1]) begin
      if (path_agrees)
        votes <= votes == 2'd2 ? 2'd2 : votes + 2'd1;
      else if (votes != '0)
        votes <= votes - 2'd1;
      else begin
        vote_difference <= path_difference;
        votes <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init)
      reference <= init_phase;
    else if (record_valid && path_valid[PATH_DELAY-1] && path_agrees && votes != '0)
      reference <= path_history[PATH_DELAY-1];
    else if (record_valid)
      reference <= reference_next;
    rec_addr <= record_number;
    rec_data <= {burst_tag, record_number, record_symbol, error_even_sat, error_odd_sat,
                 increment_sum, magnitude, mu};
    rec_rsum <= 13'(record_r1) + 13'(record_r2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rec_we <= 1'b0;
    else
      rec_we <= record_valid;
  end

endmodule
