// Output stream ready pattern and valid/ready rules
`ifndef MFA_TB_SINK_SV
`define MFA_TB_SINK_SV

module mfa_tb_sink #(
  parameter int WIDTH = 64,
  parameter string NAME = "record"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic             ready
);
  import mfa_tb_pkg::*;

  bit random_ready = 1'b0;
  bit hold = 1'b0;
  int low_stretch = 0;

  logic waiting = 1'b0;
  logic [WIDTH-1:0] waiting_data;
  int beats = 0;

  initial
    ready = 1'b0;

  always @(negedge clk) begin
    if (hold) begin
      ready = 1'b0;
    end else if (!random_ready) begin
      ready = 1'b1;
    end else if (low_stretch > 0) begin
      ready = 1'b0;
      low_stretch--;
    end else if ($urandom_range(399) == 0) begin
      ready = 1'b0;
      low_stretch = $urandom_range(1500, 40);
    end else begin
      ready = $urandom_range(99) < 60;
    end
  end

  // valid and data hold until the beat moves
  always @(posedge clk) begin
    if (!rst_n) begin
      waiting = 1'b0;
    end else begin
      if (waiting && !valid)
        error($sformatf("%s valid fell before its beat moved", NAME));
      else if (waiting && data != waiting_data)
        error($sformatf("%s data changed from %h to %h before its beat moved", NAME, waiting_data, data));
      waiting = valid && !ready;
      waiting_data = data;
      if (valid && ready)
        beats++;
    end
  end

endmodule

`endif
