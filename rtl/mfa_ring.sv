module mfa_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_start,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         snap_req,
  output logic         snap_busy,
  output logic         snap_done,
  output logic [56:0]  snap_cfg,
  input  logic         res_send,
  input  logic [255:0] res_data,
  output logic         res_busy
);

  assign ring_out_data = 8'd0;
  assign ring_out_start = 1'b0;
  assign snap_busy = 1'b0;
  assign snap_done = 1'b0;
  assign snap_cfg = 57'd0;
  assign res_busy = 1'b0;

endmodule
