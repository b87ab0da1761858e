// Burst sequencer. Every burst moves through capture, pass 1, pass 2, the
// dual traceback and the two drains, and each of these steps works on the
// memories of the burst's parity with its own parity pointer, so bursts
// leave in the order they were taken. A step starts only when the memory it
// is about to overwrite has been released by the step that reads it. The
// per-parity state (configuration, end states, results and summary) is held
// here until the last step that needs it has finished. With 8 ACS units a
// pass reads one pair every second cycle.
module mfa_sequencer #(
  parameter int ACS_UNITS = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [56:0]        snap_cfg,
  input  logic               capture_start,
  input  logic               capture_done,
  input  logic               capture_pair,
  input  logic               burst_dropped,
  output logic [1:0]         pair_full,

  output logic [3:0]         sample_read_enable,
  output logic [8:0]         sample_read_address,
  input  logic [31:0]        sample_read_data [4],

  output logic               front_end_clock_enable,
  output logic               pass_start,
  output logic               pass_num,
  output logic [3:0]         cfg_kp,
  output logic [3:0]         cfg_ki,
  output logic [2:0]         cfg_kt,
  output logic signed [19:0] cfg_freq,
  output logic [7:0]         cfg_mu,
  output logic [1:0]         cfg_mod,
  output logic [2:0]         cfg_kh,
  output logic [3:0]         burst_tag,
  output logic               in_valid,
  output logic               in_first,
  output logic               in_last,
  output logic [31:0]        in_even,
  output logic [31:0]        in_odd,
  output logic [1:0]         survivor_write_bank,
  output logic               record_write_pair,

  input  logic               pass_done,
  input  logic [3:0]         end_state,
  input  logic [31:0]        acc_sq,
  input  logic [31:0]        acc_devm,
  input  logic [31:0]        acc_devr,
  input  logic [31:0]        acc_freq,
  input  logic signed [9:0]  res_hc,
  input  logic [7:0]         res_mu,
  input  logic signed [15:0] res_dc_i,
  input  logic signed [15:0] res_dc_q,
  input  logic signed [11:0] res_p,
  input  logic signed [11:0] res_gc,

  output logic               traceback_clock_enable,
  output logic               traceback_start,
  output logic               traceback_pair,
  output logic [3:0]         traceback_end_state_1,
  output logic [3:0]         traceback_end_state_2,
  output logic [3:0]         traceback_tag,
  input  logic               traceback_done,
  input  logic [9:0]         traceback_disagreements,

  output logic               record_drain_start,
  output logic               record_drain_pair,
  output logic [63:0]        summary,
  output logic               summary_ready,
  input  logic               record_drained,

  output logic               symbol_drain_start,
  output logic               symbol_drain_pair,
  input  logic               symbol_drained,

  output logic               res_send,
  output logic [255:0]       res_data,
  input  logic               res_busy
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FINISH,
    HOLD
  } pass_state_t;

  // parity pointers
  logic analysis_pair;
  logic result_pair;

  // per-parity status
  logic [1:0] bank_busy;
  logic [1:0] record_busy;
  logic [1:0] record_waiting;
  logic [1:0] traceback_waiting;
  logic [1:0] symbol_busy;
  logic [1:0] symbol_waiting;
  logic [1:0] summary_valid;
  logic [1:0] result_pending;

  // per-parity configuration
  logic [51:0] config_word [2];
  logic [51:0] active_config;

  always_ff @(posedge clk) begin
    if (capture_start) begin
      config_word[capture_pair] <= {snap_cfg[56:21], snap_cfg[20:7], snap_cfg[2:1]};
    end
  end

  assign active_config = config_word[analysis_pair];
  assign cfg_mod = active_config[1:0];
  assign cfg_mu = active_config[9:2];
  assign cfg_kt = active_config[12:10];
  assign cfg_kh = active_config[15:13];
  assign cfg_kp = pass_num ? active_config[27:24] : active_config[19:16];
  assign cfg_ki = pass_num ? active_config[31:28] : active_config[23:20];
  assign cfg_freq = active_config[51:32];

  // pass control
  pass_state_t state;
  logic [8:0]  read_count;
  logic [1:0]  read_valid;
  logic [1:0]  read_first;
  logic [1:0]  read_last;
  logic [1:0]  read_pair;
  logic [1:0]  clock_tail;
  logic        pass_1_go;
  logic        pass_2_go;
  logic        pass_1_done;
  logic        pass_2_done;

  assign pass_1_go = (state == IDLE) & pair_full[analysis_pair] & !bank_busy[analysis_pair];
  assign pass_2_go = (state == HOLD) & !record_busy[analysis_pair] & !result_pending[analysis_pair];
  assign pass_1_done = (state == FINISH) & pass_done & !pass_num;
  assign pass_2_done = (state == FINISH) & pass_done & pass_num;

  // Read pacing
  // With 8 units a pair is read in the first of its two cycles and the
  // count moves on in the second. With 16 every cycle does both.
  if (ACS_UNITS == 8) begin : g_pace
    logic second;
    logic read_cycle;
    logic advance;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second <= 1'b0;
      else
        second <= state == READ && !second;
    end

    assign read_cycle = !second;
    assign advance = second;
  end else begin : g_pace
    localparam bit read_cycle = 1'b1;
    localparam bit advance = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_num <= 1'b0;
      pass_start <= 1'b0;
      read_count <= 9'd0;
      analysis_pair <= 1'b0;
      front_end_clock_enable <= 1'b0;
      clock_tail <= 2'd0;
    end else begin
      pass_start <= pass_1_go | pass_2_go;

      case (state)
        IDLE: begin
          if (pass_1_go) begin
            state <= READ;
            pass_num <= 1'b0;
          end
        end
        READ: begin
          if (g_pace.advance) begin
            read_count <= read_count + 9'd1;
            if (read_count == 9'd511) begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (pass_done && pass_num) begin
            state <= IDLE;
          end else if (pass_done) begin
            state <= HOLD;
          end
        end
        default: begin
          if (pass_2_go) begin
            state <= READ;
            pass_num <= 1'b1;
          end
        end
      endcase

      if (pass_2_done) begin
        analysis_pair <= !analysis_pair;
      end

      // The front end and detector stay clocked for three cycles after
      // pass_done, so the done pulse clears before their gate closes.
      if (pass_done) begin
        clock_tail <= 2'd3;
      end else if (clock_tail != 2'd0) begin
        clock_tail <= clock_tail - 2'd1;
      end
      front_end_clock_enable <= pass_1_go | pass_2_go | (state == READ) | (state == FINISH) | (clock_tail != 2'd0);
    end
  end

  // store reads
  assign sample_read_enable = (g_pace.read_cycle ? state == READ : 1'b0) ? (analysis_pair ? 4'b1100 : 4'b0011) : 4'b0000;
  assign sample_read_address = read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 2'd0;
      read_first <= 2'd0;
      read_last <= 2'd0;
      read_pair <= 2'd0;
    end else begin
      read_valid <= {read_valid[0], g_pace.read_cycle ? state == READ : 1'b0};
      read_pair <= {read_pair[0], analysis_pair};
      read_first <= {read_first[0], g_pace.read_cycle ? (state == READ) & (read_count == 9'd0) : 1'b0};
      read_last <= {read_last[0], g_pace.read_cycle ? (state == READ) & (read_count == 9'd511) : 1'b0};
    end
  end

  // pair selection after the registers at the macro pins
  // The select travels with the read data in its own two flops, so the
  // multiplexer no longer waits for analysis_pair, which spreads over the
  // whole die and cost 1.5 ns ahead of the first CORDIC stage.
  assign in_valid = read_valid[1];
  assign in_first = read_first[1];
  assign in_last = read_last[1];
  assign in_even = read_pair[1] ? sample_read_data[2] : sample_read_data[0];
  assign in_odd = read_pair[1] ? sample_read_data[3] : sample_read_data[1];

  assign survivor_write_bank = {analysis_pair, pass_num};
  assign record_write_pair = analysis_pair;

  // end states and results of each parity
  logic [3:0]  end_state_1 [2];
  logic [3:0]  end_state_2 [2];
  logic [3:0]  tag [2];
  logic [9:0]  disagreements [2];
  logic [31:0] result_sq [2];
  logic [31:0] result_freq [2];
  logic [31:0] result_devm [2];
  logic [31:0] result_devr [2];
  logic [9:0]  result_hc [2];
  logic [7:0]  result_mu [2];
  logic [31:0] result_dc [2];
  logic [23:0] result_iq [2];
  logic [3:0]  tag_count;

  always_ff @(posedge clk) begin
    if (pass_1_done) begin
      end_state_1[analysis_pair] <= end_state;
    end
    if (pass_2_done) begin
      end_state_2[analysis_pair] <= end_state;
      tag[analysis_pair] <= tag_count;
      result_sq[analysis_pair] <= acc_sq;
      result_freq[analysis_pair] <= acc_freq;
      result_devm[analysis_pair] <= acc_devm;
      result_devr[analysis_pair] <= acc_devr;
      result_hc[analysis_pair] <= res_hc;
      result_mu[analysis_pair] <= res_mu;
      result_dc[analysis_pair] <= {res_dc_q, res_dc_i};
      result_iq[analysis_pair] <= {res_gc, res_p};
    end
    if (traceback_done) begin
      disagreements[traceback_pair] <= traceback_disagreements;
    end
  end

  assign burst_tag = tag_count;

  // traceback
  logic traceback_go;

  assign traceback_go = traceback_waiting[traceback_pair] & !symbol_busy[traceback_pair] & !traceback_clock_enable;
  assign traceback_end_state_1 = end_state_1[traceback_pair];
  assign traceback_end_state_2 = end_state_2[traceback_pair];
  assign traceback_tag = tag[traceback_pair];

  // drains
  logic       record_draining;
  logic       symbol_draining;
  logic       record_drain_go;
  logic       symbol_drain_go;

  assign record_drain_go = record_waiting[record_drain_pair] & !record_draining;
  assign symbol_drain_go = symbol_waiting[symbol_drain_pair] & !symbol_draining;

  // summary
  logic signed [31:0] summary_freq;
  logic [31:0]        summary_sq;

  assign summary_freq = result_freq[record_drain_pair];
  assign summary_sq = result_sq[record_drain_pair];
  assign summary[63:60] = tag[record_drain_pair];
  assign summary[59:50] = result_hc[record_drain_pair];
  // ECO 1: the mean frequency rounds to nearest, halves up, as
  // (freq + 256) >>> 9. The sum of 512 frequencies of 20 bits lies in
  // [-2^28, 2^28 - 512], so the rounded mean lies in [-2^19, 2^19 - 1] and
  // bits 28:9 of the sum plus 256 hold it whole.
  logic signed [31:0] summary_freq_rounded;
  assign summary_freq_rounded = summary_freq + 32'sd256;
  assign summary[49:30] = summary_freq_rounded[28:9];
  assign summary[29:0] = (summary_sq[31:30] != 2'd0) ? 30'h3fffffff : summary_sq[29:0];
  assign summary_ready = summary_valid[record_drain_pair];

  // status and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_full <= 2'd0;
      bank_busy <= 2'd0;
      record_busy <= 2'd0;
      record_waiting <= 2'd0;
      traceback_waiting <= 2'd0;
      symbol_busy <= 2'd0;
      symbol_waiting <= 2'd0;
      summary_valid <= 2'd0;
      result_pending <= 2'd0;
      tag_count <= 4'd0;
      traceback_pair <= 1'b0;
      record_drain_pair <= 1'b0;
      symbol_drain_pair <= 1'b0;
      traceback_clock_enable <= 1'b0;
      traceback_start <= 1'b0;
      record_draining <= 1'b0;
      record_drain_start <= 1'b0;
      symbol_draining <= 1'b0;
      symbol_drain_start <= 1'b0;
    end else begin
      traceback_start <= traceback_go;
      record_drain_start <= record_drain_go;
      symbol_drain_start <= symbol_drain_go;

      // capture and analysis
      if (capture_done) begin
        pair_full[capture_pair] <= 1'b1;
      end
      if (pass_1_go) begin
        bank_busy[analysis_pair] <= 1'b1;
      end
      if (pass_2_go) begin
        record_busy[analysis_pair] <= 1'b1;
      end
      if (pass_2_done) begin
        pair_full[analysis_pair] <= 1'b0;
        record_waiting[analysis_pair] <= 1'b1;
        summary_valid[analysis_pair] <= 1'b1;
        traceback_waiting[analysis_pair] <= 1'b1;
        tag_count <= tag_count + 4'd1;
      end

      // traceback
      if (traceback_go) begin
        traceback_waiting[traceback_pair] <= 1'b0;
        symbol_busy[traceback_pair] <= 1'b1;
        traceback_clock_enable <= 1'b1;
      end
      if (traceback_done) begin
        bank_busy[traceback_pair] <= 1'b0;
        symbol_waiting[traceback_pair] <= 1'b1;
        result_pending[traceback_pair] <= 1'b1;
        traceback_pair <= !traceback_pair;
        traceback_clock_enable <= 1'b0;
      end

      // record drain
      if (record_drain_go) begin
        record_waiting[record_drain_pair] <= 1'b0;
        record_draining <= 1'b1;
      end
      if (record_drained) begin
        record_busy[record_drain_pair] <= 1'b0;
        summary_valid[record_drain_pair] <= 1'b0;
        record_drain_pair <= !record_drain_pair;
        record_draining <= 1'b0;
      end

      // symbol drain
      if (symbol_drain_go) begin
        symbol_waiting[symbol_drain_pair] <= 1'b0;
        symbol_draining <= 1'b1;
      end
      if (symbol_drained) begin
        symbol_busy[symbol_drain_pair] <= 1'b0;
        symbol_drain_pair <= !symbol_drain_pair;
        symbol_draining <= 1'b0;
      end

      if (res_send) begin
        result_pending[result_pair] <= 1'b0;
      end
    end
  end

  // results crossing and burst counters
  logic [15:0] analyzed_count;
  logic [15:0] dropped_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_send <= 1'b0;
      result_pair <= 1'b0;
      analyzed_count <= 16'd0;
      dropped_count <= 16'd0;
    end else begin
      res_send <= result_pending[result_pair] & !res_busy & !res_send;
      if (res_send) begin
        result_pair <= !result_pair;
        analyzed_count <= analyzed_count + 16'd1;
      end
      if (burst_dropped) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  assign res_data[31:0] = result_sq[result_pair];
  assign res_data[63:32] = result_freq[result_pair];
  assign res_data[95:64] = result_devm[result_pair];
  assign res_data[127:96] = result_devr[result_pair];
  assign res_data[159:128] = {tag[result_pair], disagreements[result_pair], result_mu[result_pair], result_hc[result_pair]};
  assign res_data[191:160] = {dropped_count, analyzed_count + 16'd1};
  assign res_data[223:192] = result_dc[result_pair];
  assign res_data[255:224] = {8'd0, result_iq[result_pair]};

endmodule
