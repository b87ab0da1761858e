`timescale 1ns / 1ps

// The parts come in here too, so the bench also builds from this file alone.
`include "tb/mfa_tb_pkg.sv"
`include "tb/mfa_tb_ring.sv"
`include "tb/mfa_tb_sink.sv"
`include "tb/mfa_tb_source.sv"
`include "tb/mfa_tb_scoreboard.sv"

module fulmar_mfa_tb;
  import mfa_tb_pkg::*;

  localparam int SNAPSHOT_BEATS = 16;
  localparam real MIN_RESET_NS = 160.0;

  real period_ns = 8.51;
  real watchdog_ns = 0.0;
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;

  logic        smp_valid;
  logic        smp_ready;
  logic [47:0] smp_data;
  logic        smp_first;
  logic        smp_last;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        sym_valid;
  logic        sym_ready;
  logic [15:0] sym_data;
  logic [7:0]  ring_in_data;
  logic        ring_in_start;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start ring_clk on an odd picosecond so that its edges never meet those of clk.
  initial begin
    #5.313;
    forever #20.0 ring_clk = ~ring_clk;
  end

  always @(negedge clk)
    cycle++;

  // design and bench parts
`ifdef FULMAR_IQC
`ifdef FULMAR_ACS8
  fulmar_mfa_iqc_acs8 dut (.*);
`else
  fulmar_mfa_iqc dut (.*);
`endif
`elsif FULMAR_ACS8
  fulmar_mfa_acs8 dut (.*);
`else
  fulmar_mfa dut (.*);
