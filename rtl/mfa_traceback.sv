// Dual traceback. The survivor banks of pass 1 and pass 2 are read together
// from step 511 down to 0, and each path steps back from its pass's best
// final state with the decision stored for its current state. The pass 2
// symbol goes to the symbol buffer at its step address, flagged where pass 1
// decided otherwise, and the flags are counted.
module mfa_traceback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [3:0]  end_state_1,
  input  logic [3:0]  end_state_2,
  input  logic [3:0]  tag,

  output logic        bank_read_enable,
  output logic [8:0]  bank_read_address,
  input  logic [31:0] bank_read_data_1,
  input  logic [31:0] bank_read_data_2,

  output logic        symbol_write_enable,
  output logic [8:0]  symbol_write_address,
  output logic [15:0] symbol_write_data,

  output logic        done,
  output logic [9:0]  disagreements
);

  // bank reads, two cycles ahead of the steps
  logic       reading;
  logic [8:0] read_step;
  logic [1:0] word_valid;
  logic [8:0] step [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= 9'd0;
      word_valid <= 2'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_step <= 9'd511;
      end else if (reading) begin
        read_step <= read_step - 9'd1;
        if (read_step == 9'd0) begin
          reading <= 1'b0;
        end
      end
      word_valid <= {word_valid[0], reading};
    end
  end

  always_ff @(posedge clk) begin
    step[0] <= read_step;
    step[1] <= step[0];
  end

  assign bank_read_enable = reading;
  assign bank_read_address = read_step;

  // path states
  logic [3:0] state_1;
  logic [3:0] state_2;
  logic [1:0] decision_1;
  logic [1:0] decision_2;
  logic       differ;

  assign decision_1 = bank_read_data_1[2 * state_1 +: 2];
  assign decision_2 = bank_read_data_2[2 * state_2 +: 2];
  assign differ = state_1[3:2] != state_2[3:2];

  always_ff @(posedge clk) begin
    if (start) begin
      state_1 <= end_state_1;
      state_2 <= end_state_2;
    end else if (word_valid[1]) begin
      state_1 <= {state_1[1:0], decision_1};
      state_2 <= {state_2[1:0], decision_2};
    end
  end

  // symbol writes and the disagreement count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_write_enable <= 1'b0;
      done <= 1'b0;
      disagreements <= 10'd0;
    end else begin
      symbol_write_enable <= word_valid[1];
      done <= word_valid[1] & (step[1] == 9'd0);
      if (start) begin
        disagreements <= 10'd0;
      end else if (word_valid[1] & differ) begin
        disagreements <= disagreements + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid[1]) begin
      symbol_write_address <= step[1];
      symbol_write_data <= {tag, differ, step[1], state_2[3:2]};
    end
  end

endmodule
