// Modulation fidelity analyzer, top level
module fulmar_mfa #(
  parameter int IQ_CORRECTION = 0,
  parameter int ACS_UNITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_last,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_start,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  if (ACS_UNITS != 16 && ACS_UNITS != 8) begin : g_unsupported
    $error("fulmar_mfa supports ACS_UNITS = 16 or 8 only");
  end

  logic core_rst_n;
  logic ring_core_rst_n;

  // resets
  mfa_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  mfa_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // control ring
  logic         snap_req;
  logic         snap_busy;
  logic         snap_done;
  logic [56:0]  snap_cfg;
  logic         res_send;
  logic [255:0] res_data;
  logic         res_busy;

  mfa_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .snap_req       (snap_req),
    .snap_busy      (snap_busy),
    .snap_done      (snap_done),
    .snap_cfg       (snap_cfg),
    .res_send       (res_send),
    .res_data       (res_data),
    .res_busy       (res_busy)
  );

  // sample input
  logic [1:0]  pair_full;
  logic        capture_start;
  logic        capture_done;
  logic        capture_pair;
  logic        burst_dropped;
  logic [3:0]  store_write_enable;
  logic [8:0]  store_address;
  logic [31:0] store_data;

  mfa_sample_in u_sample_in (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .smp_valid          (smp_valid),
    .smp_ready          (smp_ready),
    .smp_data           (smp_data),
    .smp_first          (smp_first),
    .smp_last           (smp_last),
    .snap_req           (snap_req),
    .snap_busy          (snap_busy),
    .snap_done          (snap_done),
    .snap_cfg           (snap_cfg),
    .pair_full          (pair_full),
    .capture_start      (capture_start),
    .capture_done       (capture_done),
    .capture_pair       (capture_pair),
    .burst_dropped      (burst_dropped),
    .store_write_enable (store_write_enable),
    .store_address      (store_address),
    .store_data         (store_data)
  );

  // sequencer
  logic [3:0]         sample_read_enable;
  logic [8:0]         sample_read_address;
  logic [31:0]        sample_read_data [4];
  logic               front_end_clock_enable;
  logic               pass_start;
  logic               pass_num;
  logic [3:0]         cfg_kp;
  logic [3:0]         cfg_ki;
  logic [2:0]         cfg_kt;
  logic signed [19:0] cfg_freq;
  logic [7:0]         cfg_mu;
  logic [1:0]         cfg_mod;
  logic [2:0]         cfg_kh;
  logic [3:0]         burst_tag;
  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [31:0]        in_even;
  logic [31:0]        in_odd;
  logic [1:0]         survivor_write_bank;
  logic               record_write_pair;
  logic               pass_done;
  logic [3:0]         end_state;
  logic [31:0]        acc_sq;
  logic [31:0]        acc_devm;
  logic [31:0]        acc_devr;
  logic [31:0]        acc_freq;
  logic signed [9:0]  res_hc;
  logic [7:0]         res_mu;
  logic signed [15:0] res_dc_i;
  logic signed [15:0] res_dc_q;
  logic signed [11:0] res_p;
  logic signed [11:0] res_gc;
  logic               traceback_clock_enable;
  logic               traceback_start;
  logic               traceback_pair;
  logic [3:0]         traceback_end_state_1;
  logic [3:0]         traceback_end_state_2;
  logic [3:0]         traceback_tag;
  logic               traceback_done;
  logic [9:0]         traceback_disagreements;
  logic               record_drain_start;
  logic               record_drain_pair;
  logic [63:0]        summary;
  logic               summary_ready;
  logic               record_drained;
  logic               symbol_drain_start;
  logic               symbol_drain_pair;
  logic               symbol_drained;

  mfa_sequencer #(
    .ACS_UNITS (ACS_UNITS)
  ) u_sequencer (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .snap_cfg                (snap_cfg),
    .capture_start           (capture_start),
    .capture_done            (capture_done),
    .capture_pair            (capture_pair),
    .burst_dropped           (burst_dropped),
    .pair_full               (pair_full),
    .sample_read_enable      (sample_read_enable),
    .sample_read_address     (sample_read_address),
    .sample_read_data        (sample_read_data),
    .front_end_clock_enable  (front_end_clock_enable),
    .pass_start              (pass_start),
    .pass_num                (pass_num),
    .cfg_kp                  (cfg_kp),
    .cfg_ki                  (cfg_ki),
    .cfg_kt                  (cfg_kt),
    .cfg_freq                (cfg_freq),
    .cfg_mu                  (cfg_mu),
    .cfg_mod                 (cfg_mod),
    .cfg_kh                  (cfg_kh),
    .burst_tag               (burst_tag),
    .in_valid                (in_valid),
    .in_first                (in_first),
    .in_last                 (in_last),
    .in_even                 (in_even),
    .in_odd                  (in_odd),
    .survivor_write_bank     (survivor_write_bank),
    .record_write_pair       (record_write_pair),
    .pass_done               (pass_done),
    .end_state               (end_state),
    .acc_sq                  (acc_sq),
    .acc_devm                (acc_devm),
    .acc_devr                (acc_devr),
    .acc_freq                (acc_freq),
    .res_hc                  (res_hc),
    .res_mu                  (res_mu),
    .res_dc_i                (res_dc_i),
    .res_dc_q                (res_dc_q),
    .res_p                   (res_p),
    .res_gc                  (res_gc),
    .traceback_clock_enable  (traceback_clock_enable),
    .traceback_start         (traceback_start),
    .traceback_pair          (traceback_pair),
    .traceback_end_state_1   (traceback_end_state_1),
    .traceback_end_state_2   (traceback_end_state_2),
    .traceback_tag           (traceback_tag),
    .traceback_done          (traceback_done),
    .traceback_disagreements (traceback_disagreements),
    .record_drain_start      (record_drain_start),
    .record_drain_pair       (record_drain_pair),
    .summary                 (summary),
    .summary_ready           (summary_ready),
    .record_drained          (record_drained),
    .symbol_drain_start      (symbol_drain_start),
    .symbol_drain_pair       (symbol_drain_pair),
    .symbol_drained          (symbol_drained),
    .res_send                (res_send),
    .res_data                (res_data),
    .res_busy                (res_busy)
  );

  // front end and detector, clocked during passes
  logic               front_end_clk;
  logic               fe_valid;
  logic               fe_first;
  logic               fe_last;
  logic signed [11:0] fe_ti_e;
  logic signed [11:0] fe_ti_o;
  logic signed [11:0] fe_d1;
  logic signed [11:0] fe_d2;
  logic [11:0]        fe_mag;
  logic [7:0]         fe_mu;
  logic signed [19:0] fe_freq;
  logic               lp_valid;
  logic signed [11:0] lp_e;
  logic signed [12:0] lp_et;
  logic               sv_we;
  logic [8:0]         sv_addr;
  logic [31:0]        sv_data;
  logic               rec_we;
  logic [8:0]         rec_addr;
  logic [63:0]        rec_word;

  mfa_clock_gate u_front_end_gate (
    .clk         (clk),
    .enable      (front_end_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (front_end_clk)
  );

  mfa_front_end #(
    .IQ_CORRECTION (IQ_CORRECTION),
    .ACS_UNITS     (ACS_UNITS)
  ) u_front_end (
    .clk        (front_end_clk),
    .rst_n      (core_rst_n),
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

  mfa_detector #(
    .ACS_UNITS (ACS_UNITS)
  ) u_detector (
    .clk        (front_end_clk),
    .rst_n      (core_rst_n),
    .pass_start (pass_start),
    .pass_num   (pass_num),
    .cfg_mod    (cfg_mod),
    .cfg_kh     (cfg_kh),
    .burst_tag  (burst_tag),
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
    .lp_valid   (lp_valid),
    .lp_e       (lp_e),
    .lp_et      (lp_et),
    .sv_we      (sv_we),
    .sv_addr    (sv_addr),
    .sv_data    (sv_data),
    .rec_we     (rec_we),
    .rec_addr   (rec_addr),
    .rec_data   (rec_word),
    .pass_done  (pass_done),
    .end_state  (end_state),
    .acc_sq     (acc_sq),
    .acc_devm   (acc_devm),
    .acc_devr   (acc_devr),
    .acc_freq   (acc_freq),
    .res_hc     (res_hc)
  );

  // traceback
  logic        traceback_clk;
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;
  logic [31:0] bank_read_data_1;
  logic [31:0] bank_read_data_2;
  logic        symbol_write_enable;
  logic [8:0]  symbol_write_address;
  logic [15:0] symbol_write_data;

  mfa_clock_gate u_traceback_gate (
    .clk         (clk),
    .enable      (traceback_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (traceback_clk)
  );

  mfa_traceback u_traceback (
    .clk                  (traceback_clk),
    .rst_n                (core_rst_n),
    .start                (traceback_start),
    .end_state_1          (traceback_end_state_1),
    .end_state_2          (traceback_end_state_2),
    .tag                  (traceback_tag),
    .bank_read_enable     (bank_read_enable),
    .bank_read_address    (bank_read_address),
    .bank_read_data_1     (bank_read_data_1),
    .bank_read_data_2     (bank_read_data_2),
    .symbol_write_enable  (symbol_write_enable),
    .symbol_write_address (symbol_write_address),
    .symbol_write_data    (symbol_write_data),
    .done                 (traceback_done),
    .disagreements        (traceback_disagreements)
  );

  // record stream
  logic [1:0]  record_write_enable;
  logic [1:0]  record_read_enable;
  logic [8:0]  record_address [2];
  logic [63:0] record_write_data;
  logic [63:0] record_read_data [2];

  mfa_record u_record_out (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rec_we              (rec_we),
    .rec_addr            (rec_addr),
    .rec_data            (rec_word),
    .write_pair          (record_write_pair),
    .drain_start         (record_drain_start),
    .drain_pair          (record_drain_pair),
    .summary             (summary),
    .summary_ready       (summary_ready),
    .drained             (record_drained),
    .buffer_write_enable (record_write_enable),
    .buffer_read_enable  (record_read_enable),
    .buffer_address      (record_address),
    .buffer_write_data   (record_write_data),
    .buffer_read_data    (record_read_data),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .out_data            (rec_data)
  );

  // symbol stream
  logic [1:0]  symbol_buffer_write_enable;
  logic [1:0]  symbol_read_enable;
  logic [8:0]  symbol_address [2];
  logic [15:0] symbol_write_word;
  logic [15:0] symbol_read_data [2];

  mfa_symbol_out u_symbol_out (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .write_enable        (symbol_write_enable),
    .write_address       (symbol_write_address),
    .write_data          (symbol_write_data),
    .write_pair          (traceback_pair),
    .drain_start         (symbol_drain_start),
    .drain_pair          (symbol_drain_pair),
    .drained             (symbol_drained),
    .buffer_write_enable (symbol_buffer_write_enable),
    .buffer_read_enable  (symbol_read_enable),
    .buffer_address      (symbol_address),
    .buffer_write_data   (symbol_write_word),
    .buffer_read_data    (symbol_read_data),
    .sym_valid           (sym_valid),
    .sym_ready           (sym_ready),
    .out_data            (sym_data)
  );

  // sample stores, index 2b even and 2b + 1 odd
  logic [8:0] sample_address [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sample_address[i] = store_write_enable[i] ? store_address : sample_read_address;
    end
  end

  mfa_sram_1p_512x32 u_sample_0 (
    .clk          (clk),
    .write_enable (store_write_enable[0]),
    .read_enable  (sample_read_enable[0]),
    .address      (sample_address[0]),
    .write_data   (store_data),
    .read_data    (sample_read_data[0])
  );

  mfa_sram_1p_512x32 u_sample_1 (
    .clk          (clk),
    .write_enable (store_write_enable[1]),
    .read_enable  (sample_read_enable[1]),
    .address      (sample_address[1]),
    .write_data   (store_data),
    .read_data    (sample_read_data[1])
  );

  mfa_sram_1p_512x32 u_sample_2 (
    .clk          (clk),
    .write_enable (store_write_enable[2]),
    .read_enable  (sample_read_enable[2]),
    .address      (sample_address[2]),
    .write_data   (store_data),
    .read_data    (sample_read_data[2])
  );

  mfa_sram_1p_512x32 u_sample_3 (
    .clk          (clk),
    .write_enable (store_write_enable[3]),
    .read_enable  (sample_read_enable[3]),
    .address      (sample_address[3]),
    .write_data   (store_data),
    .read_data    (sample_read_data[3])
  );

  // survivor banks, index 2b + pass - 1, written on port A and read on port B
  logic [3:0]  survivor_write_enable;
  logic [3:0]  survivor_read_enable;
  logic [31:0] survivor_read_data [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      survivor_write_enable[i] = sv_we & (survivor_write_bank == i[1:0]);
      survivor_read_enable[i] = bank_read_enable & (traceback_pair == i[1]);
    end
  end

  assign bank_read_data_1 = traceback_pair ? survivor_read_data[2] : survivor_read_data[0];
  assign bank_read_data_2 = traceback_pair ? survivor_read_data[3] : survivor_read_data[1];

  mfa_sram_2p_512x32 u_survivor_0 (
    .clk           (clk),
    .write_enable  (survivor_write_enable[0]),
    .write_address (sv_addr),
    .write_data    (sv_data),
    .read_enable   (survivor_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (survivor_read_data[0])
  );

  mfa_sram_2p_512x32 u_survivor_1 (
    .clk           (clk),
    .write_enable  (survivor_write_enable[1]),
    .write_address (sv_addr),
    .write_data    (sv_data),
    .read_enable   (survivor_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (survivor_read_data[1])
  );

  mfa_sram_2p_512x32 u_survivor_2 (
    .clk           (clk),
    .write_enable  (survivor_write_enable[2]),
    .write_address (sv_addr),
    .write_data    (sv_data),
    .read_enable   (survivor_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (survivor_read_data[2])
  );

  mfa_sram_2p_512x32 u_survivor_3 (
    .clk           (clk),
    .write_enable  (survivor_write_enable[3]),
    .write_address (sv_addr),
    .write_data    (sv_data),
    .read_enable   (survivor_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (survivor_read_data[3])
  );

  // record buffers
  mfa_sram_1p_512x64 u_record_0 (
    .clk          (clk),
    .write_enable (record_write_enable[0]),
    .read_enable  (record_read_enable[0]),
    .address      (record_address[0]),
    .write_data   (record_write_data),
    .read_data    (record_read_data[0])
  );

  mfa_sram_1p_512x64 u_record_1 (
    .clk          (clk),
    .write_enable (record_write_enable[1]),
    .read_enable  (record_read_enable[1]),
    .address      (record_address[1]),
    .write_data   (record_write_data),
    .read_data    (record_read_data[1])
  );

  // symbol buffers
  mfa_sram_1p_512x16 u_symbol_0 (
    .clk          (clk),
    .write_enable (symbol_buffer_write_enable[0]),
    .read_enable  (symbol_read_enable[0]),
    .address      (symbol_address[0]),
    .write_data   (symbol_write_word),
    .read_data    (symbol_read_data[0])
  );

  mfa_sram_1p_512x16 u_symbol_1 (
    .clk          (clk),
    .write_enable (symbol_buffer_write_enable[1]),
    .read_enable  (symbol_read_enable[1]),
    .address      (symbol_address[1]),
    .write_data   (symbol_write_word),
    .read_data    (symbol_read_data[1])
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