`endif

  mfa_tb_source u_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_ready (smp_ready),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_first (smp_first),
    .smp_last  (smp_last)
  );

  mfa_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start)
  );

  mfa_tb_sink #(
    .WIDTH (64),
    .NAME  ("record")
  ) u_records (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (rec_valid),
    .data  (rec_data),
    .ready (rec_ready)
  );

  mfa_tb_sink #(
    .WIDTH (16),
    .NAME  ("symbol")
  ) u_symbols (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (sym_valid),
    .data  (sym_data),
    .ready (sym_ready)
  );

  mfa_tb_scoreboard u_scoreboard (.*);

  // core outputs stay low through the core reset
  bit core_armed = 1'b0;
  int core_released_edges = 3;

  always @(negedge rst_n)
    core_armed = 1'b1;

  always @(posedge clk) begin : core_reset_window
    bit quiet;

    quiet = 1'b0;
    if (!rst_n) begin
      quiet = 1'b1;
      core_released_edges = 0;
    end else if (core_released_edges < 3) begin
      quiet = 1'b1;
      core_released_edges++;
    end
    if (core_armed && quiet && (smp_ready || rec_valid || sym_valid))
      error($sformatf("smp_ready %b, rec_valid %b, sym_valid %b during the core reset",
                      smp_ready, rec_valid, sym_valid));
  end

  // The three periods run from the rise of rst_n and not from the next clock edge, so
  // an output may not rise at the third edge either.
  real core_release_ns = 0.0;

  always @(posedge rst_n)
    core_release_ns = $realtime;

  always @(posedge smp_ready or posedge rec_valid or posedge sym_valid)
    if (core_armed && $realtime < core_release_ns + 3.0 * period_ns - 0.001)
      error($sformatf("smp_ready %b, rec_valid %b, sym_valid %b %0.3f ns after rst_n rose",
                      smp_ready, rec_valid, sym_valid, $realtime - core_release_ns));

  // set by the tests whose traffic must round away from the floor in both signs
  bit rounding_both_signs = 1'b0;

  // ring access
  int commits = 0;
  bit sequence_abort = 1'b0;
  bit hold_sequence = 1'b0;

  task automatic register_write(input logic [6:0] address, input logic [31:0] data,
                                input logic [7:0] hop = 8'd1);
    u_ring.lock();
    u_ring.write(address, data, hop);
    u_ring.unlock();
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] data,
                               input logic [7:0] hop = 8'd1);
    u_ring.lock();
    u_ring.read(address, data, hop);
    u_ring.unlock();
  endtask

  task automatic check_register(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;

    register_read(address, data);
    if (data != expected)
      error($sformatf("register %h reads %h, %h expected", address, data, expected));
  endtask

  // A sequence stopped by a reset drops the configuration it was about to write.
  task automatic configure(input int burst, input bit in_sequence = 1'b0);
    u_ring.lock();
    if (in_sequence && sequence_abort) begin
      u_ring.unlock();
      return;
    end
    u_ring.write(ADDR_MODE, burst_config(burst, 0));
    u_ring.write(ADDR_LOOP, burst_config(burst, 1));
    u_ring.write(ADDR_FREQ, burst_config(burst, 2));
    u_ring.write(ADDR_COMMIT, 32'($urandom));
    u_ring.unlock();
    commits++;
  endtask

  task automatic read_result_set(output result_set_t set);
    u_ring.lock();
    for (int w = 0; w < RESULT_WORDS; w++)
      u_ring.read(ADDR_RES_SQ + 7'(w), set[w]);
    u_ring.unlock();
  endtask

  // result poller
  bit polling = 1'b0;
  bit poll_busy = 1'b0;

  // Most polls read RES_SQ alone. A read of 0x10 latches the whole set into the view,
  // so the other seven are read whenever RES_SQ changes, and on every eighth poll.
  initial begin : result_poller
    result_set_t set;
    int polls;

    polls = 0;
    forever begin
      wait (polling);
      poll_busy = 1'b1;
      u_ring.lock();
      u_ring.read(ADDR_RES_SQ, set[0]);
      if (set[0] != u_scoreboard.landed[0] || polls % 8 == 0) begin
        for (int w = 1; w < RESULT_WORDS; w++)
          u_ring.read(ADDR_RES_SQ + 7'(w), set[w]);
        u_scoreboard.check_results(set);
      end
      u_ring.unlock();
      polls++;
      poll_busy = 1'b0;
      repeat (2) @(negedge ring_clk);
    end
  end

  task automatic stop_polling();
    polling = 1'b0;
    wait (!poll_busy);
  endtask

  // resets

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic release_source();
    wait (!u_source.active);
    u_source.abort = 1'b0;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    real start_ns;

    sequence_abort = 1'b1;
    u_source.abort = 1'b1;
    u_scoreboard.core_reset();
    rst_n = 1'b0;
    start_ns = $realtime;
    release_source();
    wait_until_ns(start_ns + length_ns);
    rst_n = 1'b1;
  endtask

  // the caller holds the ring
  task automatic ring_reset_pulse(input real length_ns, input bit result_in_flight);
    u_scoreboard.ring_reset(1'b0, result_in_flight);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length_ns);
    real start_ns;

    sequence_abort = 1'b1;
    u_source.abort = 1'b1;
    u_scoreboard.core_reset();
    u_scoreboard.ring_reset(1'b1, 1'b0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start_ns = $realtime;
    release_source();
    wait_until_ns(start_ns + length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // These return at the last edge of the window, so the next drive lands in the first cycle after it.
  task automatic wait_core_window();
    repeat (3)
      @(posedge clk);
  endtask

  task automatic wait_ring_window();
    repeat (3)
      @(posedge ring_clk);
  endtask

  // traffic
  function automatic burst_list_t case_list(input string name);
    burst_list_t bursts;

    for (int b = 0; b < bursts_of(name); b++)
      bursts.push_back(burst_of(name, b));
    return bursts;
  endfunction

  task automatic run_bursts(input burst_list_t bursts, input bit configure_first = 1'b1);
    int number;

    if (configure_first)
      configure(bursts[0]);
    foreach (bursts[i]) begin
      wait (!hold_sequence);
      if (sequence_abort)
        break;
      void'(u_scoreboard.expect_burst(bursts[i]));
      number = u_source.sends + 1;
      fork
        u_source.send_burst(bursts[i]);
        if (i + 1 < bursts.size()) begin
          wait ((u_source.sends == number && u_source.beats_taken >= SNAPSHOT_BEATS) || u_source.abort);
          if (!sequence_abort)
            configure(bursts[i + 1], 1'b1);
        end
      join
    end
  endtask

  task automatic wait_results(input int limit);
    int deadline;

    deadline = cycle + limit;
    while (!u_scoreboard.results_done() && cycle < deadline)
      @(negedge clk);
  endtask

  task automatic finish_traffic(input int limit = 12000);
    int deadline;
    result_set_t set;

    limit *= STEP_CYCLES;
    deadline = cycle + limit;
    while (!u_scoreboard.traffic_done() && cycle < deadline)
      @(negedge clk);
    if (!u_scoreboard.traffic_done())
      error($sformatf("outputs incomplete after %0d cycles: %0d record and %0d symbol bursts left",
                      limit, u_scoreboard.records_left(), u_scoreboard.symbols_left()));

    if (polling) begin
      wait_results(2000);
    end else begin
      read_result_set(set);
      u_scoreboard.check_results(set);
    end
    if (!u_scoreboard.results_done())
      error($sformatf("%0d result sets never seen", u_scoreboard.results_left()));
  endtask

  task automatic start_up();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    ring_rst_n = 1'b1;
    #23.7;
    rst_n = 1'b1;
    repeat (8)
      @(posedge ring_clk);
    check_register(ADDR_ID, ID_VALUE);
  endtask

  task automatic end_test();
    repeat (300)
      @(negedge clk);
    if (!u_scoreboard.traffic_done() || !u_scoreboard.results_done())
      error("expected outputs never came");
    stop_polling();
    if (rounding_both_signs)
      u_scoreboard.check_rounding_seen();
    $display("%s: %0d records, %0d symbols, %0d result sets, %0d cycles", test_name,
             u_scoreboard.records_received, u_scoreboard.symbols_received,
             u_scoreboard.result_sets_seen, cycle);
    $display("summaries rounded off the floor: negative freq %0d, positive freq %0d",
             u_scoreboard.rounded_negative, u_scoreboard.rounded_positive);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // tests
  task automatic test_workload();
    int worst;

    rounding_both_signs = 1'b1;
    polling = 1'b1;
    run_bursts(case_list("mixed"));
    finish_traffic();

    if (u_scoreboard.first_record_cycle.size() < 2)
      error("too few bursts to measure burst_cycles");
    worst = 0;
    for (int i = 1; i < u_scoreboard.first_record_cycle.size(); i++)
      if (u_scoreboard.first_record_cycle[i] - u_scoreboard.first_record_cycle[i - 1] > worst)
        worst = u_scoreboard.first_record_cycle[i] - u_scoreboard.first_record_cycle[i - 1];
    $display("FIGURE burst_cycles %0d", worst);
  endtask

  // Seventeen bursts, so the burst tag also wraps.
  task automatic test_random_ready();
    u_records.random_ready = 1'b1;
    u_symbols.random_ready = 1'b1;
    u_source.gap_permille = 30;
    rounding_both_signs = 1'b1;
    polling = 1'b1;
    run_bursts({case_list("mixed"), case_list("hcpm"), case_list("gfsk"), case_list("fsk4"),
                case_list("iq"), case_list("clean")});
    finish_traffic(80000);
  endtask

  task automatic test_single();
    polling = 1'b1;
    run_bursts(case_list("clean"));
    finish_traffic();
    repeat (4000)
      @(negedge clk);
    if (u_records.beats != RECORD_BEATS || u_symbols.beats != PAIRS)
      error($sformatf("%0d record and %0d symbol beats for one burst", u_records.beats, u_symbols.beats));

    // the same burst with the raw resets selected
    scan_mode = 1'b1;
    run_bursts(case_list("clean"));
    finish_traffic();
    scan_mode = 1'b0;
  endtask

  task automatic test_stall();
    burst_list_t bursts;
    int low_cycles;
    int deadline;
    int recorded;

    bursts = case_list("hcpm");
    polling = 1'b1;

    // symbols held over more than one burst period
    u_symbols.hold = 1'b1;
    fork
      run_bursts(bursts);
      begin
        wait (sym_valid);
        repeat (2500 * STEP_CYCLES)
          @(negedge clk);
        u_symbols.hold = 1'b0;
      end
    join
    finish_traffic();

    // records held for the burst period bound from the end of a burst's pass 2
    recorded = u_scoreboard.bursts_recorded;
    fork
      run_bursts('{bursts[0], bursts[1], bursts[2]});
      begin
        wait (u_scoreboard.bursts_recorded == recorded + 1);
        u_records.hold = 1'b1;
        @(posedge clk);
        wait (rec_valid);
        repeat (BURST_BOUND)
          @(negedge clk);
        u_records.hold = 1'b0;
      end
    join
    finish_traffic();

    // both held until the input stops
    bursts = {case_list("hcpm"), burst_of("mixed", 1), burst_of("mixed", 2)};
    u_records.hold = 1'b1;
    u_symbols.hold = 1'b1;
    fork
      run_bursts(bursts);
      begin
        low_cycles = 0;
        deadline = cycle + 30000 * STEP_CYCLES;
        while (low_cycles < 2000 * STEP_CYCLES && cycle < deadline) begin
          @(posedge clk);
          low_cycles = smp_ready ? 0 : low_cycles + 1;
        end
        if (low_cycles < 2000 * STEP_CYCLES)
          error("with both outputs held, smp_ready never stayed low");
        $display("both outputs held: input stopped after %0d beats", u_source.total_beats);
        u_records.hold = 1'b0;
        u_symbols.hold = 1'b0;
      end
    join
    finish_traffic(20000);
  endtask

  task automatic stage(input int burst);
    u_ring.lock();
    u_ring.write(ADDR_MODE, burst_config(burst, 0));
    u_ring.write(ADDR_LOOP, burst_config(burst, 1));
    u_ring.write(ADDR_FREQ, burst_config(burst, 2));
    u_ring.unlock();
  endtask

  // Three bursts whose configurations differ from each other and from the reset one, so
  // neighbours in a sweep never share a configuration or a result set.
  int rotation [3];
  int snapshot_cycles;
  int symbol_latency;
  real results_early_ns;
  real results_late_ns;

  // Results follow the traceback, whose end starts the symbol drain. The read that first
  // returns a new RES_SQ brackets their arrival between its own sample and that of the
  // read before, nine ring_clk cycles apart. Three bursts with the reads shifted by three
  // cycles each narrow this to three cycles.
  task automatic time_results(input int burst, input real start_after_ns, output real early_ns,
                              output real late_ns);
    logic [31:0] value;
    logic [31:0] held;
    real sample_ns;
    int symbols;
    int reads;

    configure(burst);
    void'(u_scoreboard.expect_burst(burst));
    symbols = u_scoreboard.first_symbol_cycle.size();
    u_source.send_burst(burst);
    wait_until_ns(u_source.last_taken_ns + symbol_latency * period_ns + start_after_ns);

    held = u_scoreboard.landed[0];
    early_ns = -1.0e9;
    late_ns = 1.0e9;
    reads = 0;
    do begin
      register_read(ADDR_RES_SQ, value);
      sample_ns = u_ring.start_ns + 80.0;
      if (value == held)
        early_ns = sample_ns;
      else
        late_ns = sample_ns;
      reads++;
    end while (value == held && reads < 40);

    wait (u_scoreboard.first_symbol_cycle.size() == symbols + 1);
    early_ns -= u_scoreboard.first_symbol_ns;
    late_ns -= u_scoreboard.first_symbol_ns;
    finish_traffic();
  endtask

  // snapshot length, and arrival of the results after the first symbol beat
  task automatic time_handshakes();
    real early [3];
    real late [3];

    rotation[0] = burst_of("shift", 1);
    rotation[1] = burst_of("fsk4", 0);
    rotation[2] = burst_of("gfsk", 0);

    run_bursts('{rotation[0]});
    wait (u_scoreboard.first_symbol_cycle.size() == 1);
    snapshot_cycles = u_source.second_taken_cycle - u_source.first_taken_cycle;
    symbol_latency = u_scoreboard.first_symbol_cycle[0] - u_source.last_taken_cycle;
    finish_traffic();

    for (int phase = 0; phase < 3; phase++)
      time_results(rotation[(phase + 1) % 3], phase == 0 ? -200.0 : early[0] - 100.0 + phase * 120.0,
                   early[phase], late[phase]);
    results_early_ns = early[0];
    results_late_ns = late[0];
    for (int phase = 1; phase < 3; phase++) begin
      results_early_ns = (early[phase] > results_early_ns) ? early[phase] : results_early_ns;
      results_late_ns = (late[phase] < results_late_ns) ? late[phase] : results_late_ns;
    end

    // the arrival moves by a ring_clk cycle from burst to burst
    if (results_early_ns >= results_late_ns) begin
      results_early_ns = early[0];
      results_late_ns = late[0];
    end
    if (results_late_ns > 1.0e8 || results_early_ns < -1.0e8)
      fatal("the results of the timing bursts were not seen");
    if (results_late_ns > 400.0 || results_early_ns < -400.0)
      error($sformatf("results arrive %0.0f ns after the first symbol beat", results_late_ns));
    $display("snapshot: beat 1 taken %0d cycles after beat 0; results %0.0f to %0.0f ns after the first symbol beat",
             snapshot_cycles, results_early_ns, results_late_ns);
  endtask

  // Core reset trials. Trial k resets the core once, offset_s cycles after the first beat of
  // a burst whose snapshot is under way, and offset_r cycles after the first symbol beat of
  // the burst before, whose results are on their way. A COMMIT of the next configuration
  // lands inside the reset, after the ring has copied the old one for all but the earliest
  // offsets. The burst offered at once must take the new configuration, and the result
  // registers must hold a complete set, the old one or the new one.
  task automatic core_reset_trials(input int first_trial, input int last_trial);
    int snapshot_span;
    int result_first;
    int result_span;
    int offset_s;
    int offset_r;
    int previous;
    int next;
    real reset_ns;
    real beat_ns;
    result_set_t set;

    snapshot_span = snapshot_cycles + 15;
    result_first = int'(results_early_ns / period_ns) - 12;
    result_span = int'(results_late_ns / period_ns) + 23 - result_first;

    previous = rotation[first_trial % 3];
    configure(previous);
    void'(u_scoreboard.expect_burst(previous));
    u_source.send_burst(previous);

    for (int k = first_trial; k <= last_trial; k++) begin
      offset_s = k % snapshot_span;
      offset_r = result_first + k % result_span;
      next = rotation[(k + 1) % 3];
      stage(next);
      reset_ns = u_source.last_taken_ns + (symbol_latency + offset_r + 0.3) * period_ns;
      beat_ns = reset_ns - (offset_s + 0.3) * period_ns;
      u_ring.lock();
      fork
        begin
          wait_until_ns(reset_ns - 180.0);
          u_ring.write(ADDR_COMMIT, 32'h0);
          u_ring.unlock();
        end
        begin
          wait_until_ns(beat_ns - period_ns);
          u_source.send_burst(previous);
        end
        begin
          wait_until_ns(reset_ns);
          if (u_source.first_taken_ns > beat_ns + 1.0)
            $display("trial %0d: beat 0 taken %0.1f ns late", k, u_source.first_taken_ns - beat_ns);
          core_reset_pulse(MIN_RESET_NS);
          sequence_abort = 1'b0;
          void'(u_scoreboard.expect_burst(next));
          u_source.send_burst(next);
        end
        begin
          wait_until_ns(reset_ns + MIN_RESET_NS + 800.0);
          read_result_set(set);
          u_scoreboard.check_results(set);
        end
      join
      previous = next;
    end
    finish_traffic();
    $display("core resets: snapshot offsets %0d to %0d, result offsets %0d to %0d of %0d to %0d",
             first_trial % snapshot_span, last_trial % snapshot_span, result_first + first_trial % result_span,
             result_first + last_trial % result_span, result_first, result_first + result_span - 1);
  endtask

  task automatic test_reset_snapshot();
    int burst;
    int ring_steps;
    int number;
    int deadline;
    int analyzed;
    int discarded;

    time_handshakes();
    core_reset_trials(0, snapshot_cycles + 14);

    // ring reset in each ring_clk cycle, with the old or the reset configuration taken
    polling = 1'b1;
    ring_steps = int'((snapshot_cycles + 14) * period_ns / 40.0) + 1;
    analyzed = 0;
    discarded = 0;
    for (int step = 0; step <= ring_steps; step++) begin
      burst = rotation[step % 3];
      configure(burst);
      stop_polling();
      void'(u_scoreboard.expect_burst(burst, 1'b1));
      number = u_source.sends + 1;
      fork
        u_source.send_burst(burst);
        begin
          wait (u_source.sends == number && u_source.beats_taken >= 1);
          wait_until_ns(u_source.first_taken_ns + 0.3 * period_ns + step * 40.0);
          u_ring.lock();
          ring_reset_pulse(MIN_RESET_NS, 1'b0);
          wait_ring_window();
          u_ring.unlock();
          wait (u_source.beats_taken >= SNAPSHOT_BEATS);
          polling = 1'b1;
        end
      join

      deadline = u_source.last_taken_cycle + symbol_latency + 500;
      while (u_scoreboard.optional_pending() && cycle < deadline)
        @(negedge clk);
      if (u_scoreboard.resolve_optional())
        analyzed++;
      else
        discarded++;
      wait_results(symbol_latency + 1000);
      if (!u_scoreboard.results_done())
        error($sformatf("no results after a ring reset %0d ns into the snapshot", step * 40));
    end
    finish_traffic();
    $display("ring resets: %0d bursts analyzed with the old configuration, %0d discarded", analyzed, discarded);
  endtask

  // The core resets of reset_snapshot also reach the first cycles of the result handshake,
  // so this run takes the rest.
  task automatic test_reset_result();
    int burst;
    int first_trial;
    int last_trial;
    int first_offset;
    int ring_steps;
    result_set_t set;
    real reset_ns;

    time_handshakes();
    first_trial = snapshot_cycles + 15;
    first_offset = int'(results_early_ns / period_ns) - 12;
    last_trial = int'(results_late_ns / period_ns) + 22 - first_offset;
    if (last_trial >= first_trial)
      core_reset_trials(first_trial, last_trial);

    // ring reset in each ring_clk cycle of the handshake
    ring_steps = int'((last_trial + 1) * period_ns / 40.0);
    for (int step = 0; step <= ring_steps; step++) begin
      burst = rotation[step % 3];
      configure(burst);
      void'(u_scoreboard.expect_burst(burst));
      u_source.send_burst(burst);
      reset_ns = u_source.last_taken_ns + (symbol_latency + first_offset + 0.3) * period_ns + step * 40.0;
      wait_until_ns(reset_ns - 400.0);
      u_ring.lock();
      wait_until_ns(reset_ns);
      ring_reset_pulse(MIN_RESET_NS, 1'b1);
      wait_ring_window();
      wait_until_ns(u_source.last_taken_ns + symbol_latency * period_ns + results_late_ns + 800.0);
      for (int w = 0; w < RESULT_WORDS; w++)
        u_ring.read(ADDR_RES_SQ + 7'(w), set[w]);
      u_ring.unlock();
      u_scoreboard.check_results(set);
      u_scoreboard.forget_lost_results();
    end
    finish_traffic();

    run_bursts('{rotation[0]});
    finish_traffic();
  endtask

  task automatic test_shift();
    burst_list_t bursts;

    polling = 1'b1;
    run_bursts(case_list("shift"));
    finish_traffic();

    // committed while idle, then a modulation change between bursts
    bursts = '{burst_of("mixed", 1), burst_of("mixed", 2)};
    configure(bursts[0]);
    repeat (400)
      @(negedge clk);
    run_bursts(bursts, 1'b0);
    finish_traffic();

    run_bursts(case_list("disabled"));
    finish_traffic();
  endtask

  function automatic void check_lost_write(input logic [31:0] loop_gains);
    if (loop_gains == 32'h0000_5A5A)
      error("a LOOP write that started in the ring reset window took effect");
    else if (loop_gains != LOOP_RESET)
      error($sformatf("LOOP reads %h after the ring reset, %h expected", loop_gains, LOOP_RESET));
  endfunction

  task automatic test_reset_traffic();
    burst_list_t bursts;
    int start_sends;
    int start_commits;
    int reset_send;
    bit recommitted;
    logic [31:0] value;
    logic [31:0] mode;

    bursts = case_list("hcpm");
    polling = 1'b1;

    // core reset alone, across a ring read
    start_sends = u_source.sends;
    start_commits = commits;
    fork
      begin
        run_bursts(bursts);
        wait (!u_source.abort);
        sequence_abort = 1'b0;
        run_bursts('{bursts[3], bursts[0]}, 1'b0);
      end
      begin
        wait (u_source.sends == start_sends + 3 && commits == start_commits + 4);
        repeat ($urandom_range(300))
          @(negedge clk);
        mode = burst_config(bursts[3], 0);
        fork
          begin
            register_read(ADDR_MODE, value);
            if (value != mode)
              error($sformatf("MODE read across the core reset gives %h, %h expected", value, mode));
          end
          begin
            wait (ring_in_start);
            @(posedge ring_clk);
            #3.0;
            core_reset_pulse(MIN_RESET_NS + $urandom_range(200));
          end
        join
      end
    join
    finish_traffic();

    // ring reset alone, and a frame lost in its last cycle
    bursts.pop_back();
    start_sends = u_source.sends;
    start_commits = commits;
    fork
      run_bursts(bursts);
      begin
        wait (u_source.sends == start_sends + 2 && commits == start_commits + 3
              && u_source.beats_taken >= 200);
        hold_sequence = 1'b1;
        repeat ($urandom_range(300))
          @(negedge clk);
        u_ring.lock();
        @(posedge ring_clk);
        #7.0;
        ring_reset_pulse(MIN_RESET_NS + $urandom_range(200), 1'b0);
        repeat (2)
          @(posedge ring_clk);
        u_ring.write(ADDR_LOOP, 32'h0000_5A5A);
        u_ring.read(ADDR_LOOP, value);
        check_lost_write(value);
        u_ring.read(ADDR_MODE, value);
        if (value != MODE_RESET)
          error($sformatf("MODE reads %h after the ring reset", value));
        u_ring.unlock();
        configure(bursts[2]);
        hold_sequence = 1'b0;
      end
    join
    finish_traffic();

    // Both resets together at the minimum length from a random start. The burst offered
    // from then on takes the reset configuration and is discarded.
    start_sends = u_source.sends;
    start_commits = commits;
    reset_send = start_sends + 1 + $urandom_range(1);
    recommitted = 1'b0;
    fork
      begin
        run_bursts(bursts);
        wait (!u_source.abort);
        sequence_abort = 1'b0;
        u_source.send_burst(bursts[0]);
        wait (recommitted);
        run_bursts('{bursts[1], bursts[2]}, 1'b0);
      end
      begin
        wait (u_source.sends == reset_send && commits == start_commits + reset_send - start_sends + 1);
        u_ring.lock();
        repeat ($urandom_range(500))
          @(negedge clk);
        #($urandom_range(8000) / 1000.0);
        // This frame ends before the window does, so the write below still starts in the
        // first cycle after it.
        fork
          u_ring.frame(8'd1, 1'b1, ADDR_LOOP, 32'h0000_5A5A);
        join_none
        both_reset_pulse(MIN_RESET_NS);
        wait_ring_window();
        u_ring.write(ADDR_MODE, burst_config(bursts[1], 0));
        u_ring.read(ADDR_MODE, value);
        if (value != burst_config(bursts[1], 0))
          error($sformatf("a write in the first cycle after the ring reset gives MODE %h", value));
        u_ring.read(ADDR_LOOP, value);
        check_lost_write(value);
        u_ring.unlock();
        configure(bursts[1]);
        recommitted = 1'b1;
      end
    join
    finish_traffic();
  endtask

  task automatic test_malformed();
    int good;
    int spare;

    good = burst_of("hcpm", 0);
    spare = burst_of("hcpm", 3);
    polling = 1'b1;
    run_bursts('{good});
    finish_traffic();
    configure(burst_of("hcpm", 1));

    // short burst
    u_source.send(spare, 700, 1'b1, 699);
    u_scoreboard.note_dropped();
    repeat (50)
      @(negedge clk);

    // long burst, no smp_last on beat 1,024
    u_source.send(spare, 1030, 1'b1, 1029);
    u_scoreboard.note_dropped();

    // beats outside a burst
    u_source.send(spare, 40, 1'b0, 39);
    u_source.send(spare, 60, 1'b0, u_source.NO_LAST);

    // one-beat burst
    u_source.send(spare, 1, 1'b1, 0);
    u_scoreboard.note_dropped();

    // a new smp_first in the middle of a burst
    u_source.send(spare, 500, 1'b1, u_source.NO_LAST);
    u_scoreboard.note_dropped();

    run_bursts('{burst_of("hcpm", 1), burst_of("hcpm", 2)}, 1'b0);
    finish_traffic();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] mode;
    logic [31:0] data;
    logic [31:0] commit_count;
    logic [7:0] hops [4] = '{8'd0, 8'd2, 8'd200, 8'd255};
    logic [31:0] eco_writes [3] = '{32'h0000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
    logic [6:0] unused [5] = '{7'h06, 7'h0F, 7'h18, 7'h40, 7'h7F};
    int symbols_before;
    int first;
    int second;
    int number;
    result_set_t set;
    int reads;

    // reset values and unused addresses
    check_register(ADDR_MODE, MODE_RESET);
    check_register(ADDR_LOOP, LOOP_RESET);
    check_register(ADDR_FREQ, 32'h0);
    check_register(ADDR_COMMIT, 32'h0);
    check_register(ADDR_ECO, ECO_VALUE);
    for (int a = 0; a < 128; a++)
      if (a > ADDR_ECO && a != 'h10 && !(a > 'h10 && a < 'h18))
        check_register(7'(a), 32'h0);
    for (int a = 'h10; a < 'h18; a++)
      check_register(7'(a), 32'h0);

    // field masks
    register_write(ADDR_MODE, 32'hFFFF_FFFF);
    check_register(ADDR_MODE, MODE_FIELDS);
    register_write(ADDR_LOOP, 32'hFFFF_FFFF);
    check_register(ADDR_LOOP, LOOP_FIELDS);
    register_write(ADDR_FREQ, 32'hFFFF_FFFF);
    check_register(ADDR_FREQ, FREQ_FIELDS);
    repeat (4) begin
      data = $urandom;
      register_write(ADDR_MODE, data);
      check_register(ADDR_MODE, data & MODE_FIELDS);
      data = $urandom;
      register_write(ADDR_LOOP, data);
      check_register(ADDR_LOOP, data & LOOP_FIELDS);
      data = $urandom;
      register_write(ADDR_FREQ, data);
      check_register(ADDR_FREQ, data & FREQ_FIELDS);
    end

    // read-only and unused addresses ignore writes
    register_write(ADDR_ID, $urandom);
    check_register(ADDR_ID, ID_VALUE);
    foreach (eco_writes[i]) begin
      register_write(ADDR_ECO, eco_writes[i]);
      check_register(ADDR_ECO, ECO_VALUE);
    end
    for (int a = 'h10; a < 'h18; a++)
      register_write(7'(a), $urandom);
    for (int a = 'h10; a < 'h18; a++)
      check_register(7'(a), 32'h0);
    foreach (unused[i]) begin
      register_write(unused[i], $urandom);
      check_register(unused[i], 32'h0);
    end

    // commit counter
    for (int i = 1; i <= 3; i++) begin
      register_write(ADDR_COMMIT, $urandom);
      check_register(ADDR_COMMIT, 32'(i));
    end
    commit_count = 3;

    // hop counts other than 1 pass the frame on and leave the registers alone
    mode = 32'h0001_2345;
    register_write(ADDR_MODE, mode);
    foreach (hops[i]) begin
      register_write(ADDR_MODE, ~mode, hops[i]);
      register_write(ADDR_COMMIT, $urandom, hops[i]);
      register_read(ADDR_MODE, value, hops[i]);
      u_ring.lock();
      u_ring.idle(7, 1'b1);
      u_ring.unlock();
    end
    check_register(ADDR_MODE, mode);
    check_register(ADDR_COMMIT, commit_count);

    // frames cut short do nothing
    for (int bytes = 1; bytes < 6; bytes++) begin
      u_ring.lock();
      u_ring.frame(8'd1, 1'b1, ADDR_MODE, ~mode, bytes);
      u_ring.frame(8'd1, 1'b1, ADDR_COMMIT, $urandom, bytes);
      u_ring.unlock();
      check_register(ADDR_MODE, mode);
    end
    check_register(ADDR_COMMIT, commit_count);

    // Staged writes with a burst between them. The two configurations differ in MODE,
    // and a FREQ that no case uses is staged ahead of the first burst.
    first = burst_of("shift", 1);
    second = burst_of("gfsk", 0);
    polling = 1'b1;
    configure(first);
    register_write(ADDR_MODE, burst_config(second, 0));
    register_write(ADDR_FREQ, burst_config(second, 2) ^ 32'h0000_4000);
    void'(u_scoreboard.expect_burst(first));
    number = u_source.sends + 1;
    fork
      u_source.send_burst(first);
      begin
        wait (u_source.sends == number && u_source.beats_taken >= SNAPSHOT_BEATS);
        register_write(ADDR_LOOP, burst_config(second, 1));
        register_write(ADDR_FREQ, burst_config(second, 2));
        register_write(ADDR_COMMIT, 32'h0);
      end
    join
    void'(u_scoreboard.expect_burst(second));
    u_source.send_burst(second);
    finish_traffic();
    check_register(ADDR_COMMIT, 32'(commits + 4));

    // the read view holds one set while the next one arrives and RES_SQ is written
    first = burst_of("hcpm", 0);
    second = burst_of("hcpm", 1);
    stop_polling();
    configure(first);
    void'(u_scoreboard.expect_burst(first));
    number = u_source.sends + 1;
    fork
      u_source.send_burst(first);
      begin
        wait (u_source.sends == number && u_source.beats_taken >= SNAPSHOT_BEATS);
        configure(second);
      end
    join
    void'(u_scoreboard.expect_burst(second));
    symbols_before = u_scoreboard.first_symbol_cycle.size();
    fork
      u_source.send_burst(second);
      begin
        wait (u_scoreboard.first_symbol_cycle.size() == symbols_before + 1);
        reads = 0;
        value = u_scoreboard.landed[0];
        while (value == u_scoreboard.landed[0] && reads < 40) begin
          register_read(ADDR_RES_SQ, value);
          reads++;
        end
        set[0] = value;
        for (int w = 1; w < 4; w++)
          register_read(ADDR_RES_SQ + 7'(w), set[w]);
        wait (u_scoreboard.traffic_done());
        register_write(ADDR_RES_SQ, ~value);
        for (int w = 4; w < RESULT_WORDS; w++)
          register_read(ADDR_RES_SQ + 7'(w), set[w]);
        u_scoreboard.check_results(set);
        read_result_set(set);
        u_scoreboard.check_results(set);
      end
    join
    finish_traffic();
  endtask

  task automatic test_modulations();
    rounding_both_signs = 1'b1;
    polling = 1'b1;
    run_bursts({case_list("gfsk"), case_list("fsk4"), case_list("iq"), case_list("index"), case_list("ties")});
    run_bursts(case_list("weak"));
    // With no GFSK signal every metric is 127, so branches of symbols 0 and 3 are
    // decided too, and their deviation increments reach +-5,119.
    run_bursts(case_list("no_signal"));
    run_bursts(case_list("halves"));
    finish_traffic();
  endtask

  // measurement accuracy
  localparam real HALF_TURN_TOLERANCE = 0.01;
  localparam real MEAN_OFFSET_LIMIT = 3.0;
  localparam real MEAN_OFFSET_LIMIT_FSK4 = 2.0;
  localparam real INDEX_TOLERANCE = 0.02;
  localparam real INDEX_OFFSET_LIMIT = 50.0;
  localparam int INDEX_MU_LIMIT = 8;

  string misses [$];

  // Every figure is printed before the misses go to error(), so a run that
  // reaches the error limit still shows them all.
  function automatic void judge(input string text, input bit pass);
    if (pass) begin
      $display("accuracy: %s", text);
    end else begin
      $display("accuracy: %s, MISSED", text);
      misses.push_back(text);
    end
  endfunction

  // At the error limit $finish takes effect only at the end of the time step, so the
  // loop stops there itself.
  function automatic void report_misses();
    foreach (misses[i]) begin
      if (errors >= ERROR_LIMIT)
        break;
      error({"accuracy: ", misses[i]});
    end
    misses.delete();
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int modulation_of(input int burst);
    return int'(burst_config(burst, 0) >> 1 & 3);
  endfunction

  function automatic string accuracy_name(input int burst);
    string names [3] = '{"H-CPM", "GFSK", "4-FSK"};

    return $sformatf("%s (%s)", u_scoreboard.burst_name(burst), names[modulation_of(burst) % 3]);
  endfunction

  function automatic bit measured(input int burst, output result_set_t set);
    if (!truth_known[burst])
      fatal($sformatf("no true offset and index error for %s", u_scoreboard.burst_name(burst)));
    set = u_scoreboard.burst_set[burst];
    if (!u_scoreboard.burst_set_read[burst]) begin
      judge($sformatf("%s, no result set read", accuracy_name(burst)), 1'b0);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic real frequency_error(input int burst, input result_set_t set);
    return real'($signed(set[1])) / 512.0 - true_offset[burst];
  endfunction

  // RES_DEVM / RES_DEVR against 1 + e, within a fraction of it
  function automatic void check_deviation(input int burst, input result_set_t set, input real tolerance);
    real ratio;
    real target;

    target = 1.0 + true_index_error[burst];
    if (set[3] == 0) begin
      judge($sformatf("%s, RES_DEVR is 0", accuracy_name(burst)), 1'b0);
      return;
    end
    ratio = real'($signed(set[2])) / real'($signed(set[3]));
    judge($sformatf("%s, deviation ratio %.4f, %.4f +- %.4f required", accuracy_name(burst),
                    ratio, target, tolerance * target),
          magnitude(ratio - target) <= tolerance * target);
  endfunction

  // Half-turn H-CPM symbols, then the mean frequency error over carrier
  // offsets in every modulation, all bursts and the 4-FSK ones
  task automatic test_accuracy();
    burst_list_t bursts;
    result_set_t set;
    real sum;
    real sum_fsk4;
    int count;
    int count_fsk4;

    load_truth();
    polling = 1'b1;
    run_bursts({case_list("half_turns"), case_list("offsets")});
    finish_traffic();

    bursts = case_list("half_turns");
    foreach (bursts[i])
      if (measured(bursts[i], set))
        check_deviation(bursts[i], set, HALF_TURN_TOLERANCE);

    bursts = case_list("offsets");
    sum = 0.0;
    sum_fsk4 = 0.0;
    count = 0;
    count_fsk4 = 0;
    foreach (bursts[i]) begin
      if (!measured(bursts[i], set))
        continue;
      $display("accuracy: %s, RES_FREQ / 512 %.3f, offset %.3f, error %.3f", accuracy_name(bursts[i]),
               real'($signed(set[1])) / 512.0, true_offset[bursts[i]], frequency_error(bursts[i], set));
      sum += frequency_error(bursts[i], set);
      count++;
      if (modulation_of(bursts[i]) == 2) begin
        sum_fsk4 += frequency_error(bursts[i], set);
        count_fsk4++;
      end
    end
    judge($sformatf("mean frequency error %.3f over %0d bursts, +- %.1f required",
                    count > 0 ? sum / count : 0.0, count, MEAN_OFFSET_LIMIT),
          count > 0 && magnitude(sum / count) <= MEAN_OFFSET_LIMIT);
    judge($sformatf("mean frequency error %.3f over %0d 4-FSK bursts, +- %.1f required",
                    count_fsk4 > 0 ? sum_fsk4 / count_fsk4 : 0.0, count_fsk4, MEAN_OFFSET_LIMIT_FSK4),
          count_fsk4 > 0 && magnitude(sum_fsk4 / count_fsk4) <= MEAN_OFFSET_LIMIT_FSK4);
    report_misses();
  endtask

  // bursts without index error against their held figures
  // The bounds pass rounding, while a 1% index error moves each burst past them (median 16 units RMS, 0.75% ratio).
  localparam real HOLD_RMS_UNITS = 2.0;
  localparam real HOLD_RMS_FRACTION = 0.05;
  localparam real HOLD_FREQ_UNITS = 5.0;
  localparam real HOLD_RATIO_FRACTION = 0.002;

  function automatic real larger(input real a, input real b);
    return a > b ? a : b;
  endfunction

  function automatic void check_held(input burst_list_t bursts);
    result_set_t set;
    real rms;
    real rms_bound;
    real frequency;
    real ratio;
    real ratio_bound;

    foreach (bursts[i]) begin
      if (!held_known[bursts[i]])
        fatal($sformatf("no held figures for %s", u_scoreboard.burst_name(bursts[i])));
      if (!measured(bursts[i], set))
        continue;
      if (set[3] == 0) begin
        judge($sformatf("%s, RES_DEVR is 0", accuracy_name(bursts[i])), 1'b0);
        continue;
      end
      rms = $sqrt(real'(set[0]) / 1024.0);
      rms_bound = larger(HOLD_RMS_UNITS, HOLD_RMS_FRACTION * held_rms[bursts[i]]);
      frequency = frequency_error(bursts[i], set);
      ratio = real'($signed(set[2])) / real'($signed(set[3]));
      ratio_bound = HOLD_RATIO_FRACTION * held_ratio[bursts[i]];
      judge({$sformatf("%s, RMS %.3f, held %.3f +- %.3f, ", accuracy_name(bursts[i]), rms,
                       held_rms[bursts[i]], rms_bound),
             $sformatf("frequency error %.3f, held %.3f +- %.1f, ", frequency,
                       held_frequency_error[bursts[i]], HOLD_FREQ_UNITS),
             $sformatf("deviation ratio %.5f, held %.5f +- %.5f", ratio, held_ratio[bursts[i]], ratio_bound)},
            magnitude(rms - held_rms[bursts[i]]) <= rms_bound
            && magnitude(frequency - held_frequency_error[bursts[i]]) <= HOLD_FREQ_UNITS
            && magnitude(ratio - held_ratio[bursts[i]]) <= ratio_bound);
    end
  endfunction

  // Modulation-index errors alone, where the carrier and timing loops must stay put
  task automatic test_index_accuracy();
    burst_list_t bursts;
    result_set_t set;
    int mu;

    load_truth();
    load_held();
    polling = 1'b1;
    bursts = case_list("index_errors");
    run_bursts({bursts, case_list("index_hold")});
    finish_traffic();

    foreach (bursts[i]) begin
      if (!measured(bursts[i], set))
        continue;
      check_deviation(bursts[i], set, INDEX_TOLERANCE);
      judge($sformatf("%s, frequency error %.3f, +- %.1f required", accuracy_name(bursts[i]),
                      frequency_error(bursts[i], set), INDEX_OFFSET_LIMIT),
            magnitude(frequency_error(bursts[i], set)) <= INDEX_OFFSET_LIMIT);
      mu = int'(set[4][17:10]);
      judge($sformatf("%s, final mu %0d, at most %0d required", accuracy_name(bursts[i]), mu, INDEX_MU_LIMIT),
            mu <= INDEX_MU_LIMIT);
    end
    check_held(case_list("index_hold"));
    report_misses();
  endtask

  // Record reference phase
  // A delayed decision that the traceback corrects later is wrong in the branch of its
  // own record and of the two after it, and the branches of records 0 and 1 hold y[-2]
  // and y[-1], which no record shows. We leave these spoiled records out. Everywhere
  // else the reference follows the symbols sent, so pe reads the noise, 1 / sqrt(2 SNR)
  // radians or 58 units RMS at 18 dB, plus about 18 units of interpolation error at 0.1
  // sample and the pull-in of the carrier loop. A reference that stays off after one
  // wrong decision is off by the phase of a level step in at least one branch position,
  // 268 units for y[-2] alone and a third of a turn, which saturates pe, for a symbol in
  // the burst. So the RMS of pe_e and pe_o over the records kept must stay within 1.4
  // times the noise, and their mean over each window of 64 records, which the noise moves
  // by about 5 units, within half of 268. A window with fewer than 32 records kept fails.
  // An error that starts too late for its window's mean still saturates the records up
  // to the last, so more than three saturated records in a row among those kept fail.
  // Every burst of the case is decided right, and a wrong decided symbol fails as well.
  localparam real REFERENCE_NOISE = 58.0;
  localparam real REFERENCE_RMS_LIMIT = 1.4 * REFERENCE_NOISE;
  localparam int REFERENCE_WINDOW = 64;
  localparam int WINDOW_MIN_RECORDS = 32;
  localparam real WINDOW_MEAN_LIMIT = 134.0;
  localparam int SATURATED_RUN_LIMIT = 3;

  bit capture = 1'b0;
  logic [63:0] captured_records [$];
  logic [15:0] captured_symbols [$];
  logic [1:0] sent_symbols [MAX_BURSTS * PAIRS];

  always @(posedge clk)
    if (capture && rst_n) begin
      if (rec_valid && rec_ready)
        captured_records.push_back(rec_data);
      if (sym_valid && sym_ready)
        captured_symbols.push_back(sym_data);
    end

  function automatic void load_sent(input string name);
    string path;

    path = {CASE_DIR, "/", name, ".sent.hex"};
    check_file(path, bursts_of(name) * PAIRS);
    $readmemh(path, sent_symbols);
  endfunction

  function automatic bit saturated(input logic signed [9:0] pe);
    return pe == 10'sh1FF || pe == 10'sh200;
  endfunction

  // number counts the bursts of the case, which leave the block in that order
  function automatic void check_reference(input int number, input int burst);
    logic [63:0] word;
    logic signed [9:0] pe_e;
    logic signed [9:0] pe_o;
    bit spoiled [PAIRS];
    int decided_errors;
    int wrong_y;
    int spoiled_count;
    int kept;
    int window_kept;
    int fewest;
    int run;
    int longest;
    real square_sum;
    real window_sum;
    real window_mean;
    real worst_mean;
    real rms;
    real sq_rms;
    bit pass;

    if (captured_records.size() < (number + 1) * RECORD_BEATS || captured_symbols.size() < (number + 1) * PAIRS) begin
      judge($sformatf("%s, records or symbols missing", u_scoreboard.burst_name(burst)), 1'b0);
      return;
    end

    decided_errors = 0;
    wrong_y = 0;
    foreach (spoiled[m])
      spoiled[m] = m < 2;
    for (int m = 0; m < PAIRS; m++) begin
      if (captured_symbols[number * PAIRS + m][1:0] != sent_symbols[number * PAIRS + m])
        decided_errors++;
      if (captured_records[number * RECORD_BEATS + m][50:49] != sent_symbols[number * PAIRS + m]) begin
        wrong_y++;
        for (int k = m; k < m + 3 && k < PAIRS; k++)
          spoiled[k] = 1'b1;
      end
    end

    spoiled_count = 0;
    kept = 0;
    square_sum = 0.0;
    worst_mean = 0.0;
    fewest = REFERENCE_WINDOW;
    run = 0;
    longest = 0;
    for (int w = 0; w < PAIRS; w += REFERENCE_WINDOW) begin
      window_sum = 0.0;
      window_kept = 0;
      for (int m = w; m < w + REFERENCE_WINDOW; m++) begin
        word = captured_records[number * RECORD_BEATS + m];
        pe_e = word[48:39];
        pe_o = word[38:29];
        if (spoiled[m]) begin
          spoiled_count++;
          run = 0;
          continue;
        end
        kept++;
        window_kept++;
        square_sum += real'(pe_e) * real'(pe_e) + real'(pe_o) * real'(pe_o);
        window_sum += real'(pe_e) + real'(pe_o);
        run = (saturated(pe_e) || saturated(pe_o)) ? run + 1 : 0;
        longest = run > longest ? run : longest;
      end
      window_mean = window_kept > 0 ? window_sum / (2.0 * window_kept) : 0.0;
      worst_mean = magnitude(window_mean) > worst_mean ? magnitude(window_mean) : worst_mean;
      fewest = window_kept < fewest ? window_kept : fewest;
    end
    rms = kept > 0 ? $sqrt(square_sum / (2.0 * kept)) : 0.0;
    word = captured_records[number * RECORD_BEATS + PAIRS];
    sq_rms = $sqrt(real'(word[29:0]) / (2.0 * PAIRS));

    pass = decided_errors == 0 && fewest >= WINDOW_MIN_RECORDS && rms <= REFERENCE_RMS_LIMIT
           && worst_mean <= WINDOW_MEAN_LIMIT && longest <= SATURATED_RUN_LIMIT;
    judge({$sformatf("%s, decided errors %0d, y wrong %0d, spoiled %0d, sq RMS %.1f, kept RMS %.1f (at most %.1f), ",
                     u_scoreboard.burst_name(burst), decided_errors, wrong_y, spoiled_count, sq_rms, rms,
                     REFERENCE_RMS_LIMIT),
           $sformatf("worst window mean %.1f (at most %.1f, fewest kept %0d, at least %0d), longest saturated run %0d (at most %0d)",
                     worst_mean, WINDOW_MEAN_LIMIT, fewest, WINDOW_MIN_RECORDS, longest, SATURATED_RUN_LIMIT)},
          pass);
  endfunction

  task automatic test_record_reference();
    burst_list_t bursts;

    bursts = case_list("reference");
    load_sent("reference");
    polling = 1'b1;
    capture = 1'b1;
    run_bursts(bursts);
    finish_traffic();
    capture = 1'b0;

    foreach (bursts[i])
      check_reference(i, bursts[i]);
    report_misses();
  endtask

  // watchdog
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
  end

  // A run may name several tests, separated by commas, which then run in turn.
  string tests [$];

  function automatic void split_tests(input string names);
    int start;

    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_cases();
    split_tests(test_name);

    foreach (tests[i])
      case (tests[i])
        "reset_snapshot", "reset_result": watchdog_ns += 6.0e6;
        "stall", "random_ready", "reset_traffic": watchdog_ns += 1.0e6;
        default: watchdog_ns += 5.0e5;
      endcase
    watchdog_ns *= STEP_CYCLES;

    start_up();

    foreach (tests[i])
      case (tests[i])
        "workload": test_workload();
        "random_ready": test_random_ready();
        "single": test_single();
        "stall": test_stall();
        "reset_snapshot": test_reset_snapshot();
        "reset_result": test_reset_result();
        "shift": test_shift();
        "reset_traffic": test_reset_traffic();
        "malformed": test_malformed();
        "ring": test_ring();
        "modulations": test_modulations();
        "accuracy": test_accuracy();
        "index_accuracy": test_index_accuracy();
        "record_reference": test_record_reference();
        default: fatal($sformatf("unknown test %s", tests[i]));
      endcase

    end_test();
  end

endmodule
