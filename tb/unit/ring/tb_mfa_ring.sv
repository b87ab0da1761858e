module tb_mfa_ring;

  localparam int RING_HALF = 20000;
  localparam int CORE_HALF = 4255;
  localparam int RESET_LENGTH = 160000;
  localparam int LOG_SIZE = 1 << 20;
  localparam logic [56:0] CONFIG_RESET = {20'h00000, 16'hA4A3, 21'h0C2040};

  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_start;
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         snap_req = 1'b0;
  logic         snap_busy;
  logic         snap_done;
  logic [56:0]  snap_cfg;
  logic         res_send = 1'b0;
  logic [255:0] res_data = '0;
  logic         res_busy;

  always #RING_HALF ring_clk = ~ring_clk;
  always #CORE_HALF clk = ~clk;

  // ring reset through its synchronizer, as in the top
  logic ring_rst_n_synced;

  mfa_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_rst_n_synced)
  );

  mfa_ring dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_synced),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .clk            (clk),
    .rst_n          (rst_n),
    .snap_req       (snap_req),
    .snap_busy      (snap_busy),
    .snap_done      (snap_done),
    .snap_cfg       (snap_cfg),
    .res_send       (res_send),
    .res_data       (res_data),
    .res_busy       (res_busy)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL at %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $display("RESULT FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // ring monitor
  // Each byte is logged at the edge that samples it, and its output is
  // checked two edges later. Bytes sampled while ring_rst_n is low or in the
  // three cycles after it rises must come out as zero.
  int          ring_cycle = 0;
  int          since_rise = 0;
  logic [7:0]  drive_expect = 8'd0;
  logic        drive_check = 1'b1;
  logic [7:0]  in_data_log [LOG_SIZE];
  logic        in_start_log [LOG_SIZE];
  logic [7:0]  expect_log [LOG_SIZE];
  logic        check_log [LOG_SIZE];
  int          rise_log [LOG_SIZE];
  logic [7:0]  out_data_log [LOG_SIZE];
  logic        out_start_log [LOG_SIZE];
  int          snapshot_loads = 0;
  int          result_loads = 0;
  bit          commit_meets_snapshot = 1'b0;
  bit          result_meets_view = 1'b0;

  always @(posedge ring_clk) begin
    int n;
    n = ring_cycle;
    since_rise = ring_rst_n ? since_rise + 1 : 0;
    rise_log[n] = since_rise;
    in_data_log[n] = ring_in_data;
    in_start_log[n] = ring_in_start;
    expect_log[n] = drive_expect;
    check_log[n] = drive_check;
    out_data_log[n] = ring_out_data;
    out_start_log[n] = ring_out_start;

    if (n >= 2) begin
      if (!ring_rst_n || rise_log[n - 2] <= 3) begin
        if (ring_out_data !== 8'd0 || ring_out_start !== 1'b0) begin
          fail($sformatf("ring output %02h/%0b during reset window, expected low", ring_out_data, ring_out_start));
        end
      end else begin
        if (ring_out_start !== in_start_log[n - 2]) begin
          fail($sformatf("ring_out_start %0b, expected %0b", ring_out_start, in_start_log[n - 2]));
        end
        if (check_log[n - 2] && ring_out_data !== expect_log[n - 2]) begin
          fail($sformatf("ring_out_data %02h, expected %02h (in %02h)", ring_out_data, expect_log[n - 2], in_data_log[n - 2]));
        end
      end
    end

    if (ring_rst_n && dut.u_snapshot.load) begin
      snapshot_loads++;
    end
    if (ring_rst_n && dut.result_load) begin
      result_loads++;
    end
    if (ring_rst_n && dut.u_snapshot.load && dut.write_enable && dut.write_address == 7'h04) begin
      commit_meets_snapshot = 1'b1;
    end
    if (ring_rst_n && dut.result_load && dut.read_enable && dut.read_address == 7'h10) begin
      result_meets_view = 1'b1;
    end

    ring_cycle++;
  end

  // core monitor
  int          snap_done_count = 0;
  logic        snap_done_last = 1'b0;
  bit          snapshot_valid = 1'b0;
  logic [56:0] snapshot_taken;

  always @(posedge clk) begin
    if (snap_req) begin
      snapshot_valid = 1'b0;
    end
    if (snapshot_valid && snap_cfg !== snapshot_taken) begin
      fail("snap_cfg changed between snap_done and the next snap_req");
    end
    if (rst_n && snap_done) begin
      snapshot_valid = 1'b1;
      snapshot_taken = snap_cfg;
    end

    if (rst_n && snap_done) begin
      snap_done_count++;
      if (snap_done_last) begin
        fail("snap_done longer than one cycle");
      end
    end
    snap_done_last = snap_done;

    // idle on the core side means idle on both
    if (rst_n && ring_rst_n && !snap_busy && (dut.u_snapshot.request_seen || dut.u_snapshot.acknowledge)) begin
      fail("snap_busy low while the ring side is still in the handshake");
    end
    if (rst_n && ring_rst_n && !res_busy && (dut.u_results.request_seen || dut.u_results.acknowledge)) begin
      fail("res_busy low while the ring side is still in the handshake");
    end
  end

  // ring driver
  bit      ring_owned = 1'b0;
  longint  last_put = -1;

  initial begin
    forever begin
      @(posedge ring_clk);
      #1000;
      if (!ring_owned) begin
        ring_in_data = 8'($urandom);
        ring_in_start = 1'b0;
        drive_expect = ring_in_data;
        drive_check = 1'b1;
      end
    end
  end

  task automatic ring_step();
    @(posedge ring_clk);
    #1000;
    last_put = $time;
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) begin
      ring_step();
    end
  endtask

  task automatic ring_put(input logic [7:0] data, input logic start, input logic [7:0] expected, input logic check);
    ring_in_data = data;
    ring_in_start = start;
    drive_expect = expected;
    drive_check = check;
    ring_step();
  endtask

  task automatic ring_release();
    ring_in_data = 8'd0;
    ring_in_start = 1'b0;
    drive_expect = 8'd0;
    drive_check = 1'b1;
    ring_owned = 1'b0;
  endtask

  // Drives the first length bytes of a frame. A replaced byte is checked
  // only when reply_known is set.
  task automatic ring_frame(
    input  logic [7:0]  hop,
    input  logic [7:0]  command,
    input  logic [31:0] data,
    input  int          length,
    input  logic [31:0] reply,
    input  bit          reply_known,
    output int          first
  );
    logic [7:0] value;
    logic [7:0] expected;
    bit         replaced;
    ring_owned = 1'b1;
    if ($time != last_put) begin
      ring_step();
    end
    first = ring_cycle;
    for (int i = 0; i < length; i++) begin
      value = i == 0 ? hop : i == 1 ? command : data[8 * (5 - i) +: 8];
      replaced = i >= 2 && hop == 8'd1 && !command[7];
      expected = i == 0 ? (hop == 8'd0 ? 8'd0 : hop - 8'd1) : replaced ? reply[8 * (5 - i) +: 8] : value;
      ring_put(value, i == 0, expected, !replaced || reply_known);
    end
  endtask

  task automatic frame_output(input int first, output logic [31:0] value);
    wait (ring_cycle > first + 7);
    value = {out_data_log[first + 4], out_data_log[first + 5], out_data_log[first + 6], out_data_log[first + 7]};
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    int first;
    ring_frame(8'd1, {1'b0, address}, $urandom, 6, 32'd0, 1'b0, first);
    ring_release();
    frame_output(first, value);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value);
    int first;
    ring_frame(8'd1, {1'b1, address}, value, 6, 32'd0, 1'b0, first);
    ring_release();
  endtask

  task automatic configure(input logic [56:0] value);
    reg_write(7'h01, {11'd0, value[20:0]});
    reg_write(7'h02, {16'd0, value[36:21]});
    reg_write(7'h03, {12'd0, value[56:37]});
    reg_write(7'h04, $urandom);
  endtask

  task automatic read_results(output logic [247:0] value);
    reg_read(7'h10, value[31:0]);
    read_view(value);
  endtask

  task automatic read_view(inout logic [247:0] value);
    logic [31:0] word;
    for (int i = 1; i < 8; i++) begin
      reg_read(7'h10 + 7'(i), word);
      if (i == 7) begin
        if (word[31:24] !== 8'd0) begin
          fail($sformatf("RES_IQ unused bits read %02h", word[31:24]));
        end
        value[247:224] = word[23:0];
      end else begin
        value[32 * i +: 32] = word;
      end
    end
  endtask

  // core driver
  longint last_core = -1;

  task automatic core_step();
    @(posedge clk);
    #1000;
    last_core = $time;
  endtask

  task automatic core_align();
    if ($time != last_core) begin
      core_step();
    end
  endtask

  task automatic wait_idle(input bit results);
    int cycles;
    core_align();
    cycles = 0;
    while (results ? res_busy : snap_busy) begin
      core_step();
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s did not return low", results ? "res_busy" : "snap_busy"));
        return;
      end
    end
  endtask

  task automatic snapshot_request();
    wait_idle(1'b0);
    snap_req = 1'b1;
    core_step();
    snap_req = 1'b0;
    if (!snap_busy) begin
      fail("snap_busy low after snap_req");
    end
  endtask

  task automatic snapshot(output logic [56:0] value);
    snapshot_request();
    for (int cycles = 0; !snap_done; cycles++) begin
      if (!snap_busy || cycles > 400) begin
        fail("snap_busy fell or stayed high without snap_done");
        break;
      end
      core_step();
    end
    value = snap_cfg;
    wait_idle(1'b0);
    if (snap_cfg !== value) begin
      fail("snap_cfg changed after snap_done");
    end
  endtask

  task automatic snapshot_expect(input logic [56:0] expected);
    logic [56:0] value;
    snapshot(value);
    if (value !== expected) begin
      fail($sformatf("snap_cfg %015h, expected %015h", value, expected));
    end
  endtask

  task automatic result_send(input logic [247:0] value);
    wait_idle(1'b1);
    res_send = 1'b1;
    res_data = {8'($urandom), value};
    core_step();
    res_send = 1'b0;
    res_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (!res_busy) begin
      fail("res_busy low after res_send");
    end
  endtask

  task automatic result_push(input logic [247:0] value);
    result_send(value);
    wait_idle(1'b1);
  endtask

  task automatic results_expect(input logic [247:0] expected);
    logic [247:0] value;
    read_results(value);
    if (value !== expected) begin
      fail($sformatf("result set %062h, expected %062h", value, expected));
    end
  endtask

  function automatic logic [247:0] random_results();
    logic [247:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [56:0] random_config();
    return 57'({$urandom, $urandom});
  endfunction

  // resets
  task automatic ring_reset();
    ring_rst_n = 1'b0;
    #RESET_LENGTH;
    @(posedge ring_clk);
    #1000;
    ring_rst_n = 1'b1;
    last_put = $time;
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #RESET_LENGTH;
    @(posedge clk);
    #1000;
    rst_n = 1'b1;
    last_core = $time;
  endtask

  task automatic check_quiet(input string what);
    ring_wait(8);
    if (dut.u_snapshot.request || dut.u_snapshot.acknowledge || dut.u_snapshot.request_seen || dut.u_snapshot.acknowledge_seen) begin
      fail($sformatf("%s: snapshot handshake not idle", what));
    end
    if (dut.u_results.request || dut.u_results.acknowledge || dut.u_results.request_seen || dut.u_results.acknowledge_seen) begin
      fail($sformatf("%s: result handshake not idle", what));
    end
  endtask

  // tests
  int          covered_view = 0;
  int          covered_commit = 0;
  logic [31:0] register_model [128];
  logic [56:0] active_model;

  task automatic model_reset();
    for (int i = 0; i < 128; i++) begin
      register_model[i] = 32'd0;
    end
    register_model[7'h00] = 32'h464D4641;
    register_model[7'h01] = {11'd0, CONFIG_RESET[20:0]};
    register_model[7'h02] = {16'd0, CONFIG_RESET[36:21]};
    register_model[7'h03] = {12'd0, CONFIG_RESET[56:37]};
    register_model[7'h05] = 32'd1;
    active_model = CONFIG_RESET;
  endtask

  task automatic model_write(input logic [6:0] address, input logic [31:0] value);
    case (address)
      7'h01: register_model[address] = {11'd0, value[20:0]};
      7'h02: register_model[address] = {16'd0, value[15:0]};
      7'h03: register_model[address] = {12'd0, value[19:0]};
      7'h04: begin
        active_model = {register_model[7'h03][19:0], register_model[7'h02][15:0], register_model[7'h01][20:0]};
        register_model[address] = {16'd0, register_model[address][15:0] + 16'd1};
      end
      default: ;
    endcase
  endtask

  task automatic check_all_registers(input string what);
    logic [31:0] value;
    for (int i = 0; i < 128; i++) begin
      reg_read(7'(i), value);
      if (value !== register_model[i]) begin
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, i, value, register_model[i]));
      end
    end
  endtask

  task automatic test_registers();
    logic [247:0] results;
    logic [31:0]  value;
    int           order [128];

    model_reset();
    check_all_registers("after reset");
    snapshot_expect(CONFIG_RESET);

    results = random_results();
    result_push(results);
    results_expect(results);
    for (int i = 0; i < 8; i++) begin
      register_model[16 + i] = i == 7 ? {8'd0, results[247:224]} : results[32 * i +: 32];
    end

    for (int i = 0; i < 128; i++) begin
      order[i] = i;
    end
    order.shuffle();
    foreach (order[i]) begin
      value = $urandom;
      reg_write(7'(order[i]), value);
      model_write(7'(order[i]), value);
    end
    check_all_registers("after writing every address");
    snapshot_expect(active_model);

    // staging reaches the snapshot only through COMMIT
    value = $urandom;
    reg_write(7'h01, value);
    model_write(7'h01, value);
    snapshot_expect(active_model);
    reg_write(7'h04, 32'd0);
    model_write(7'h04, 32'd0);
    snapshot_expect(active_model);
    check_all_registers("after commit");

    for (int i = 0; i < 5; i++) begin
      reg_write(7'h04, $urandom);
      model_write(7'h04, 32'd0);
    end
    reg_expect(7'h04, register_model[7'h04]);
  endtask

  task automatic test_write_timing();
    int first;
    logic [20:0] previous;
    previous = dut.u_regs.mode;
    ring_frame(8'd1, 8'h81, 32'h001ABCDE, 6, 32'd0, 1'b0, first);
    if (dut.u_regs.mode !== previous) begin
      fail("write acted before the cycle after byte 5");
    end
    ring_step();
    ring_release();
    if (dut.u_regs.mode !== 21'h1ABCDE) begin
      fail("write did not act in the cycle after byte 5");
    end
    model_write(7'h01, 32'h001ABCDE);
  endtask

  task automatic test_hops();
    int first;

    // hop 0 and hop 2 pass, with or without a decrement, and do not act
    for (int hop = 0; hop <= 255; hop += (hop == 2 ? 253 : 1)) begin
      if (hop == 1) begin
        continue;
      end
      ring_frame(8'(hop), 8'h81, 32'h000ABCDE, 6, 32'd0, 1'b0, first);
      ring_frame(8'(hop), 8'h00, 32'h12345678, 6, 32'd0, 1'b0, first);
      ring_release();
    end
    check_all_registers("after frames with other hop counts");

    // hop 1 reads with the reply checked byte by byte
    ring_frame(8'd1, 8'h00, 32'hFFFFFFFF, 6, 32'h464D4641, 1'b1, first);
    ring_frame(8'd1, 8'h04, 32'h00000000, 6, register_model[7'h04], 1'b1, first);
    ring_frame(8'd1, 8'h7F, 32'hA5A5A5A5, 6, 32'd0, 1'b1, first);
    ring_release();

    // bytes outside frames, shaped like an owned write
    ring_owned = 1'b1;
    ring_put(8'h01, 1'b0, 8'h01, 1'b1);
    ring_put(8'h81, 1'b0, 8'h81, 1'b1);
    for (int i = 0; i < 4; i++) begin
      ring_put(8'h00, 1'b0, 8'h00, 1'b1);
    end
    ring_release();
    reg_expect(7'h01, register_model[7'h01]);

    // a byte after a complete frame is outside it
    ring_frame(8'd1, 8'h00, 32'd0, 6, 32'h464D4641, 1'b1, first);
    ring_put(8'h99, 1'b0, 8'h99, 1'b1);
    ring_release();

    // back-to-back write and read
    ring_frame(8'd1, 8'h82, 32'h00001234, 6, 32'd0, 1'b0, first);
    ring_frame(8'd1, 8'h02, 32'd0, 6, 32'h00001234, 1'b1, first);
    ring_release();
    model_write(7'h02, 32'h00001234);
  endtask

  task automatic test_abandoned();
    int first;
    logic [247:0] results;

    // writes cut short at every byte do nothing
    for (int length = 1; length <= 5; length++) begin
      ring_frame(8'd1, 8'h81, 32'h00012345, length, 32'd0, 1'b0, first);
      ring_frame(8'd1, 8'h01, 32'd0, 6, register_model[7'h01], 1'b1, first);
      ring_release();
    end

    // a cut read leaves the next frame intact
    for (int length = 1; length <= 5; length++) begin
      ring_frame(8'd1, 8'h00, 32'd0, length, 32'h464D4641, 1'b1, first);
      ring_frame(8'd1, 8'h83, 32'h000CAFE0 + length, 6, 32'd0, 1'b0, first);
      ring_frame(8'd2, 8'h83, 32'h000BEEF0, 3, 32'd0, 1'b0, first);
      ring_frame(8'd1, 8'h03, 32'd0, 6, 32'h000CAFE0 + length, 1'b1, first);
      ring_release();
      model_write(7'h03, 32'h000CAFE0 + length);
    end

    // a cut read of RES_SQ has already loaded the read view
    results = random_results();
    result_push(results);
    ring_frame(8'd1, 8'h10, 32'd0, 3, results[31:0], 1'b1, first);
    ring_release();
    reg_expect(7'h11, results[63:32]);
    for (int i = 0; i < 8; i++) begin
      register_model[16 + i] = i == 7 ? {8'd0, results[247:224]} : results[32 * i +: 32];
    end
  endtask

  task automatic test_ring_reset_window();
    int first;
    logic [247:0] results;

    results = random_results();
    result_push(results);

    ring_reset();
    model_reset();
    ring_wait(2);
    ring_frame(8'd1, 8'h81, 32'h00054321, 6, 32'd0, 1'b0, first);
    ring_release();
    ring_wait(8);
    reg_expect(7'h01, register_model[7'h01]);
    results_expect('0);

    ring_reset();
    ring_wait(3);
    ring_frame(8'd1, 8'h81, 32'h00054321, 6, 32'd0, 1'b0, first);
    ring_release();
    model_write(7'h01, 32'h00054321);
    reg_expect(7'h01, register_model[7'h01]);

    ring_reset();
    model_reset();
    ring_wait(4);
    check_all_registers("after ring reset");
  endtask

  task automatic test_view();
    logic [247:0] first_set;
    logic [247:0] second_set;
    logic [247:0] value;
    logic [31:0]  word;

    first_set = random_results();
    second_set = random_results();
    result_push(first_set);
    reg_expect(7'h10, first_set[31:0]);
    result_push(second_set);
    read_view(value);
    if (value[247:32] !== first_set[247:32]) begin
      fail("read view changed without a read of RES_SQ");
    end
    results_expect(second_set);

    // new results during a read of RES_FREQ
    for (int offset = 0; offset < 40; offset++) begin
      first_set = random_results();
      second_set = random_results();
      result_push(first_set);
      reg_expect(7'h10, first_set[31:0]);
      fork
        reg_expect(7'h11, first_set[63:32]);
        begin
          repeat (offset) core_step();
          result_push(second_set);
        end
      join
      reg_expect(7'h12, first_set[95:64]);
    end

    // results landing around a read of RES_SQ
    for (int offset = 0; offset < 40; offset++) begin
      bit both;
      first_set = random_results();
      second_set = random_results();
      result_push(first_set);
      result_meets_view = 1'b0;
      fork
        reg_read(7'h10, word);
        begin
          repeat (offset) core_step();
          result_push(second_set);
        end
      join
      both = result_meets_view;
      read_view(value);
      value[31:0] = word;
      if (value !== first_set && value !== second_set) begin
        fail($sformatf("read of 0x10 to 0x17 mixed two result sets (offset %0d)", offset));
      end
      if (both) begin
        covered_view++;
        if (value !== first_set) begin
          fail("results arriving with a read of RES_SQ reached the read view");
        end
      end
    end
    if (covered_view == 0) begin
      fail("no result load fell in the cycle of a read of RES_SQ");
    end
  endtask

  task automatic test_commit_meets_snapshot();
    logic [56:0] old_config;
    logic [56:0] new_config;
    logic [56:0] value;
    bit both;

    for (int offset = 0; offset < 48; offset++) begin
      old_config = random_config();
      new_config = random_config();
      configure(old_config);
      reg_write(7'h01, {11'd0, new_config[20:0]});
      reg_write(7'h02, {16'd0, new_config[36:21]});
      reg_write(7'h03, {12'd0, new_config[56:37]});
      commit_meets_snapshot = 1'b0;
      fork
        reg_write(7'h04, 32'd0);
        begin
          repeat (offset) core_step();
          snapshot(value);
        end
      join
      both = commit_meets_snapshot;
      if (value !== old_config && value !== new_config) begin
        fail($sformatf("snapshot %015h is neither configuration (offset %0d)", value, offset));
      end
      if (both) begin
        covered_commit++;
        if (value !== old_config) begin
          fail("a COMMIT in the cycle of the snapshot copy reached the snapshot");
        end
      end
    end
    if (covered_commit == 0) begin
      fail("no COMMIT fell in the cycle of a snapshot copy");
    end
  endtask

  // Reset sweeps. Each transfer is hit by one reset of minimum length,
  // asserted a multiple of SWEEP_STEP after the core's request. The phase
  // of the handshake at that moment and the outcome are tallied.
  localparam int SWEEP_STEP = 2500;
  localparam int SWEEP_STEPS = 180;
  localparam int PHASES = 8;

  string phase_names [PHASES] = '{
    "idle", "request raised", "request seen", "acknowledged",
    "acknowledge seen", "request dropped", "drop seen", "acknowledge dropped"
  };
  string sweep_names [4] = '{"snapshot, core reset", "snapshot, ring reset", "results, core reset", "results, ring reset"};
  int outcome_old [4][PHASES];
  int outcome_new [4][PHASES];
  int answered_twice [4];

  function automatic int phase_of(input bit results);
    logic [3:0] state;
    if (results) begin
      state = {dut.u_results.request, dut.u_results.request_seen, dut.u_results.acknowledge, dut.u_results.acknowledge_seen};
    end else begin
      state = {dut.u_snapshot.request, dut.u_snapshot.request_seen, dut.u_snapshot.acknowledge, dut.u_snapshot.acknowledge_seen};
    end
    case (state)
      4'b0000: return 0;
      4'b1000: return 1;
      4'b1100: return 2;
      4'b1110: return 3;
      4'b1111: return 4;
      4'b0111: return 5;
      4'b0011: return 6;
      4'b0001: return 7;
      default: begin
        fail($sformatf("handshake in state %04b", state));
        return 0;
      end
    endcase
  endfunction

  task automatic sweep_reset(input bit results, input bit ring_side, input int step, output int phase);
    core_align();
    #(step * SWEEP_STEP + 1);
    phase = phase_of(results);
    if (ring_side) begin
      ring_reset();
    end else begin
      core_reset();
      core_step();
    end
    wait_idle(results);
    check_quiet(sweep_names[2 * results + ring_side]);
  endtask

  task automatic sweep_snapshot(input bit ring_side, input int step);
    logic [56:0] old_value;
    logic [56:0] new_value;
    logic [56:0] value;
    int done_before;
    int loads_before;
    int index;
    int phase;

    index = ring_side ? 1 : 0;
    old_value = random_config();
    new_value = random_config();
    configure(old_value);
    snapshot_expect(old_value);
    configure(new_value);

    done_before = snap_done_count;
    loads_before = snapshot_loads;
    snapshot_request();
    sweep_reset(1'b0, ring_side, step, phase);
    value = snap_cfg;

    // A ring reset cannot stop a snapshot, and it may leave the reset
    // configuration in place of the one active before it.
    if (ring_side) begin
      old_value = new_value;
      new_value = CONFIG_RESET;
      if (snap_done_count != done_before + 1) begin
        fail($sformatf("snapshot under a ring reset gave %0d done pulses (step %0d)", snap_done_count - done_before, step));
      end
    end else if (snap_done_count > done_before + 1) begin
      fail("snapshot under a core reset gave more than one done pulse");
    end
    if (value === old_value) begin
      outcome_old[index][phase]++;
    end else if (value === new_value) begin
      outcome_new[index][phase]++;
    end else begin
      fail($sformatf("%s, step %0d: snap_cfg %015h is neither %015h nor %015h", sweep_names[index], step, value, old_value, new_value));
    end
    if (snapshot_loads - loads_before > 1) begin
      answered_twice[index]++;
    end

    snapshot_expect(ring_side ? CONFIG_RESET : new_value);
  endtask

  task automatic sweep_results(input bit ring_side, input int step);
    logic [247:0] old_value;
    logic [247:0] new_value;
    logic [247:0] value;
    int loads_before;
    int index;
    int phase;

    index = ring_side ? 3 : 2;
    old_value = random_results();
    new_value = random_results();
    result_push(old_value);

    loads_before = result_loads;
    result_send(new_value);
    sweep_reset(1'b1, ring_side, step, phase);
    read_results(value);

    // a ring reset clears the old set
    if (ring_side) begin
      old_value = '0;
    end
    if (value === old_value) begin
      outcome_old[index][phase]++;
    end else if (value === new_value) begin
      outcome_new[index][phase]++;
    end else begin
      fail($sformatf("%s, step %0d: result set %062h is neither old nor new", sweep_names[index], step, value));
    end
    if (result_loads - loads_before > 1) begin
      answered_twice[index]++;
    end

    new_value = random_results();
    result_push(new_value);
    results_expect(new_value);
  endtask

  task automatic test_reset_sweeps();
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      sweep_snapshot(1'b0, step);
      sweep_snapshot(1'b1, step);
      sweep_results(1'b0, step);
      sweep_results(1'b1, step);
    end

    for (int i = 0; i < 4; i++) begin
      $display("sweep %s, answered twice %0d", sweep_names[i], answered_twice[i]);
      for (int phase = 1; phase < PHASES; phase++) begin
        $display("  %-20s old %3d  new %3d", phase_names[phase], outcome_old[i][phase], outcome_new[i][phase]);
        if (outcome_old[i][phase] + outcome_new[i][phase] == 0) begin
          fail($sformatf("sweep %s never hit phase %s", sweep_names[i], phase_names[phase]));
        end
      end
    end
    if (answered_twice[1] == 0 || answered_twice[3] == 0) begin
      fail("no ring reset fell between a load and the core seeing the acknowledge");
    end
  endtask

  initial begin
    #1000;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    fork
      begin
        #(RESET_LENGTH + 13000);
        @(posedge ring_clk);
        #1000;
        ring_rst_n = 1'b1;
        last_put = $time;
      end
      begin
        #(RESET_LENGTH + 7000);
        @(posedge clk);
        #1000;
        rst_n = 1'b1;
        last_core = $time;
      end
    join
    ring_wait(4);

    test_registers();
    $display("registers done at %0t ps", $time);
    test_write_timing();
    test_hops();
    test_abandoned();
    $display("frames done at %0t ps", $time);
    test_view();
    $display("read view done at %0t ps, %0d same-cycle loads", $time, covered_view);
    test_commit_meets_snapshot();
    $display("commit and snapshot done at %0t ps, %0d same-cycle copies", $time, covered_commit);
    test_ring_reset_window();
    model_reset();
    test_reset_sweeps();
    $display("reset sweeps done at %0t ps", $time);

    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    repeat (20000) #1_000_000;
    fail("time limit");
    $display("RESULT FAIL (time limit)");
    $finish;
  end

endmodule
