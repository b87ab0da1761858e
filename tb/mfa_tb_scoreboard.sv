// Expected records, symbols and result sets of the analyzed bursts
`ifndef MFA_TB_SCOREBOARD_SV
`define MFA_TB_SCOREBOARD_SV

module mfa_tb_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        sym_valid,
  input  logic        sym_ready,
  input  logic [15:0] sym_data
);
  import mfa_tb_pkg::*;

  entry_t record_queue [$];
  entry_t symbol_queue [$];
  entry_t result_queue [$];
  entry_t stale_queue [$];

  int next_id = 0;
  int analyzed_since_reset = 0;
  int dropped_since_reset = 0;

  int record_beat = 0;
  int symbol_beat = 0;
  int records_received = 0;
  int symbols_received = 0;
  int bursts_recorded = 0;
  int result_sets_seen = 0;
  int rounded_negative = 0;
  int rounded_positive = 0;
  int first_record_cycle [$];
  int first_symbol_cycle [$];
  real first_symbol_ns = 0.0;

  result_set_t landed = '{default: 32'h0};
  result_set_t last_bad = '{default: 32'h0};

  // sets as read, by store burst
  result_set_t burst_set [MAX_BURSTS];
  bit burst_set_read [MAX_BURSTS];

  int cycle = 0;

  always @(negedge clk)
    cycle++;

  function automatic string burst_name(input int burst);
    for (int c = 0; c < case_count; c++)
      if (burst >= case_first[c] && burst < case_first[c] + case_bursts[c])
        return $sformatf("%s burst %0d", case_name[c], burst - case_first[c]);
    return $sformatf("store burst %0d", burst);
  endfunction

  // expectations
  function automatic entry_t expect_burst(input int burst, input bit optional = 1'b0);
    entry_t entry;

    entry = '0;
    entry.burst = burst;
    if (!burst_analyzed(burst))
      return entry;
    entry.id = next_id++;
    entry.index = burst_analyzed_index[burst];
    entry.tag = 4'(analyzed_since_reset);
    entry.count = {16'(dropped_since_reset), 16'(analyzed_since_reset + 1)};
    entry.optional = optional;
    entry.may_be_lost = 1'b0;
    if (!optional)
      analyzed_since_reset++;
    record_queue.push_back(entry);
    symbol_queue.push_back(entry);
    result_queue.push_back(entry);
    return entry;
  endfunction

  function automatic void note_dropped();
    dropped_since_reset++;
  endfunction

  function automatic void core_reset();
    foreach (result_queue[i])
      stale_queue.push_back(result_queue[i]);
    record_queue.delete();
    symbol_queue.delete();
    result_queue.delete();
    record_beat = 0;
    symbol_beat = 0;
    analyzed_since_reset = 0;
    dropped_since_reset = 0;
  endfunction

  // A result set that lands just before a ring reset is cleared by it.
  function automatic void ring_reset(input bit with_core_reset, input bit result_in_flight);
    landed = '{default: 32'h0};
    if (with_core_reset)
      stale_queue.delete();
    if (result_in_flight && result_queue.size() > 0)
      result_queue[0].may_be_lost = 1'b1;
  endfunction

  function automatic void forget_lost_results();
    if (result_queue.size() > 0 && result_queue[0].may_be_lost)
      void'(result_queue.pop_front());
  endfunction

  function automatic void remove_entry(input int id);
    foreach (record_queue[i])
      if (record_queue[i].id == id) begin
        record_queue.delete(i);
        break;
      end
    foreach (symbol_queue[i])
      if (symbol_queue[i].id == id) begin
        symbol_queue.delete(i);
        break;
      end
    foreach (result_queue[i])
      if (result_queue[i].id == id) begin
        result_queue.delete(i);
        break;
      end
  endfunction

  function automatic void confirm_entry(input int id);
    foreach (symbol_queue[i])
      if (symbol_queue[i].id == id)
        symbol_queue[i].optional = 1'b0;
    foreach (result_queue[i])
      if (result_queue[i].id == id)
        result_queue[i].optional = 1'b0;
    analyzed_since_reset++;
  endfunction

  function automatic bit optional_pending();
    return record_queue.size() > 0 && record_queue[0].optional;
  endfunction

  // an optional burst without records by now was discarded
  function automatic bit resolve_optional();
    if (record_queue.size() > 0 && record_queue[0].optional && record_beat == 0) begin
      remove_entry(record_queue[0].id);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit traffic_done();
    return record_queue.size() == 0 && symbol_queue.size() == 0;
  endfunction

  function automatic bit results_done();
    return result_queue.size() == 0;
  endfunction

  function automatic int records_left();
    return record_queue.size();
  endfunction

  function automatic int symbols_left();
    return symbol_queue.size();
  endfunction

  function automatic int results_left();
    return result_queue.size();
  endfunction

  // beats
  function automatic logic [63:0] expected_record(input entry_t entry, input int beat);
    logic [63:0] word;

    word = record_words[entry.index * RECORD_BEATS + beat];
    word[63:60] = entry.tag;
    return word;
  endfunction

  // Bits 49:30 of the summary are freq rounded to nearest, halves up. Bursts where this
  // differs from the floor are counted by sign of freq.
  function automatic void check_summary_frequency(input entry_t entry, input logic [63:0] data);
    logic signed [31:0] freq;
    logic [19:0] floored;
    logic [19:0] rounded;

    freq = result_words[entry.index * RESULT_WORDS + 1];
    floored = 20'(freq >>> 9);
    rounded = 20'((freq + 32'sd256) >>> 9);
    if (data[49:30] != rounded)
      error($sformatf("%s, summary (tag %0d): mean frequency %h out, %h expected for freq %0d (floor %h)",
                      burst_name(entry.burst), entry.tag, data[49:30], rounded, freq, floored));
    if (floored != rounded) begin
      if (freq < 0)
        rounded_negative++;
      else
        rounded_positive++;
    end
  endfunction

  function automatic void check_rounding_seen();
    if (rounded_negative == 0)
      error("no summary with a negative freq whose rounding differs from the floor");
    if (rounded_positive == 0)
      error("no summary with a positive freq whose rounding differs from the floor");
  endfunction

  function automatic void take_record(input logic [63:0] data);
    entry_t entry;
    logic [63:0] expected;

    if (record_queue.size() > 0 && record_queue[0].optional && record_beat == 0) begin
      if (data == expected_record(record_queue[0], 0)) begin
        record_queue[0].optional = 1'b0;
        confirm_entry(record_queue[0].id);
      end else begin
        remove_entry(record_queue[0].id);
      end
    end

    if (record_queue.size() == 0) begin
      error($sformatf("record beat %h with no burst expected", data));
      return;
    end

    entry = record_queue[0];
    if (record_beat == RECORD_BEATS - 1)
      check_summary_frequency(entry, data);
    expected = expected_record(entry, record_beat);
    if (data != expected)
      error($sformatf("%s, record beat %0d (tag %0d): %h out, %h expected, difference %h",
                      burst_name(entry.burst), record_beat, entry.tag, data, expected, data ^ expected));
    if (record_beat == 0)
      first_record_cycle.push_back(cycle);
    records_received++;
    record_beat++;
    if (record_beat == RECORD_BEATS) begin
      record_beat = 0;
      bursts_recorded++;
      void'(record_queue.pop_front());
    end
  endfunction

  function automatic void take_symbol(input logic [15:0] data);
    entry_t entry;
    logic [15:0] expected;

    if (symbol_queue.size() == 0) begin
      error($sformatf("symbol beat %h with no burst expected", data));
      return;
    end

    entry = symbol_queue[0];
    if (entry.optional)
      error($sformatf("symbol beat %h of %s before its first record", data, burst_name(entry.burst)));
    if (symbol_beat == 0) begin
      first_symbol_cycle.push_back(cycle);
      first_symbol_ns = $realtime;
    end
    expected = symbol_words[entry.index * PAIRS + symbol_beat];
    expected[15:12] = entry.tag;
    if (data != expected)
      error($sformatf("%s, symbol beat %0d (tag %0d): %h out, %h expected",
                      burst_name(entry.burst), symbol_beat, entry.tag, data, expected));
    symbols_received++;
    symbol_beat++;
    if (symbol_beat == PAIRS) begin
      symbol_beat = 0;
      void'(symbol_queue.pop_front());
    end
  endfunction

  // Both drains start with their whole buffer written, so inside a burst a beat moves in
  // every cycle that ready is high.
  always @(posedge clk) begin
    if (rst_n && rec_ready && !rec_valid && record_beat > 0)
      error($sformatf("no record beat after beat %0d while rec_ready was high", record_beat - 1));
    if (rst_n && sym_ready && !sym_valid && symbol_beat > 0)
      error($sformatf("no symbol beat after beat %0d while sym_ready was high", symbol_beat - 1));
    if (rst_n && rec_valid && rec_ready)
      take_record(rec_data);
    if (rst_n && sym_valid && sym_ready)
      take_symbol(sym_data);
  end

  // result sets
  function automatic void expected_set(input entry_t entry, output result_set_t set);
    for (int w = 0; w < RESULT_WORDS; w++)
      set[w] = result_words[entry.index * RESULT_WORDS + w];
    set[4][31:28] = entry.tag;
    set[5] = entry.count;
  endfunction

  function automatic bit same_set(input result_set_t a, input result_set_t b);
    for (int w = 0; w < RESULT_WORDS; w++)
      if (a[w] != b[w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string set_text(input result_set_t set);
    string text;

    text = "";
    for (int w = 0; w < RESULT_WORDS; w++)
      text = {text, $sformatf(" %h", set[w])};
    return text;
  endfunction

  // A set read from 0x10 to 0x17 must be the one seen last, a pending one with no
  // unseen set ahead of it, or one that a core reset left in flight.
  function automatic void check_results(input result_set_t set);
    result_set_t expected;

    if (same_set(set, landed))
      return;

    foreach (result_queue[k]) begin
      expected_set(result_queue[k], expected);
      if (same_set(set, expected)) begin
        for (int j = 0; j < k; j++)
          if (!result_queue[j].may_be_lost && !result_queue[j].optional)
            error($sformatf("results of %s never seen", burst_name(result_queue[j].burst)));
        burst_set[result_queue[k].burst] = set;
        burst_set_read[result_queue[k].burst] = 1'b1;
        for (int j = 0; j <= k; j++)
          void'(result_queue.pop_front());
        stale_queue.delete();
        landed = set;
        result_sets_seen++;
        return;
      end
    end

    foreach (stale_queue[k]) begin
      expected_set(stale_queue[k], expected);
      if (same_set(set, expected)) begin
        for (int j = 0; j <= k; j++)
          void'(stale_queue.pop_front());
        landed = set;
        return;
      end
    end

    if (same_set(set, last_bad))
      return;
    last_bad = set;
    if (result_queue.size() > 0) begin
      expected_set(result_queue[0], expected);
      error($sformatf("result set%s read, %s expected (%s) or%s still held",
                      set_text(set), set_text(expected), burst_name(result_queue[0].burst), set_text(landed)));
    end else begin
      error($sformatf("result set%s read,%s expected", set_text(set), set_text(landed)));
    end
  endfunction

endmodule

`endif
