// Four-phase crossing of one held data word between a requesting and an
// answering clock domain, with the request and the acknowledge each passing
// an mfa_sync. The answer side sees load for one cycle when a request
// arrives, and the request side sees done for one cycle when the
// acknowledge arrives. With PULL = 0 the held register is on the request
// side and start loads it, and with PULL = 1 it is on the answer side and
// load loads it.
//
// Only the request and acknowledge flops and their synchronizers are reset.
// The held register changes only when a request is first seen, so every
// copy taken of it is whole. A reset of one side alone ends as follows:
// - Request side, before the answer side sees the request. The answer side
//   misses it, or catches a short pulse and answers it in full.
// - Request side, after the answer side has seen the request. The answer
//   side has already loaded or copied, sees the request fall and goes idle.
//   The request side keeps its old value if it had not yet taken done.
// - Answer side, before it acknowledged. The request is still high when the
//   reset ends, so it is answered then.
// - Answer side, after it acknowledged. If the request side caught the
//   acknowledge it completes with the held word, which cannot change before
//   a new request is seen. Otherwise its request is answered again after
//   the reset.
// Busy stays high until the acknowledge is seen low, and a reset of the
// request side lasts long enough for the acknowledge to fall, so both sides
// end idle.
module mfa_handshake #(
  parameter int WIDTH = 1,
  parameter bit PULL = 1'b0
) (
  input  logic             request_clk,
  input  logic             request_rst_n,
  input  logic             start,
  output logic             busy,
  output logic             done,

  input  logic             answer_clk,
  input  logic             answer_rst_n,
  output logic             load,

  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] held
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // request side
  mfa_sync u_acknowledge_sync (
    .clk   (request_clk),
    .rst_n (request_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge request_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  assign busy = request | acknowledge_seen;
  assign done = request & acknowledge_seen;

  // answer side
  mfa_sync u_request_sync (
    .clk   (answer_clk),
    .rst_n (answer_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge answer_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign load = request_seen & ~acknowledge;

  // The held word is copied in the other domain without a synchronizer. It
  // is stable for at least two cycles of the copying clock before the copy,
  // and the constraints must hold the path within that.
  if (PULL) begin : g_pull
    always_ff @(posedge answer_clk) begin
      if (load) begin
        held <= source;
      end
    end
  end else begin : g_push
    always_ff @(posedge request_clk) begin
      if (start) begin
        held <= source;
      end
    end
  end

endmodule
