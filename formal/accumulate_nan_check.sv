module accumulate_nan_check (
  input logic        clk,
  input logic        rst_n,
  input logic        reduced_valid,
  input logic        reduced_end,
  input logic        reduced_nan,
  input logic [48:0] reduced_sum,
  input logic [48:0] reduced_carry,
  input logic        result_taken
);

  logic        result_valid;
  logic        result_parity;
  logic        result_nan;
  logic [48:0] result_sum;
  logic        close;
  logic        seen;
  logic        expected;
  logic        started = 1'b0;

  assign close = reduced_valid && reduced_end;

  always_comb begin
    if (close) begin
      assume (!result_valid);
    end
    if (!started) begin
      assume (!rst_n);
    end
  end

  stc_pe_accumulate u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .reduced_valid (reduced_valid),
    .reduced_end   (reduced_end),
    .reduced_nan   (reduced_nan),
    .reduced_sum   (reduced_sum),
    .reduced_carry (reduced_carry),
    .result_taken  (result_taken),
    .result_valid  (result_valid),
    .result_parity (result_parity),
    .result_nan    (result_nan),
    .result_sum    (result_sum)
  );

  // any nan accepted since the last reset or close
  // The closing beat's own flag belongs to the result it closes, and the
  // next accumulation starts clear.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      seen <= 1'b0;
    end else if (close) begin
      seen     <= 1'b0;
      expected <= seen || reduced_nan;
    end else if (reduced_valid) begin
      seen <= seen || reduced_nan;
    end
  end

  always_comb begin
    if (started) begin
      assert (u_accumulate.accumulator_nan == seen);
    end
    if (started && result_valid) begin
      assert (result_nan == expected);
    end
  end

endmodule
