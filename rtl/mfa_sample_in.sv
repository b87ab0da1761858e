// Sample input. Beats enter a two-entry skid buffer behind a registered
// smp_ready, and the head of the buffer is framed into bursts of 1024 beats.
// The first beat of a burst waits at the head until the configuration
// snapshot has landed and, for an enabled burst, until its sample pair is
// free. Accepted beats are scaled to 16 bits and written to the even or odd
// store of the capture pair, which alternates with every captured burst.
module mfa_sample_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_last,

  output logic        snap_req,
  input  logic        snap_busy,
  input  logic        snap_done,
  input  logic [56:0] snap_cfg,

  input  logic [1:0]  pair_full,
  output logic        capture_start,
  output logic        capture_done,
  output logic        capture_pair,
  output logic        burst_dropped,

  output logic [3:0]  store_write_enable,
  output logic [8:0]  store_address,
  output logic [31:0] store_data
);

  typedef enum logic [1:0] {
    IDLE,
    SNAPSHOT,
    RECEIVE
  } mode_t;

  mode_t mode;
  mode_t mode_next;

  // skid buffer
  logic [1:0]  occupancy;
  logic [1:0]  occupancy_next;
  logic [49:0] slot [2];
  logic        push;
  logic        pop;

  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic [47:0] head_data;

  assign push = smp_valid & smp_ready;
  assign head_valid = occupancy != 2'd0;
  assign head_first = slot[0][49];
  assign head_last = slot[0][48];
  assign head_data = slot[0][47:0];

  always_comb begin
    occupancy_next = occupancy;
    if (push & !pop) begin
      occupancy_next = occupancy + 2'd1;
    end else if (pop & !push) begin
      occupancy_next = occupancy - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (occupancy == 2'd2)) begin
      slot[0] <= slot[1];
    end else if (push & ((occupancy == 2'd0) | (pop & (occupancy == 2'd1)))) begin
      slot[0] <= {smp_first, smp_last, smp_data};
    end
    if (push & (occupancy_next == 2'd2)) begin
      slot[1] <= {smp_first, smp_last, smp_data};
    end
  end

  // smp_ready
  // A first beat alone at the head holds smp_ready low, so it waits there
  // for its snapshot and its pair. The extra flop keeps smp_ready low for a
  // third cycle after the reset synchronizer releases.
  logic started;
  logic head_first_next;

  always_comb begin
    if (pop & (occupancy == 2'd2)) begin
      head_first_next = slot[1][49];
    end else if (push & ((occupancy == 2'd0) | (pop & (occupancy == 2'd1)))) begin
      head_first_next = smp_first;
    end else begin
      head_first_next = head_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      started <= 1'b1;
      smp_ready <= started & ((occupancy_next == 2'd0) | ((occupancy_next == 2'd1) & !head_first_next));
    end
  end

  // burst framing
  logic       discard;
  logic [9:0] beat;
  logic       can_take;
  logic       abort;
  logic       take;
  logic       burst_end;
  logic       burst_good;

  assign can_take = discard | !pair_full[capture_pair];
  assign abort = (mode == RECEIVE) & head_valid & can_take & head_first & (beat != 10'd0);
  assign take = (mode == RECEIVE) & head_valid & can_take & !abort;
  assign burst_end = take & (head_last | (beat == 10'd1023));
  assign burst_good = head_last & (beat == 10'd1023);
  assign pop = take | ((mode == IDLE) & head_valid & !head_first);

  always_comb begin
    mode_next = mode;
    case (mode)
      IDLE: begin
        if (head_valid & head_first & !snap_busy) begin
          mode_next = SNAPSHOT;
        end
      end
      SNAPSHOT: begin
        if (snap_done) begin
          mode_next = RECEIVE;
        end
      end
      default: begin
        if (abort | burst_end) begin
          mode_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      beat <= 10'd0;
      capture_pair <= 1'b0;
      snap_req <= 1'b0;
      capture_start <= 1'b0;
      capture_done <= 1'b0;
      burst_dropped <= 1'b0;
    end else begin
      mode <= mode_next;
      snap_req <= (mode == IDLE) & (mode_next == SNAPSHOT);
      capture_start <= take & !discard & (beat == 10'd0);
      capture_done <= burst_end & burst_good & !discard;
      burst_dropped <= !discard & (abort | (burst_end & !burst_good));

      if (mode == SNAPSHOT) begin
        beat <= 10'd0;
      end else if (take) begin
        beat <= beat + 10'd1;
      end

      if (capture_done) begin
        capture_pair <= !capture_pair;
      end
    end
  end

  // snapshot fields used here
  logic [3:0] input_shift;

  always_ff @(posedge clk) begin
    if (snap_done) begin
      discard <= !snap_cfg[0];
      input_shift <= snap_cfg[6:3];
    end
  end

  // scaling
  logic [3:0]         shift;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;

  assign shift = input_shift[3] ? 4'd8 : input_shift;

  function automatic logic signed [15:0] scale(input logic signed [23:0] value, input logic [3:0] amount);
    logic signed [24:0] rounded;
    logic signed [24:0] shifted;
    rounded = 25'(value);
    if (amount != 4'd0) begin
      rounded = rounded + (25'sd1 <<< (amount - 4'd1));
    end
    shifted = rounded >>> amount;
    if (shifted > 25'sd32767) begin
      return 16'sh7fff;
    end else if (shifted < -25'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  assign scaled_i = scale(head_data[47:24], shift);
  assign scaled_q = scale(head_data[23:0], shift);

  // store write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_enable <= 4'd0;
    end else begin
      store_write_enable <= '0;
      if (take & !discard) begin
        store_write_enable[{capture_pair, beat[0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      store_address <= beat[9:1];
      store_data <= {scaled_i, scaled_q};
    end
  end

endmodule
