// Replays the front-end outputs of each pass into mfa_detector and logs
// what the detector does, step by step.

`timescale 1ns / 1ps

module tb_detector #(
  parameter int ACS_UNITS = 16
);

  localparam int MAX_PASSES = 64;
  localparam int PAIR_CYCLES = ACS_UNITS == 16 ? 1 : 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.255 clk = ~clk;

  logic               pass_start = 1'b0;
  logic               pass_num = 1'b0;
  logic [1:0]         cfg_mod = '0;
  logic [2:0]         cfg_kh = '0;
  logic [3:0]         burst_tag = '0;
  logic               fe_valid = 1'b0;
  logic               fe_first = 1'b0;
  logic               fe_last = 1'b0;
  logic signed [11:0] fe_ti_e = '0;
  logic signed [11:0] fe_ti_o = '0;
  logic signed [11:0] fe_d1 = '0;
  logic signed [11:0] fe_d2 = '0;
  logic [11:0]        fe_mag = '0;
  logic [7:0]         fe_mu = '0;
  logic signed [19:0] fe_freq = '0;
  logic               lp_valid;
  logic signed [11:0] lp_e;
  logic signed [12:0] lp_et;
  logic               sv_we;
  logic [8:0]         sv_addr;
  logic [31:0]        sv_data;
  logic               rec_we;
  logic [8:0]         rec_addr;
  logic [63:0]        rec_data;
  logic               pass_done;
  logic [3:0]         end_state;
  logic [31:0]        acc_sq;
  logic [31:0]        acc_devm;
  logic [31:0]        acc_devr;
  logic [31:0]        acc_freq;
  logic signed [9:0]  res_hc;

  mfa_detector #(.ACS_UNITS(ACS_UNITS)) dut (.*);

  logic [9:0]  pass_config [MAX_PASSES];
  logic [87:0] pairs [MAX_PASSES * 512];
  int          passes;
  int          log_file;
  int          cycle = 0;
  string       path;

  always @(posedge clk) cycle <= cycle + 1;

  // Trace of internal and output values
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.bmu_step) begin
        $fwrite(log_file, "H %0d\n", dut.hc);
        $fwrite(log_file, "D %0d %0d\n", dut.scaled_d1, dut.scaled_d2);
      end
      if (dut.loop_step)
        $fwrite(log_file, "B %0d %0d\n", dut.end_state, dut.best_phase);
      if (fe_valid && fe_first)
        $fwrite(log_file, "F %0d\n", cycle);
      if (lp_valid)
        $fwrite(log_file, "L %0d %0d %0d\n", lp_e, lp_et, cycle);
      if (sv_we)
        $fwrite(log_file, "S %0d %08x\n", sv_addr, sv_data);
      if (rec_we)
        $fwrite(log_file, "R %0d %016x\n", rec_addr, rec_data);
      if (pass_done)
        $fwrite(log_file, "P %0d %0d %0d %0d %0d %0d %0d\n", cycle, end_state,
                acc_sq, $signed(acc_devm), acc_devr, $signed(acc_freq), res_hc);
    end
  end

  task automatic run_pass(input int index);
    logic [87:0] pair;
    @(negedge clk);
    {pass_num, cfg_mod, cfg_kh, burst_tag} = pass_config[index];
    pass_start = 1'b1;
    $fwrite(log_file, "G %0d %0d\n", index, cycle);
    @(negedge clk);
    pass_start = 1'b0;
    repeat (7) @(negedge clk);
    for (int k = 0; k < 512; k++) begin
      pair = pairs[index * 512 + k];
      fe_valid = 1'b1;
      fe_first = k == 0;
      fe_last = k == 511;
      {fe_ti_e, fe_ti_o, fe_d1, fe_d2, fe_mag, fe_mu, fe_freq} = pair;
      @(negedge clk);
      // With 8 units the front end holds D1 and D2 through the empty cycle
      // after a pair, and the rest is not to be read.
      for (int gap = 1; gap < PAIR_CYCLES; gap++) begin
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_last = 1'b0;
        fe_ti_e = ~fe_ti_e;
        fe_ti_o = ~fe_ti_o;
        fe_mag = ~fe_mag;
        fe_mu = ~fe_mu;
        fe_freq = ~fe_freq;
        @(negedge clk);
      end
    end
    fe_valid = 1'b0;
    fe_first = 1'b0;
    fe_last = 1'b0;
    fe_ti_e = 'x;
    fe_ti_o = 'x;
    fe_d1 = 'x;
    fe_d2 = 'x;
    while (!pass_done)
      @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("passes=%d", passes))
      $fatal(1, "no +passes");
    if (!$value$plusargs("config=%s", path))
      $fatal(1, "no +config");
    $readmemh(path, pass_config);
    if (!$value$plusargs("pairs=%s", path))
      $fatal(1, "no +pairs");
    $readmemh(path, pairs);
    if (!$value$plusargs("log=%s", path))
      $fatal(1, "no +log");
    log_file = $fopen(path, "w");
    if (log_file == 0)
      $fatal(1, "cannot open %s", path);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int index = 0; index < passes; index++)
      run_pass(index);
    $fwrite(log_file, "E\n");
    $fclose(log_file);
    $finish;
  end

  initial begin
    #(5ms * PAIR_CYCLES);
    $fatal(1, "timeout");
  end

endmodule
