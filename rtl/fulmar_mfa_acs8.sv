// Derivative with 8 ACS units, two cycles a trellis step
module fulmar_mfa_acs8 (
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

  fulmar_mfa #(
    .ACS_UNITS (8)
  ) u_mfa (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
