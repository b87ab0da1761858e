// The ACS units of the trellis and the survivor word of each step.
// State s = 4a + b stands for (x[n-1], x[n-2]) = (a, b). The unit of new
// state 4c + a reads its four predecessors 4a + b and branches 16c + 4a + b,
// so the shuffle is fixed wiring and each unit takes four adjacent metrics.
// With 8 units each unit serves states u and u + 8 in the two halves of a
// step, and step marks the second half.

module mfa_acs_array #(
  parameter int ACS_UNITS = 16
) (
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

  // One unit a state, with its own state registers
  for (genvar state = 0; state < (ACS_UNITS == 16 ? 16 : 0); state++) begin : g_state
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

  // Two-cycle step
  // States 4c + a and 4(c + 2) + a read the same four predecessors, so unit
  // u computes state u in the first half and state u + 8 in the second with
  // the same metric inputs, and only its branch metrics and increments
  // change. The first half's results wait in the holding register, which
  // loads every cycle, and all 16 states are written at the end of the
  // second half. The second half therefore still reads the metrics of the
  // previous step.
  if (ACS_UNITS == 8) begin : g_half
    logic [7:0][9:0]  next_metric;
    logic [7:0][11:0] next_phase;
    logic [7:0][11:0] next_exchange;
    logic [7:0][1:0]  next_decision;
    logic [7:0][9:0]  hold_metric;
    logic [7:0][11:0] hold_phase;
    logic [7:0][11:0] hold_exchange;
    logic [7:0][1:0]  hold_decision;

    for (genvar unit = 0; unit < 8; unit++) begin : g_unit
      localparam int A = unit % 4;

      logic [3:0][11:0] increment;

      for (genvar b = 0; b < 4; b++) begin : g_branch
        localparam int FIRST = 4 * unit + b;
        localparam int SECOND = FIRST + 32;

        logic [11:0] first_increment;
        logic [11:0] second_increment;

        assign first_increment = ref_r1[12*FIRST +: 12] + ref_r2[12*FIRST +: 12];
        assign second_increment = ref_r1[12*SECOND +: 12] + ref_r2[12*SECOND +: 12];
        assign increment[b] = step ? second_increment : first_increment;
      end

      mfa_acs_shared u_acs (
        .pred_metric      (metric[4*A +: 4]),
        .pred_phase       (phase[4*A +: 4]),
        .pred_exchange    (exchange[4*A +: 4]),
        .branch_metric    (branch_metric[4*unit +: 4]),
        .branch_increment (increment),
        .metric           (next_metric[unit]),
        .phase            (next_phase[unit]),
        .exchange         (next_exchange[unit]),
        .decision         (next_decision[unit])
      );
    end

    always_ff @(posedge clk) begin
      hold_metric <= next_metric;
      hold_phase <= next_phase;
      hold_exchange <= next_exchange;
      hold_decision <= next_decision;
    end

    always_ff @(posedge clk) begin
      if (init) begin
        metric <= '0;
        phase <= {16{init_phase}};
        exchange <= '0;
      end else if (step) begin
        metric <= {next_metric, hold_metric};
        phase <= {next_phase, hold_phase};
        exchange <= {next_exchange, hold_exchange};
      end
      if (step)
        decision <= {next_decision, hold_decision};
    end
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
