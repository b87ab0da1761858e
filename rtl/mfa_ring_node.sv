// Ring node. Every byte passes an input and an output register, so it leaves
// two cycles after it arrived, and the node changes only the hop count of a
// frame start and the data bytes of a read it owns. The command byte of an
// owned frame reads the register file in the cycle after it arrives, and an
// owned write takes effect in the cycle after its last data byte arrives.
module mfa_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_start,
  output logic [7:0]  out_data,
  output logic        out_start,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [31:0] write_data
);

  logic        settle;
  logic        live;
  logic [7:0]  byte_data;
  logic        byte_start;
  logic        framed;
  logic [2:0]  byte_index;
  logic        owned;
  logic [7:0]  command;
  logic [31:0] frame_data;
  logic        command_byte;
  logic        data_byte;
  logic        replace;
  logic [7:0]  hop_count;

  // The reset arrives through a two-flop synchronizer, so one more cycle
  // here drops the input for three cycles after the ring reset port rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= 1'b1;
    end
  end

  assign live = settle;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= 8'd0;
      byte_start <= 1'b0;
    end else if (live) begin
      byte_data <= in_data;
      byte_start <= in_start;
    end else begin
      byte_data <= 8'd0;
      byte_start <= 1'b0;
    end
  end

  // position in frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      byte_index <= 3'd0;
    end else if (live && in_start) begin
      framed <= 1'b1;
      byte_index <= 3'd0;
    end else if (framed && byte_index != 3'd5) begin
      byte_index <= byte_index + 3'd1;
    end else begin
      framed <= 1'b0;
    end
  end

  assign command_byte = framed && byte_index == 3'd1;
  assign data_byte = framed && byte_index >= 3'd2;

  // ownership and command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= 1'b0;
    end else if (byte_start) begin
      owned <= byte_data == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_byte) begin
      command <= byte_data;
    end
  end

  // A read acts in the cycle after its command byte, so a read of RES_SQ
  // that is later cut short has still loaded the read view.
  assign read_enable = owned && command_byte && !byte_data[7];
  assign read_address = byte_data[6:0];

  // read value out, write data in
  always_ff @(posedge clk) begin
    if (read_enable) begin
      frame_data <= read_data;
    end else if (data_byte) begin
      frame_data <= {frame_data[23:0], byte_data};
    end
  end

  assign write_enable = owned && framed && byte_index == 3'd5 && command[7];
  assign write_address = command[6:0];
  assign write_data = {frame_data[23:0], byte_data};

  // output register
  assign replace = owned && data_byte && !command[7];
  assign hop_count = byte_data == 8'd0 ? 8'd0 : byte_data - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 8'd0;
      out_start <= 1'b0;
    end else begin
      out_start <= byte_start;
      if (byte_start) begin
        out_data <= hop_count;
      end else if (replace) begin
        out_data <= frame_data[31:24];
      end else begin
        out_data <= byte_data;
      end
    end
  end

endmodule
