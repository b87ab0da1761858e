// Record buffers and the record stream. Pass 2 writes its records into the
// buffer of the burst's parity. A drain reads the 512 records of one buffer
// in order and then sends the summary as a 513th beat. Reads are issued only
// while the three-entry queue ahead of the output register has room for
// everything in flight, and rec_ready loads the output register directly.
module mfa_record (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_we,
  input  logic [8:0]  rec_addr,
  input  logic [63:0] rec_data,
  input  logic        write_pair,

  input  logic        drain_start,
  input  logic        drain_pair,
  input  logic [63:0] summary,
  input  logic        summary_ready,
  output logic        drained,

  output logic [1:0]  buffer_write_enable,
  output logic [1:0]  buffer_read_enable,
  output logic [8:0]  buffer_address [2],
  output logic [63:0] buffer_write_data,
  input  logic [63:0] buffer_read_data [2],

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] out_data
);

  // issue
  // A beat is issued two cycles before it reaches the queue. The queue holds
  // three, and a beat leaving in this cycle frees its entry for the issue.
  logic       draining;
  logic [9:0] issue_count;
  logic       issue;
  logic       issue_summary;
  logic [1:0] queue_count;
  logic [2:0] occupied;
  logic [1:0] arriving;
  logic [1:0] summary_flight;
  logic       load;
  logic       leave;

  assign load = rec_ready | !rec_valid;
  assign leave = load & (queue_count != 2'd0);
  assign occupied = {1'b0, queue_count} + {2'b00, arriving[0]} + {2'b00, arriving[1]};
  assign issue = draining & ((occupied != 3'd3) | leave) & (!issue_count[9] | summary_ready);
  assign issue_summary = issue & issue_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      issue_count <= 10'd0;
      arriving <= 2'd0;
      summary_flight <= 2'd0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
        issue_count <= 10'd0;
      end else if (issue) begin
        issue_count <= issue_count + 10'd1;
        if (issue_summary) begin
          draining <= 1'b0;
        end
      end
      arriving <= {arriving[0], issue};
      summary_flight <= {summary_flight[0], issue_summary};
    end
  end

  // The summary is sampled as it enters the queue, in the cycle the buffer
  // counts as drained.
  assign drained = summary_flight[1];

  // buffer ports
  logic read_pair;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      read_pair <= drain_pair;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      buffer_write_enable[i] = rec_we & (write_pair == i[0]);
      buffer_read_enable[i] = issue & !issue_summary & (read_pair == i[0]);
      buffer_address[i] = buffer_write_enable[i] ? rec_addr : issue_count[8:0];
    end
  end

  assign buffer_write_data = rec_data;

  // queue
  logic [63:0] queue [3];
  logic [63:0] arriving_data;
  logic [1:0]  write_slot;

  assign arriving_data = summary_flight[1] ? summary : buffer_read_data[read_pair];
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
      queue[write_slot] <= arriving_data;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (load) begin
      rec_valid <= queue_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      out_data <= queue[0];
    end
  end

endmodule
