// Scan shift of the stitched netlist, patterns from scan_shift.py
module scan_shift_tb;
  parameter int CYCLES = 1200;
  parameter string PATTERNS = "patterns";
  parameter string RESPONSE = "response.txt";

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [7:0] core_scan_in = '0;
  logic ring_scan_in = 0;
  logic core_done = 0;
  logic ring_done = 0;
  wire [8:0] scan_out;
  logic [7:0] core_pattern [CYCLES];
  logic [0:0] ring_pattern [CYCLES];
  int file;

  always #5 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  // The top of the netlist under test, fulmar_mfa unless the script names another
`ifndef SCAN_TOP
`define SCAN_TOP fulmar_mfa
`endif

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_ready(),
    .smp_data(48'd0),
    .smp_first(1'b0),
    .smp_last(1'b0),
    .rec_valid(),
    .rec_ready(1'b0),
    .rec_data(),
    .sym_valid(),
    .sym_ready(1'b0),
    .sym_data(),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(8'd0),
    .ring_in_start(1'b0),
    .ring_out_data(),
    .ring_out_start(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in({ring_scan_in, core_scan_in}),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh({PATTERNS, ".core.mem"}, core_pattern);
    $readmemh({PATTERNS, ".ring.mem"}, ring_pattern);
    file = $fopen(RESPONSE, "w");
  end

  // Record scan_out, then apply the next bit, both at the falling edge
  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      $fwrite(file, "core %0d %h\n", t, scan_out[7:0]);
      core_scan_in = core_pattern[t];
    end
    core_done = 1;
  end

  initial begin
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge ring_clk);
      $fwrite(file, "ring %0d %h\n", t, scan_out[8]);
      ring_scan_in = ring_pattern[t][0];
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    $fclose(file);
    $finish;
  end
endmodule
