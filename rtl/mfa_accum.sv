// Pass 2 sums over the records and over the NCO frequency of each pair.
// Over 512 steps none of the sums can reach the width it is kept in, so sq
// needs no clamp and the ports are sign- or zero-extended.

module mfa_accum (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                record_valid,
  input  logic [8:0]          record_number,
  input  logic signed [9:0]   error_even,
  input  logic signed [9:0]   error_odd,
  input  logic signed [11:0]  increment_sum,
  input  logic signed [12:0]  reference_sum,
  input  logic                freq_valid,
  input  logic signed [19:0]  freq,
  output logic                last,
  output logic [31:0]         acc_sq,
  output logic [31:0]         acc_devm,
  output logic [31:0]         acc_devr,
  output logic [31:0]         acc_freq
);

  // Terms
  // The squares take a cycle of their own and their sum another, so the sq
  // sum lags the other sums by one cycle.
  logic signed [19:0] even_product;
  logic signed [19:0] odd_product;
  logic               term_valid;
  logic               square_valid;
  logic               term_last;
  logic [18:0]        even_square;
  logic [18:0]        odd_square;
  logic [19:0]        square_term;
  logic signed [11:0] increment_offset;
  logic signed [13:0] increment_unwrapped;
  logic signed [13:0] deviation_term;
  logic [11:0]        reference_term;

  // A branch of half a turn (reference_sum of +2048 or -2048) may be
  // measured wrapped to either sign, so the increment is taken unwrapped
  // around its reference. GFSK's unused symbols reach +-3072, hence 14 bits.
  assign increment_offset = increment_sum - reference_sum[11:0];
  assign increment_unwrapped = 14'(reference_sum) + 14'(increment_offset);

  assign even_product = error_even * error_even;
  assign odd_product = error_odd * error_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      square_valid <= 1'b0;
      term_last <= 1'b0;
      last <= 1'b0;
    end else begin
      term_valid <= record_valid;
      square_valid <= term_valid;
      term_last <= record_valid && record_number == 9'd511;
      last <= term_last;
    end
  end

  always_ff @(posedge clk) begin
    even_square <= even_product[18:0];
    odd_square <= odd_product[18:0];
    square_term <= 20'(even_square) + 20'(odd_square);
    if (reference_sum > 13'sd0)
      deviation_term <= increment_unwrapped;
    else if (reference_sum < 13'sd0)
      deviation_term <= -increment_unwrapped;
    else
      deviation_term <= '0;
    reference_term <= reference_sum[12] ? 12'(-reference_sum) : 12'(reference_sum);
  end

  // Sums
  logic [28:0]        square_sum;
  logic signed [22:0] deviation_sum;
  logic [20:0]        reference_total;
  logic signed [28:0] freq_sum;

  always_ff @(posedge clk) begin
    if (clear) begin
      deviation_sum <= '0;
      reference_total <= '0;
    end else if (term_valid) begin
      deviation_sum <= deviation_sum + 23'(deviation_term);
      reference_total <= reference_total + 21'(reference_term);
    end
    if (clear)
      square_sum <= '0;
    else if (square_valid)
      square_sum <= square_sum + 29'(square_term);
    if (clear)
      freq_sum <= '0;
    else if (freq_valid)
      freq_sum <= freq_sum + 29'(freq);
  end

  assign acc_sq = 32'(square_sum);
  assign acc_devm = 32'(deviation_sum);
  assign acc_devr = 32'(reference_total);
  assign acc_freq = 32'(freq_sum);

endmodule
