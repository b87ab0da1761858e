// Symbol buffers and the symbol stream. The traceback writes the symbols of
// a burst into the buffer of its parity in descending order, and a drain
// reads them back from address 0 to 511. As in the record stream, reads are
// issued only while the three-entry queue ahead of the output register has
// room for everything in flight, and sym_ready loads the output register
// directly.
module mfa_symbol_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        write_pair,

  input  logic        drain_start,
  input  logic        drain_pair,
  output logic        drained,

  output logic [1:0]  buffer_write_enable,
  output logic [1:0]  buffer_read_enable,
  output logic [8:0]  buffer_address [2],
  output logic [15:0] buffer_write_data,
  input  logic [15:0] buffer_read_data [2],

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] out_data
);

  // issue
  logic       draining;
  logic [8:0] issue_count;
  logic       issue;
  logic [1:0] queue_count;
  logic [2:0] occupied;
  logic [1:0] arriving;
  logic       load;
  logic       leave;

  assign load = sym_ready | !sym_valid;
  assign leave = load & (queue_count != 2'd0);
  assign occupied = {1'b0, queue_count} + {2'b00, arriving[0]} + {2'b00, arriving[1]};
  assign issue = draining & ((occupied != 3'd3) | leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      issue_count <= 9'd0;
      arriving <= 2'd0;
      drained <= 1'b0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
        issue_count <= 9'd0;
      end else if (issue) begin
        issue_count <= issue_count + 9'd1;
        if (issue_count == 9'd511) begin
          draining <= 1'b0;
        end
      end
      arriving <= {arriving[0], issue};
      drained <= issue & (issue_count == 9'd511);
    end
  end

  // buffer ports
  logic read_pair;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      read_pair <= drain_pair;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      buffer_write_enable[i] = write_enable & (write_pair == i[0]);
      buffer_read_enable[i] = issue & (read_pair == i[0]);
      buffer_address[i] = buffer_write_enable[i] ? write_address : issue_count;
    end
  end

  assign buffer_write_data = write_data;

  // queue
  logic [15:0] queue [3];
  logic [1:0]  write_slot;

  assign write_slot = queue_count - {1'b0, leave};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, arriving[1]} - {1'b0, leave};
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (arriving[1]) begin
      queue[write_slot] <= buffer_read_data[read_pair];
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (load) begin
      sym_valid <= queue_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      out_data <= queue[0];
    end
  end

endmodule
