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

  assign snap_req = 1'b0;
  assign res_send = 1'b0;
  assign res_data = '0;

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

  // sample stores
  logic [31:0] sample_read_data [4];

  mfa_sram_1p_512x32 u_sample_0 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (32'd0),
    .read_data    (sample_read_data[0])
  );

  mfa_sram_1p_512x32 u_sample_1 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (32'd0),
    .read_data    (sample_read_data[1])
  );

  mfa_sram_1p_512x32 u_sample_2 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (32'd0),
    .read_data    (sample_read_data[2])
  );

  mfa_sram_1p_512x32 u_sample_3 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (32'd0),
    .read_data    (sample_read_data[3])
  );

  // survivor banks
  logic [31:0] survivor_read_data [4];

  mfa_sram_2p_512x32 u_survivor_0 (
    .clk           (clk),
    .write_enable  (1'b0),
    .write_address (9'd0),
    .write_data    (32'd0),
    .read_enable   (1'b0),
    .read_address  (9'd0),
    .read_data     (survivor_read_data[0])
  );

  mfa_sram_2p_512x32 u_survivor_1 (
    .clk           (clk),
    .write_enable  (1'b0),
    .write_address (9'd0),
    .write_data    (32'd0),
    .read_enable   (1'b0),
    .read_address  (9'd0),
    .read_data     (survivor_read_data[1])
  );

  mfa_sram_2p_512x32 u_survivor_2 (
    .clk           (clk),
    .write_enable  (1'b0),
    .write_address (9'd0),
    .write_data    (32'd0),
    .read_enable   (1'b0),
    .read_address  (9'd0),
    .read_data     (survivor_read_data[2])
  );

  mfa_sram_2p_512x32 u_survivor_3 (
    .clk           (clk),
    .write_enable  (1'b0),
    .write_address (9'd0),
    .write_data    (32'd0),
    .read_enable   (1'b0),
    .read_address  (9'd0),
    .read_data     (survivor_read_data[3])
  );

  // record buffers
  logic [63:0] record_read_data [2];

  mfa_sram_1p_512x64 u_record_0 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (64'd0),
    .read_data    (record_read_data[0])
  );

  mfa_sram_1p_512x64 u_record_1 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (64'd0),
    .read_data    (record_read_data[1])
  );

  // symbol buffers
  logic [15:0] symbol_read_data [2];

  mfa_sram_1p_512x16 u_symbol_0 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (16'd0),
    .read_data    (symbol_read_data[0])
  );

  mfa_sram_1p_512x16 u_symbol_1 (
    .clk          (clk),
    .write_enable (1'b0),
    .read_enable  (1'b0),
    .address      (9'd0),
    .write_data   (16'd0),
    .read_data    (symbol_read_data[1])
  );

  // outputs
  assign smp_ready = 1'b0;
  assign rec_valid = 1'b0;
  assign rec_data = '0;
  assign sym_valid = 1'b0;
  assign sym_data = '0;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
