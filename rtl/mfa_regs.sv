// Ring register file. Configuration writes go to staging registers and a
// COMMIT write copies all of them into the active configuration at once.
// Results are loaded as a whole set, and a read of RES_SQ copies the rest of
// the set into the read view, so reads of 0x10 to 0x17 in order belong to
// one burst.
module mfa_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [31:0]  read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [31:0]  write_data,

  output logic [56:0]  active,
  input  logic         result_load,
  input  logic [247:0] result
);

  localparam logic [31:0] ID = 32'h464D4641;
  localparam logic [20:0] MODE_RESET = 21'h0C2040;
  localparam logic [15:0] LOOP_RESET = 16'hA4A3;
  localparam logic [19:0] FREQ_RESET = 20'h00000;
  // ECO 1: a read-only register that tells an ECO 1 block from release 1.2
  localparam logic [31:0] ECO = 32'd1;

  logic [20:0]  mode;
  logic [15:0]  loop;
  logic [19:0]  frequency;
  logic [15:0]  commit_count;
  logic [247:0] result_set;
  logic [215:0] view;

  // staging and commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_RESET;
      loop <= LOOP_RESET;
      frequency <= FREQ_RESET;
      active <= {FREQ_RESET, LOOP_RESET, MODE_RESET};
      commit_count <= 16'd0;
    end else if (write_enable) begin
      case (write_address)
        7'h01: mode <= write_data[20:0];
        7'h02: loop <= write_data[15:0];
        7'h03: frequency <= write_data[19:0];
        7'h04: begin
          active <= {frequency, loop, mode};
          commit_count <= commit_count + 16'd1;
        end
        default: ;
      endcase
    end
  end

  // results and read view
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_set <= '0;
    end else if (result_load) begin
      result_set <= result;
    end
  end

  // RES_SQ has no copy in the view because the read that loads the view is
  // the one that returns it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view <= '0;
    end else if (read_enable && read_address == 7'h10) begin
      view <= result_set[247:32];
    end
  end

  // read
  always_comb begin
    case (read_address)
      7'h00: read_data = ID;
      7'h01: read_data = {11'd0, mode};
      7'h02: read_data = {16'd0, loop};
      7'h03: read_data = {12'd0, frequency};
      7'h04: read_data = {16'd0, commit_count};
      7'h05: read_data = ECO;
      7'h10: read_data = result_set[31:0];
      7'h11: read_data = view[31:0];
      7'h12: read_data = view[63:32];
      7'h13: read_data = view[95:64];
      7'h14: read_data = view[127:96];
      7'h15: read_data = view[159:128];
      7'h16: read_data = view[191:160];
      7'h17: read_data = {8'd0, view[215:192]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
