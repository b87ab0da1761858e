// The 16 ACS units of the trellis and the survivor word of each step.
// State s = 4a + b stands for (x[n-1], x[n-2]) = (a, b). The unit of new
// state 4c + a reads its four predecessors 4a + b and branches 16c + 4a + b,
// so the shuffle is fixed wiring and each unit takes four adjacent metrics.

module mfa_acs_array (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,
  input  logic               init,
  input  logic [11:0]        init_phase,
  input  logic [63:0][6:0]   branch_metric,
  input  logic [767:0]       ref_r1,
  input  logic [767:0]       ref_r2,
  output logic [15:0][9:0]   metric,
  output logic [15:0][11:0]  phase,
  output logic [15:0][11:0]  exchange,
  output logic [15:0][1:0]   decision,
  output logic               sv_we,
  output logic [8:0]         sv_addr,
  output logic [31:0]        sv_data
);

  for (genvar state = 0; state < 16; state++) begin : g_state
    localparam int A = state % 4;

    logic [3:0][11:0] increment;

    for (genvar b = 0; b < 4; b++) begin : g_branch
      localparam int BRANCH = 4 * state + b;

      assign increment[b] = ref_r1[12*BRANCH +: 12] + ref_r2[12*BRANCH +: 12];
    end

    mfa_acs u_acs (
      .clk              (clk),
      .init             (init),
      .init_phase       (init_phase),
      .pred_metric      (metric[4*A +: 4]),
      .pred_phase       (phase[4*A +: 4]),
      .pred_exchange    (exchange[4*A +: 4]),
      .branch_metric    (branch_metric[4*state +: 4]),
      .branch_increment (increment),
      .metric           (metric[state]),
      .phase            (phase[state]),
      .exchange         (exchange[state]),
      .decision         (decision[state])
    );
  end

  // Survivor word, address n for step n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_we <= 1'b0;
      sv_addr <= '0;
    end else begin
      sv_we <= step;
      if (init)
        sv_addr <= '1;
      else if (step)
        sv_addr <= sv_addr + 9'd1;
    end
  end

  assign sv_data = decision;

endmodule
