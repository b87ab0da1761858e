// Reset synchronizer, asynchronous assert and synchronous release
module mfa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // raw reset port in test, so the tester controls every reset pin
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
