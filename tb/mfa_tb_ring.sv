// Control ring driver and node checker
`ifndef MFA_TB_RING_SV
`define MFA_TB_RING_SV

module mfa_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_start,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_start
);
  import mfa_tb_pkg::*;

  typedef enum int {SLOT_PASS, SLOT_READ, SLOT_DROPPED} slot_kind_t;

  localparam int OUTSIDE = -1;

  logic armed = 1'b0;
  int released_edges = 3;
  logic quiet;

  int frame_position = OUTSIDE;
  logic frame_owned;
  logic frame_read;

  slot_kind_t slot_kind [2] = '{SLOT_DROPPED, SLOT_DROPPED};
  logic [7:0] slot_data [2];
  logic slot_start [2];
  int slot_index [2];

  logic [31:0] read_shift;
  logic [31:0] read_value;
  int reads_done = 0;
  int edges = 0;
  real start_ns = 0.0;

  bit busy = 1'b0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_start = 1'b0;
  end

  always @(negedge ring_rst_n)
    armed = 1'b1;

  // node reference, two cycles deep
  always @(posedge ring_clk) begin
    edges++;

    // reset window: while low and for three edges after
    quiet = 1'b0;
    if (!ring_rst_n) begin
      quiet = 1'b1;
      released_edges = 0;
    end else if (released_edges < 3) begin
      quiet = 1'b1;
      released_edges++;
    end

    if (armed) begin
      if (quiet) begin
        if (ring_out_start || ring_out_data != 8'h00)
          error($sformatf("ring output %h/%b during the ring reset", ring_out_data, ring_out_start));
      end else begin
        case (slot_kind[1])
          SLOT_PASS:
            if (ring_out_start != slot_start[1] || ring_out_data != slot_data[1])
              error($sformatf("ring byte %h/%b out, %h/%b expected", ring_out_data, ring_out_start,
                              slot_data[1], slot_start[1]));
          SLOT_READ: begin
            if (ring_out_start)
              error("ring start flag on a read data byte");
            read_shift = {read_shift[23:0], ring_out_data};
            if (slot_index[1] == 3) begin
              read_value = read_shift;
              reads_done++;
            end
          end
          default:
            if (ring_out_start)
              error("a ring start byte taken during the ring reset came out");
        endcase
      end
    end

    slot_kind[1] = slot_kind[0];
    slot_data[1] = slot_data[0];
    slot_start[1] = slot_start[0];
    slot_index[1] = slot_index[0];
    slot_kind[0] = SLOT_PASS;
    slot_data[0] = ring_in_data;
    slot_start[0] = 1'b0;

    if (quiet) begin
      slot_kind[0] = SLOT_DROPPED;
      frame_position = OUTSIDE;
    end else if (ring_in_start) begin
      start_ns = $realtime;
      slot_start[0] = 1'b1;
      slot_data[0] = (ring_in_data == 8'h00) ? 8'h00 : ring_in_data - 8'h01;
      frame_owned = (ring_in_data == 8'h01);
      frame_position = 0;
    end else if (frame_position == 0) begin
      frame_read = !ring_in_data[7];
      frame_position = 1;
    end else if (frame_position > 0) begin
      if (frame_owned && frame_read) begin
        slot_kind[0] = SLOT_READ;
        slot_index[0] = frame_position - 1;
      end
      if (frame_position == 4) begin
        frame_position = OUTSIDE;
      end else begin
        frame_position++;
      end
    end
  end

  // driver
  task automatic lock();
    while (busy)
      @(negedge ring_clk);
    busy = 1'b1;
  endtask

  task automatic unlock();
    busy = 1'b0;
  endtask

  task automatic put(input logic [7:0] data, input logic start);
    @(negedge ring_clk);
    ring_in_data = data;
    ring_in_start = start;
  endtask

  task automatic idle(input int cycles = 1, input bit noise = 1'b0);
    repeat (cycles)
      put(noise ? 8'($urandom) : 8'h00, 1'b0);
  endtask

  // a frame of fewer than six bytes is cut short by whatever follows
  task automatic frame(input logic [7:0] hop, input logic write, input logic [6:0] address,
                       input logic [31:0] data, input int bytes = 6);
    put(hop, 1'b1);
    if (bytes > 1)
      put({write, address}, 1'b0);
    for (int i = 0; i < bytes - 2; i++)
      put(data[31 - 8 * i -: 8], 1'b0);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data, input logic [7:0] hop = 8'd1);
    frame(hop, 1'b1, address, data);
    idle();
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data, input logic [7:0] hop = 8'd1);
    int reads_before;
    int deadline;

    reads_before = reads_done;
    frame(hop, 1'b0, address, $urandom);
    idle();
    if (hop != 8'd1) begin
      data = 32'h0;
      return;
    end
    deadline = edges + 8;
    while (reads_done == reads_before && edges < deadline)
      @(posedge ring_clk);
    if (reads_done == reads_before)
      error($sformatf("no read data for address %h", address));
    data = read_value;
  endtask

endmodule

`endif
