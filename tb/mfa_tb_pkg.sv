// Testbench constants, test case store and error reporting
`ifndef MFA_TB_PKG_SV
`define MFA_TB_PKG_SV

package mfa_tb_pkg;

  localparam int PAIRS = 512;
  localparam int BURST_BEATS = 1024;
  localparam int RECORD_BEATS = 513;
  localparam int RESULT_WORDS = 8;
  localparam int CONFIG_WORDS = 4;
  localparam int MAX_CASES = 24;
  localparam int MAX_BURSTS = 128;
  localparam int ERROR_LIMIT = 12;

`ifdef FULMAR_IQC
  localparam string REVISION = "iqc";
`else
  localparam string REVISION = "base";
`endif

  // The derivative with 8 ACS units takes two cycles a trellis step, so its
  // burst period and every wait that spans a burst are twice as long.
`ifdef FULMAR_ACS8
  localparam int STEP_CYCLES = 2;
  localparam int BURST_BOUND = 2300;
  localparam string CASE_DIR = "build/acs8/tests/cases";
`else
  localparam int STEP_CYCLES = 1;
  localparam int BURST_BOUND = 1200;
  localparam string CASE_DIR = "tests/cases";
`endif

  // register map
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_MODE = 7'h01;
  localparam logic [6:0] ADDR_LOOP = 7'h02;
  localparam logic [6:0] ADDR_FREQ = 7'h03;
  localparam logic [6:0] ADDR_COMMIT = 7'h04;
  localparam logic [6:0] ADDR_ECO = 7'h05;
  localparam logic [6:0] ADDR_RES_SQ = 7'h10;

  localparam logic [31:0] ID_VALUE = 32'h464D_4641;
  localparam logic [31:0] ECO_VALUE = 32'h0000_0001;
  localparam logic [31:0] MODE_RESET = 32'h000C_2040;
  localparam logic [31:0] LOOP_RESET = 32'h0000_A4A3;
  localparam logic [31:0] MODE_FIELDS = 32'h001F_FFFF;
  localparam logic [31:0] LOOP_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] FREQ_FIELDS = 32'h000F_FFFF;

  typedef logic [31:0] result_set_t [RESULT_WORDS];
  typedef int burst_list_t [$];

  typedef struct packed {
    int id;
    int burst;
    int index;
    logic [3:0] tag;
    logic [31:0] count;
    logic optional;
    logic may_be_lost;
  } entry_t;

  int errors;

  function automatic void error(input string text);
    errors++;
    $display("ERROR at %0t ps: %s", $time, text);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(input string text);
    $display("ERROR at %0t ps: %s", $time, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // test case store
  int case_count;
  string case_name [MAX_CASES];
  int case_first [MAX_CASES];
  int case_bursts [MAX_CASES];
  int burst_count;
  int analyzed_count;
  int burst_analyzed_index [MAX_BURSTS];
  logic [31:0] config_words [MAX_BURSTS * CONFIG_WORDS];
  logic [47:0] sample_words [MAX_BURSTS * BURST_BEATS];
  logic [63:0] record_words [MAX_BURSTS * RECORD_BEATS];
  logic [15:0] symbol_words [MAX_BURSTS * PAIRS];
  logic [31:0] result_words [MAX_BURSTS * RESULT_WORDS];

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1)
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  function automatic void check_file(input string path, input int words);
    int lines;

    lines = count_lines(path);
    if (lines < 0)
      fatal($sformatf("cannot open %s", path));
    if (lines != words)
      fatal($sformatf("%s holds %0d words, %0d expected", path, lines, words));
  endfunction

  function automatic void load_cases();
    string list_path;
    string name;
    string prefix;
    int fd;
    int bursts;
    int analyzed;
    int first_analyzed;

    list_path = {CASE_DIR, "/cases.txt"};
    fd = $fopen(list_path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", list_path));

    while ($fscanf(fd, "%s %d %d", name, bursts, analyzed) == 3) begin
      if (case_count == MAX_CASES || burst_count + bursts > MAX_BURSTS)
        fatal("the case list is larger than the store");
      prefix = {CASE_DIR, "/", name};
      first_analyzed = analyzed_count;

      check_file({prefix, ".cfg.hex"}, bursts * CONFIG_WORDS);
      check_file({prefix, ".smp.hex"}, bursts * BURST_BEATS);
      check_file({prefix, ".", REVISION, ".rec.hex"}, analyzed * RECORD_BEATS);
      check_file({prefix, ".", REVISION, ".sym.hex"}, analyzed * PAIRS);
      check_file({prefix, ".", REVISION, ".res.hex"}, analyzed * RESULT_WORDS);

      $readmemh({prefix, ".cfg.hex"}, config_words, burst_count * CONFIG_WORDS);
      $readmemh({prefix, ".smp.hex"}, sample_words, burst_count * BURST_BEATS);
      if (analyzed > 0) begin
        $readmemh({prefix, ".", REVISION, ".rec.hex"}, record_words, first_analyzed * RECORD_BEATS);
        $readmemh({prefix, ".", REVISION, ".sym.hex"}, symbol_words, first_analyzed * PAIRS);
        $readmemh({prefix, ".", REVISION, ".res.hex"}, result_words, first_analyzed * RESULT_WORDS);
      end

      for (int b = 0; b < bursts; b++) begin
        if (config_words[(burst_count + b) * CONFIG_WORDS + 3][0]) begin
          burst_analyzed_index[burst_count + b] = analyzed_count;
          analyzed_count++;
        end else begin
          burst_analyzed_index[burst_count + b] = -1;
        end
      end
      if (analyzed_count - first_analyzed != analyzed)
        fatal($sformatf("case %s: %0d bursts flagged as analyzed, the list says %0d",
                        name, analyzed_count - first_analyzed, analyzed));

      case_name[case_count] = name;
      case_first[case_count] = burst_count;
      case_bursts[case_count] = bursts;
      case_count++;
      burst_count += bursts;
    end
    $fclose(fd);

    if (case_count == 0)
      fatal("the case list is empty");
  endfunction

  // store index of burst number of a case
  function automatic int burst_of(input string name, input int number);
    for (int c = 0; c < case_count; c++)
      if (case_name[c] == name) begin
        if (number >= case_bursts[c])
          fatal($sformatf("case %s has no burst %0d", name, number));
        return case_first[c] + number;
      end
    fatal($sformatf("case %s is not in the case list", name));
    return 0;
  endfunction

  function automatic int bursts_of(input string name);
    for (int c = 0; c < case_count; c++)
      if (case_name[c] == name)
        return case_bursts[c];
    fatal($sformatf("case %s is not in the case list", name));
    return 0;
  endfunction

  // true carrier offset (NCO units) and index error of each burst
  real true_offset [MAX_BURSTS];
  real true_index_error [MAX_BURSTS];
  bit truth_known [MAX_BURSTS];

  function automatic void load_truth();
    string path;
    string line;
    string name;
    int fd;
    int number;
    int burst;
    real offset;
    real index_error;

    path = {CASE_DIR, "/truth.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %d %f %f", name, number, offset, index_error) != 4)
        fatal($sformatf("%s: cannot read the line %s", path, line));
      burst = burst_of(name, number);
      true_offset[burst] = offset;
      true_index_error[burst] = index_error;
      truth_known[burst] = 1'b1;
    end
    $fclose(fd);
  endfunction

  // held figures of bursts without index error
  real held_rms [MAX_BURSTS];
  real held_frequency_error [MAX_BURSTS];
  real held_ratio [MAX_BURSTS];
  bit held_known [MAX_BURSTS];

  function automatic void load_held();
    string path;
    string line;
    string revision;
    string name;
    int fd;
    int number;
    int burst;
    real rms;
    real frequency_error;
    real ratio;

    path = {CASE_DIR, "/held.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("cannot open %s", path));
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %s %d %f %f %f", revision, name, number, rms, frequency_error, ratio) != 6)
        fatal($sformatf("%s: cannot read the line %s", path, line));
      if (revision != REVISION)
        continue;
      burst = burst_of(name, number);
      held_rms[burst] = rms;
      held_frequency_error[burst] = frequency_error;
      held_ratio[burst] = ratio;
      held_known[burst] = 1'b1;
    end
    $fclose(fd);
  endfunction

  function automatic logic [31:0] burst_config(input int burst, input int word);
    return config_words[burst * CONFIG_WORDS + word];
  endfunction

  function automatic bit burst_analyzed(input int burst);
    return burst_analyzed_index[burst] >= 0;
  endfunction

endpackage

`endif
