`timescale 1ns / 1ps

// Control outputs stay known once each reset has acted
module four_state_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_start;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  always #4.255 clk = ~clk;

  initial begin
    #5.313;
    forever #20.0 ring_clk = ~ring_clk;
  end

`ifdef FULMAR_IQC
  fulmar_mfa_iqc dut (.*);
`elsif FULMAR_ACS8
  fulmar_mfa_acs8 dut (.*);
`else
  fulmar_mfa dut (.*);
`endif

  // checks, each armed when its own reset is first asserted
  bit core_acted = 1'b0;
  bit ring_acted = 1'b0;
  int unknowns = 0;
  int core_checks = 0;
  int ring_checks = 0;

  // Icarus 13 gives $isunknown of a concatenation as unknown when another bit of a
  // vector in it is, so each bit is compared on its own.
  function automatic bit unknown(input logic [11:0] bits);
    for (int i = 0; i < 12; i++)
      if (bits[i] !== 1'b0 && bits[i] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge rst_n)
    core_acted = 1'b1;

  always @(negedge ring_rst_n)
    ring_acted = 1'b1;

  always @(clk) begin
    #0.5;
    if (core_acted) begin
      core_checks++;
      if (unknown({1'b0, smp_ready, rec_valid, sym_valid, scan_out[7:0]})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%0.1f ns: smp_ready %b, rec_valid %b, sym_valid %b, scan_out[7:0] %b", $realtime,
                   smp_ready, rec_valid, sym_valid, scan_out[7:0]);
      end
    end
  end

  always @(ring_clk) begin
    #0.5;
    if (ring_acted) begin
      ring_checks++;
      if (unknown({10'h0, ring_out_start, scan_out[8]})) begin
        unknowns++;
        if (unknowns <= 10)
          $display("%0.1f ns: ring_out_start %b, scan_out[8] %b", $realtime, ring_out_start, scan_out[8]);
      end
    end
  end

  // stimulus
  logic [47:0] samples [1024];
  logic [31:0] config_words [4];

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];

    bytes = '{8'd1, {1'b1, address}, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_data = bytes[i];
      ring_in_start = i == 0;
    end
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    ring_in_start = 1'b0;
  endtask

  task automatic send_burst(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_data = samples[beat];
      smp_first = beat == 0;
      smp_last = beat == 1023;
      do
        @(posedge clk);
      while (smp_ready !== 1'b1);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
  endtask

  initial begin
    $readmemh("tests/cases/clean.smp.hex", samples);
    $readmemh("tests/cases/clean.cfg.hex", config_words);
    if (unknown(config_words[0][11:0]) || unknown(samples[1023][11:0]))
      $fatal(1, "cannot read the clean case");

    // both domains start unknown; the ring reset acts first, then the core reset
    repeat (6)
      @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    #200.0;
    ring_rst_n = 1'b1;
    repeat (5)
      @(posedge clk);
    #2.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    repeat (8)
      @(posedge ring_clk);

    ring_write(7'h01, config_words[0]);
    ring_write(7'h02, config_words[1]);
    ring_write(7'h03, config_words[2]);
    ring_write(7'h04, 32'h0);

    // a burst, and a core reset alone in its analysis
    send_burst(1024);
    repeat (200)
      @(posedge clk);
    #3.0;
    rst_n = 1'b0;
    #160.0;
    rst_n = 1'b1;

    // part of a second burst, with a ring reset alone in its capture
    fork
      send_burst(400);
      begin
        repeat (200)
          @(posedge clk);
        #3.0;
        ring_rst_n = 1'b0;
        #160.0;
        ring_rst_n = 1'b1;
      end
    join
    repeat (100)
      @(posedge clk);

    $display("%0d core and %0d ring checks, %0d unknown", core_checks, ring_checks, unknowns);
    if (unknowns > 0 || core_checks == 0 || ring_checks == 0)
      $fatal(1, "FOUR STATE FAIL");
    $display("FOUR STATE PASS");
    $finish;
  end

  initial begin
    #200000.0;
    $fatal(1, "FOUR STATE FAIL: timeout");
  end

endmodule
