module stc_pe_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reduced_valid,
  input  logic        reduced_end,
  input  logic        reduced_nan,
  input  logic [48:0] reduced_sum,
  input  logic [48:0] reduced_carry,
  input  logic        result_taken,
  output logic        result_valid,
  output logic        result_parity,
  output logic        result_nan,
  output logic [48:0] result_sum
);

  logic [48:0] accumulator;
  logic        accumulator_nan;
  logic        parity;
  logic [48:0] partial;
  logic [48:0] carry;
  logic [48:0] total;
  logic        close;

  // three inputs to two, then one carry-propagate add
  assign partial = accumulator ^ reduced_sum ^ reduced_carry;
  assign carry   = {(accumulator[47:0] & reduced_sum[47:0])
                  | (accumulator[47:0] & reduced_carry[47:0])
                  | (reduced_sum[47:0] & reduced_carry[47:0]), 1'b0};
  assign total   = partial + carry;
  assign close   = reduced_valid && reduced_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator     <= '0;
      accumulator_nan <= 1'b0;
      parity          <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      if (close) begin
        accumulator     <= '0;
        accumulator_nan <= 1'b0;
        parity          <= !parity;
      end else if (reduced_valid) begin
        accumulator     <= total;
        accumulator_nan <= accumulator_nan || reduced_nan;
      end
      if (close) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  // holding register
  always_ff @(posedge clk) begin
    if (close) begin
      result_sum    <= total;
      result_nan    <= accumulator_nan || reduced_nan;
      result_parity <= parity;
    end
  end

  // Checks start once the reset has been held for eight clk cycles in a row, the
  // shortest reset that the interface's Resets section allows on this side.
  // Neither a random power-up state nor a one-cycle pulse of a reset register
  // that starts in a random state can then fire them. These registers drive
  // only the assertions, which synthesis removes, so they leave no gates.
  logic [2:0] reset_cycles = 3'd0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles == 3'd7) begin
        checking <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  // a result may close in the cycle the previous one is taken
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(close && result_valid && !result_taken));
    end
  end

endmodule
