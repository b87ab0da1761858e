// Front-end testbench, driven cycle by cycle from a stimulus file
module tb_front_end;

  parameter int IQ_CORRECTION = 0;

  logic               clk;
  logic               rst_n;
  logic               pass_start;
  logic               pass_num;
  logic        [3:0]  cfg_kp;
  logic        [3:0]  cfg_ki;
  logic        [2:0]  cfg_kt;
  logic signed [19:0] cfg_freq;
  logic        [7:0]  cfg_mu;
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic        [31:0] in_even;
  logic        [31:0] in_odd;
  logic               lp_valid;
  logic signed [11:0] lp_e;
  logic signed [12:0] lp_et;

  logic               fe_valid;
  logic               fe_first;
  logic               fe_last;
  logic signed [11:0] fe_ti_e;
  logic signed [11:0] fe_ti_o;
  logic signed [11:0] fe_d1;
  logic signed [11:0] fe_d2;
  logic        [11:0] fe_mag;
  logic        [7:0]  fe_mu;
  logic signed [19:0] fe_freq;
  logic        [7:0]  res_mu;
  logic signed [15:0] res_dc_i;
  logic signed [15:0] res_dc_q;
  logic signed [11:0] res_p;
  logic signed [11:0] res_gc;

  mfa_front_end #(
    .IQ_CORRECTION (IQ_CORRECTION)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .pass_num   (pass_num),
    .cfg_kp     (cfg_kp),
    .cfg_ki     (cfg_ki),
    .cfg_kt     (cfg_kt),
    .cfg_freq   (cfg_freq),
    .cfg_mu     (cfg_mu),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_even    (in_even),
    .in_odd     (in_odd),
    .lp_valid   (lp_valid),
    .lp_e       (lp_e),
    .lp_et      (lp_et),
    .fe_valid   (fe_valid),
    .fe_first   (fe_first),
    .fe_last    (fe_last),
    .fe_ti_e    (fe_ti_e),
    .fe_ti_o    (fe_ti_o),
    .fe_d1      (fe_d1),
    .fe_d2      (fe_d2),
    .fe_mag     (fe_mag),
    .fe_mu      (fe_mu),
    .fe_freq    (fe_freq),
    .res_mu     (res_mu),
    .res_dc_i   (res_dc_i),
    .res_dc_q   (res_dc_q),
    .res_p      (res_p),
    .res_gc     (res_gc)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  string  stimulus_path;
  string  output_path;
  integer stimulus_file;
  integer output_file;
  integer fields;
  integer cycle;

  // Inputs change and outputs are sampled at the falling edge, so both belong
  // to the cycle that ends at the next rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("output=%s", output_path)) begin
      $fatal(1, "usage: +stimulus=FILE +output=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    output_file = $fopen(output_path, "w");
    if (stimulus_file == 0 || output_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_path, output_path);
    end

    cycle = 0;
    forever begin
      @(negedge clk);
      // CORDIC phases and NCO phase in the last CORDIC stage, then the derotated pair
      if (dut.cordic_valid_stage[2]) begin
        $fwrite(output_file, "T %0d %0d %0d %0d\n", cycle, 12'(dut.t_base_e + 12'(dut.t_step_e)),
                12'(dut.t_base_o + 12'(dut.t_step_o)), dut.u_nco.ph);
      end
      if (dut.derotation_valid) begin
        $fwrite(output_file, "D %0d %0d %0d\n", cycle, dut.td_e, dut.td_o);
      end
      if (fe_valid) begin
        $fwrite(output_file, "F %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                cycle, fe_first, fe_last, fe_ti_e, fe_ti_o, fe_d1, fe_d2, fe_mag, fe_mu, fe_freq,
                res_mu, res_dc_i, res_dc_q, res_p, res_gc);
      end
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, pass_start, pass_num, cfg_kp, cfg_ki, cfg_kt, cfg_freq, cfg_mu,
                       in_valid, in_first, in_last, in_even, in_odd, lp_valid, lp_e, lp_et);
      if (fields != 16) begin
        break;
      end
      cycle = cycle + 1;
    end
    $fwrite(output_file, "end %0d\n", cycle);
    $fclose(output_file);
    $finish;
  end

endmodule
