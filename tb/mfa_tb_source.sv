// Sample burst source
`ifndef MFA_TB_SOURCE_SV
`define MFA_TB_SOURCE_SV

module mfa_tb_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_ready,
  output logic        smp_valid,
  output logic [47:0] smp_data,
  output logic        smp_first,
  output logic        smp_last
);
  import mfa_tb_pkg::*;

  localparam int NO_LAST = -1;

  int gap_permille = 0;
  bit abort = 1'b0;

  int cycle = 0;
  int sends = 0;
  int beats_taken = 0;
  int total_beats = 0;
  int first_taken_cycle = 0;
  int second_taken_cycle = 0;
  int last_taken_cycle = 0;
  real first_taken_ns = 0.0;
  real last_taken_ns = 0.0;
  bit active = 1'b0;

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    smp_first = 1'b0;
    smp_last = 1'b0;
  end

  always @(negedge clk)
    cycle++;

  // Offers beats 0 to count-1 of a store burst. Beat 0 carries smp_first when asked, and
  // the beat numbered last carries smp_last. Returns early when abort is raised.
  task automatic send(input int burst, input int count, input bit with_first, input int last);
    active = 1'b1;
    sends++;
    beats_taken = 0;

    for (int beat = 0; beat < count && !abort; beat++) begin
      while (gap_permille > 0 && $urandom_range(999) < gap_permille && !abort) begin
        @(negedge clk);
        smp_valid = 1'b0;
      end

      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = sample_words[burst * BURST_BEATS + beat % BURST_BEATS];
      smp_first = with_first && beat == 0;
      smp_last = beat == last;

      do
        @(posedge clk);
      while (!(smp_ready && rst_n) && !abort);
      if (!abort) begin
        beats_taken++;
        total_beats++;
        last_taken_cycle = cycle;
        last_taken_ns = $realtime;
        if (beat == 0) begin
          first_taken_cycle = cycle;
          first_taken_ns = $realtime;
        end
        if (beat == 1)
          second_taken_cycle = cycle;
      end
    end

    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    active = 1'b0;
  endtask

  task automatic send_burst(input int burst);
    send(burst, BURST_BEATS, 1'b1, BURST_BEATS - 1);
  endtask

endmodule

`endif
