module accumulate_check #(
  parameter int LANES = 7,
  parameter int LIMIT = 4096
) (
  input logic        clk,
  input logic        rst_n,
  input logic        reduced_valid,
  input logic        reduced_end,
  input logic        reduced_nan,
  input logic [2:0]  group_count,
  input logic [63:0] group_total,
  input logic [48:0] split,
  input logic        result_taken
);

  logic        result_valid;
  logic        result_parity;
  logic        result_nan;
  logic [48:0] result_sum;
  logic [13:0] count;
  logic [63:0] reference;
  logic [63:0] expected;
  logic        checked;
  logic        started = 1'b0;

  // 448 squared on the 2^-18 grid, times a number of products
  function automatic logic [63:0] largest(logic [13:0] products);
    return 64'(21'(products) * 21'd196) << 28;
  endfunction

  // a group of up to LANES products, each no larger than 448 squared
  always_comb begin
    assume (group_count <= 3'(LANES));
    assume (signed'(group_total) <= signed'(largest(14'(group_count))));
    assume (signed'(group_total) >= -signed'(largest(14'(group_count))));
    if (reduced_valid) begin
      assume (count + 14'(group_count) <= 14'(LIMIT));
    end
    if (reduced_valid && reduced_end) begin
      assume (!result_valid);
    end
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the carry-save pair is any split of the group total
  stc_pe_accumulate u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .reduced_valid (reduced_valid),
    .reduced_end   (reduced_end),
    .reduced_nan   (reduced_nan),
    .reduced_sum   (split),
    .reduced_carry (group_total[48:0] - split),
    .result_taken  (result_taken && result_valid),
    .result_valid  (result_valid),
    .result_parity (result_parity),
    .result_nan    (result_nan),
    .result_sum    (result_sum)
  );

  // exact sum since the last clear
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      reference <= '0;
      count     <= '0;
      checked   <= 1'b0;
    end else begin
      checked <= 1'b0;
      if (reduced_valid && reduced_end) begin
        reference <= '0;
        count     <= '0;
        expected  <= reference + group_total;
        checked   <= 1'b1;
      end else if (reduced_valid) begin
        reference <= reference + group_total;
        count     <= count + 14'(group_count);
      end
    end
  end

  always_comb begin
    if (started && rst_n) begin
      assert (count <= 14'(LIMIT));
      assert (signed'(reference) <= signed'(largest(count)));
      assert (signed'(reference) >= -signed'(largest(count)));
      assert (64'(signed'(u_accumulate.accumulator)) == reference);
    end
    if (started && checked) begin
      assert (64'(signed'(result_sum)) == expected);
    end
  end

endmodule
