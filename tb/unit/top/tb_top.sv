// Smoke test of the top: one case burst sent several times, compared beat by beat
`timescale 1ps/1ps

module tb_top;

  localparam int CLK_PS = 8510;
  localparam int RING_PS = 40000;
  localparam int REC_BEATS = 513;
  localparam int SYM_BEATS = 512;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [47:0] smp_data = '0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [63:0] rec_data;
  logic        sym_valid;
  logic        sym_ready = 1'b1;
  logic [15:0] sym_data;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic [8:0]  scan_out;

  always #(CLK_PS / 2) clk = ~clk;
  always #(RING_PS / 2) ring_clk = ~ring_clk;

  `ifndef DUT
    `define DUT fulmar_mfa
  `endif

  `DUT u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_start (ring_out_start),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // case files
  string       case_prefix;
  string       revision;
  int          bursts;
  logic [31:0] cfg_words [4];
  logic [47:0] samples [1024];
  logic [63:0] expected_rec [REC_BEATS];
  logic [15:0] expected_sym [SYM_BEATS];
  logic [31:0] expected_res [8];
  int          errors = 0;

  function automatic void load_case();
    int fd;
    string name;
    foreach (expected_res[i]) begin
      expected_res[i] = 'x;
    end
    name = {case_prefix, ".cfg.hex"};
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $fatal(1, "missing case file %s", name);
    end
    $fclose(fd);
    $readmemh(name, cfg_words, 0, 3);
    $readmemh({case_prefix, ".smp.hex"}, samples, 0, 1023);
    $readmemh({case_prefix, ".", revision, ".rec.hex"}, expected_rec, 0, REC_BEATS - 1);
    $readmemh({case_prefix, ".", revision, ".sym.hex"}, expected_sym, 0, SYM_BEATS - 1);
    $readmemh({case_prefix, ".", revision, ".res.hex"}, expected_res, 0, 7);
    if (!cfg_words[0][0] || $isunknown(expected_rec[REC_BEATS - 1]) || $isunknown(expected_sym[SYM_BEATS - 1])
        || $isunknown(samples[1023]) || $isunknown(expected_res[7])) begin
      $fatal(1, "case %s does not start with a complete analyzed burst", case_prefix);
    end
  endfunction

  // ring frames
  task automatic ring_frame(input logic [7:0] command, input logic [31:0] data);
    logic [7:0] frame [6];
    frame = '{8'd1, command, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_start = (i == 0);
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_start = 1'b0;
    ring_in_data = '0;
    repeat (4) @(negedge ring_clk);
  endtask

  logic [31:0] ring_read_value;

  task automatic ring_read(input logic [6:0] address);
    int index;
    index = -1;
    fork
      ring_frame({1'b0, address}, 32'd0);
      begin
        while (index < 5) begin
          @(posedge ring_clk);
          if (ring_out_start) begin
            index = 0;
          end else if (index >= 0) begin
            index++;
          end
          if (index >= 2) begin
            ring_read_value = {ring_read_value[23:0], ring_out_data};
          end
        end
      end
    join
  endtask

  // reset behaviour of the stream ports
  // Each port must stay low while rst_n is low and for three clk periods
  // after rst_n rises, whatever the phase of the release.
  time release_time = 0;
  int  reset_violations = 0;

  always @(posedge smp_ready or posedge rec_valid or posedge sym_valid) begin
    if (!rst_n || $time < release_time + 3 * CLK_PS) begin
      $display("ERROR stream port raised %0d ps after the reset was released", $time - release_time);
      reset_violations++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && (smp_ready !== 1'b0 || rec_valid !== 1'b0 || sym_valid !== 1'b0)) begin
      $display("ERROR stream port not low during the reset");
      reset_violations++;
    end
  end

  // sample source
  task automatic send_burst();
    for (int i = 0; i < 1024; i++) begin
      smp_valid = 1'b1;
      smp_data = samples[i];
      smp_first = (i == 0);
      smp_last = (i == 1023);
      while (!smp_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
  endtask

  // output sinks
  longint cycle = 0;
  int     rec_count = 0;
  int     sym_count = 0;
  longint first_record_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] expected_record(int beat);
    logic [63:0] word;
    word = expected_rec[beat % REC_BEATS];
    word[63:60] = 4'((beat / REC_BEATS) % 16);
    return word;
  endfunction

  function automatic logic [15:0] expected_symbol(int beat);
    logic [15:0] word;
    word = expected_sym[beat % SYM_BEATS];
    word[15:12] = 4'((beat / SYM_BEATS) % 16);
    return word;
  endfunction

  always @(negedge clk) begin
    if (rst_n && rec_valid && rec_ready) begin
      if (rec_count % REC_BEATS == 0) begin
        first_record_cycle.push_back(cycle);
      end
      if (rec_count >= bursts * REC_BEATS) begin
        $display("ERROR extra record beat %0d", rec_count);
        errors++;
      end else if (rec_data !== expected_record(rec_count)) begin
        if (errors < 10) begin
          $display("ERROR record beat %0d: %016x, expected %016x", rec_count, rec_data, expected_record(rec_count));
        end
        errors++;
      end
      rec_count++;
    end
    if (rst_n && sym_valid && sym_ready) begin
      if (sym_count >= bursts * SYM_BEATS) begin
        $display("ERROR extra symbol beat %0d", sym_count);
        errors++;
      end else if (sym_data !== expected_symbol(sym_count)) begin
        if (errors < 10) begin
          $display("ERROR symbol beat %0d: %04x, expected %04x", sym_count, sym_data, expected_symbol(sym_count));
        end
        errors++;
      end
      sym_count++;
    end
  end

  // sequence
  initial begin
    if (!$value$plusargs("case=%s", case_prefix)) begin
      case_prefix = "tests/cases/clean";
    end
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (!$value$plusargs("bursts=%d", bursts)) begin
      bursts = 3;
    end
    load_case();

    // both resets longer than the minimum, released apart from the clock edges
    #(200_000);
    ring_rst_n = 1'b1;
    #(37_000);
    rst_n = 1'b1;
    release_time = $time;
    repeat (7) @(posedge clk);
    if (smp_ready !== 1'b1) begin
      $display("ERROR smp_ready low when idle after the reset");
      errors++;
    end

    // the ring drops its input for three cycles after its reset
    repeat (4) @(negedge ring_clk);
    ring_frame({1'b1, 7'h01}, cfg_words[0]);
    ring_frame({1'b1, 7'h02}, cfg_words[1]);
    ring_frame({1'b1, 7'h03}, cfg_words[2]);
    ring_frame({1'b1, 7'h04}, 32'd0);

    @(negedge clk);
    for (int k = 0; k < bursts; k++) begin
      send_burst();
    end

    fork
      wait (rec_count >= bursts * REC_BEATS && sym_count >= bursts * SYM_BEATS);
      begin
        repeat (4000 * bursts + 20000) @(posedge clk);
        $display("ERROR timeout with %0d record and %0d symbol beats", rec_count, sym_count);
        errors++;
      end
    join_any
    repeat (200) @(posedge clk);

    // results of the last burst through the ring
    for (int i = 0; i < 8; i++) begin
      logic [31:0] expected;
      ring_read(7'h10 + 7'(i));
      expected = expected_res[i];
      if (i == 4) begin
        expected[31:28] = 4'((bursts - 1) % 16);
      end
      if (i == 5) begin
        expected = 32'(bursts);
      end
      if (ring_read_value !== expected) begin
        $display("ERROR result register 0x%02x: %08x, expected %08x", 16 + i, ring_read_value, expected);
        errors++;
      end
    end

    if (reset_violations != 0) begin
      $display("ERROR %0d stream port violations of the reset", reset_violations);
      errors++;
    end
    for (int k = 1; k < first_record_cycle.size(); k++) begin
      $display("burst period %0d cycles", first_record_cycle[k] - first_record_cycle[k - 1]);
    end
    $display("record beats %0d, symbol beats %0d, errors %0d", rec_count, sym_count, errors);
    if (errors != 0 || rec_count != bursts * REC_BEATS || sym_count != bursts * SYM_BEATS) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
