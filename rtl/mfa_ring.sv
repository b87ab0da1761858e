// Control ring node, register file and the crossings to the core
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

  logic         read_enable;
  logic [6:0]   read_address;
  logic [31:0]  read_data;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [31:0]  write_data;
  logic [56:0]  active;
  logic         snapshot_arrived;
  logic [56:0]  snapshot_held;
  logic         result_load;
  logic [247:0] result_held;

  mfa_ring_node u_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .in_data       (ring_in_data),
    .in_start      (ring_in_start),
    .out_data      (ring_out_data),
    .out_start     (ring_out_start),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  mfa_regs u_regs (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .active        (active),
    .result_load   (result_load),
    .result        (result_held)
  );

  // snapshot
  mfa_handshake #(
    .WIDTH (57),
    .PULL  (1'b1)
  ) u_snapshot (
    .request_clk   (clk),
    .request_rst_n (rst_n),
    .start         (snap_req),
    .busy          (snap_busy),
    .done          (snapshot_arrived),
    .answer_clk    (ring_clk),
    .answer_rst_n  (ring_rst_n),
    .load          (),
    .source        (active),
    .held          (snapshot_held)
  );

  always_ff @(posedge clk) begin
    if (snapshot_arrived) begin
      snap_cfg <= snapshot_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_done <= 1'b0;
    end else begin
      snap_done <= snapshot_arrived;
    end
  end

  // results, RES_IQ[31:24] unused
  mfa_handshake #(
    .WIDTH (248),
    .PULL  (1'b0)
  ) u_results (
    .request_clk   (clk),
    .request_rst_n (rst_n),
    .start         (res_send),
    .busy          (res_busy),
    .done          (),
    .answer_clk    (ring_clk),
    .answer_rst_n  (ring_rst_n),
    .load          (result_load),
    .source        (res_data[247:0]),
    .held          (result_held)
  );

endmodule
