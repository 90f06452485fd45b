module pack_chain #(
  parameter int LANES = 5,
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        step_nan,
  input  logic [3:0]  step_count,
  input  logic [7:0][15:0] step_pairs,
  input  logic        slot_full,
  output logic        take,
  output logic        result_valid,
  output logic        result_parity,
  output logic        result_nan,
  output logic [48:0] result_sum
);

  logic                   group_valid;
  logic                   group_end;
  logic                   group_nan;
  logic [LANES-1:0][15:0] group_pairs;
  logic                   product_valid;
  logic                   product_end;
  logic                   product_nan;
  logic [LANES-1:0][7:0]  product_mantissa;
  logic [LANES-1:0][4:0]  product_shift;
  logic [LANES-1:0]       product_sign;
  logic                   term_valid;
  logic                   term_end;
  logic                   term_nan;
  logic [LANES-1:0][35:0] term_value;
  logic [LANES-1:0]       term_sign;
  logic [2:0]             term_negatives;
  logic                   reduced_valid;
  logic                   reduced_end;
  logic                   reduced_nan;
  logic [48:0]            reduced_sum;
  logic [48:0]            reduced_carry;

  if (MUTANT) begin : g_mutant
    stc_pe_pack_mutant #(
      .LANES (LANES)
    ) u_pack (
      .clk         (clk),
      .rst_n       (rst_n),
      .step_valid  (step_valid),
      .step_first  (step_first),
      .step_last   (step_last),
      .step_nan    (step_nan),
      .step_count  (step_count),
      .step_pairs  (step_pairs),
      .take        (take),
      .group_valid (group_valid),
      .group_end   (group_end),
      .group_nan   (group_nan),
      .group_pairs (group_pairs)
    );
  end else begin : g_original
    stc_pe_pack #(
      .LANES (LANES)
    ) u_pack (
      .clk         (clk),
      .rst_n       (rst_n),
      .step_valid  (step_valid),
      .step_first  (step_first),
      .step_last   (step_last),
      .step_nan    (step_nan),
      .step_count  (step_count),
      .step_pairs  (step_pairs),
      .take        (take),
      .group_valid (group_valid),
      .group_end   (group_end),
      .group_nan   (group_nan),
      .group_pairs (group_pairs)
    );
  end

  stc_pe_multiply #(
    .LANES (LANES)
  ) u_multiply (
    .clk              (clk),
    .rst_n            (rst_n),
    .group_valid      (group_valid),
    .group_end        (group_end),
    .group_nan        (group_nan),
    .group_pairs      (group_pairs),
    .product_valid    (product_valid),
    .product_end      (product_end),
    .product_nan      (product_nan),
    .product_mantissa (product_mantissa),
    .product_shift    (product_shift),
    .product_sign     (product_sign)
  );

  stc_pe_align #(
    .LANES (LANES)
  ) u_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .product_valid    (product_valid),
    .product_end      (product_end),
    .product_nan      (product_nan),
    .product_mantissa (product_mantissa),
    .product_shift    (product_shift),
    .product_sign     (product_sign),
    .term_valid       (term_valid),
    .term_end         (term_end),
    .term_nan         (term_nan),
    .term_value       (term_value),
    .term_sign        (term_sign),
    .term_negatives   (term_negatives)
  );

  stc_pe_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk            (clk),
    .rst_n          (rst_n),
    .term_valid     (term_valid),
    .term_end       (term_end),
    .term_nan       (term_nan),
    .term_value     (term_value),
    .term_sign      (term_sign),
    .term_negatives (term_negatives),
    .reduced_valid  (reduced_valid),
    .reduced_end    (reduced_end),
    .reduced_nan    (reduced_nan),
    .reduced_sum    (reduced_sum),
    .reduced_carry  (reduced_carry)
  );

  // taken as the PE inserts into an empty slot
  stc_pe_accumulate u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .reduced_valid (reduced_valid),
    .reduced_end   (reduced_end),
    .reduced_nan   (reduced_nan),
    .reduced_sum   (reduced_sum),
    .reduced_carry (reduced_carry),
    .result_taken  (result_valid && !slot_full),
    .result_valid  (result_valid),
    .result_parity (result_parity),
    .result_nan    (result_nan),
    .result_sum    (result_sum)
  );

endmodule

module pack_mutant_check #(
  parameter int LANES = 5
) (
  input logic             clk,
  input logic             rst_n,
  input logic             step_valid,
  input logic             step_first,
  input logic             step_last,
  input logic             step_nan,
  input logic [3:0]       step_count,
  input logic [7:0][15:0] step_pairs,
  input logic             slot_full
);

  logic        take          [2];
  logic        result_valid  [2];
  logic        result_parity [2];
  logic        result_nan    [2];
  logic [48:0] result_sum    [2];
  logic [1:0]  reset_cycles = 2'd0;
  logic [2:0]  age = 3'd0;
  logic        settled;

  // environment
  // The intersect stage loads step_count, a count of eight match bits, with
  // step_valid, and its reset clears step_valid. Every reset is held for two
  // cycles or more, because a one-cycle reset does show the mutant. The
  // interface asks for eight.
  always_ff @(posedge clk) begin
    reset_cycles <= rst_n ? 2'd0 : reset_cycles == 2'd2 ? 2'd2 : reset_cycles + 2'd1;
    age          <= age == 3'd7 ? 3'd7 : age + 3'd1;
  end

  always_comb begin
    if (age == 3'd0 || reset_cycles == 2'd1) begin
      assume (!rst_n);
    end
    if (reset_cycles != 2'd0) begin
      assume (!step_valid);
    end
    if (step_valid) begin
      assume (step_count <= 4'd8);
    end
  end

  pack_chain #(
    .LANES  (LANES),
    .MUTANT (1'b0)
  ) original (
    .clk           (clk),
    .rst_n         (rst_n),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_nan      (step_nan),
    .step_count    (step_count),
    .step_pairs    (step_pairs),
    .slot_full     (slot_full),
    .take          (take[0]),
    .result_valid  (result_valid[0]),
    .result_parity (result_parity[0]),
    .result_nan    (result_nan[0]),
    .result_sum    (result_sum[0])
  );

  pack_chain #(
    .LANES  (LANES),
    .MUTANT (1'b1)
  ) mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_nan      (step_nan),
    .step_count    (step_count),
    .step_pairs    (step_pairs),
    .slot_full     (slot_full),
    .take          (take[1]),
    .result_valid  (result_valid[1]),
    .result_parity (result_parity[1]),
    .result_nan    (result_nan[1]),
    .result_sum    (result_sum[1])
  );

  // The registers without reset power up apart in the two copies and agree
  // once the start-up reset has loaded them through every stage.
  assign settled = age >= 3'd5;

  // what the accumulator consumes, and what leaves it
  always_comb begin
    if (age != 3'd0) begin
      assert (take[0] == take[1]);
      assert (result_valid[0] == result_valid[1]);
      if (original.reduced_valid) begin
        assert (mutant.reduced_valid);
        assert (mutant.reduced_end == original.reduced_end);
        assert (mutant.reduced_nan == original.reduced_nan);
        assert (mutant.reduced_sum == original.reduced_sum);
        assert (mutant.reduced_carry == original.reduced_carry);
      end
      if (mutant.reduced_valid && !original.reduced_valid) begin
        assert (!mutant.reduced_end && !mutant.reduced_nan);
        assert (mutant.reduced_sum + mutant.reduced_carry == 49'd0);
      end
      if (result_valid[0]) begin
        assert (result_parity[0] == result_parity[1]);
        assert (result_nan[0] == result_nan[1]);
        assert (result_sum[0] == result_sum[1]);
      end
    end
  end

  // invariants for the induction
  always_comb begin
    if (age != 3'd0) begin
      assert (original.g_original.u_pack.leftover_count == mutant.g_mutant.u_pack.leftover_count);
      assert (original.g_original.u_pack.leftover_last == mutant.g_mutant.u_pack.leftover_last);
      assert (!original.g_original.u_pack.leftover_last || original.g_original.u_pack.leftover_count != 3'd0);
      for (int k = 0; k < 7; k++) begin
        if (k < int'(original.g_original.u_pack.leftover_count)) begin
          assert (original.g_original.u_pack.leftover[k] == mutant.g_mutant.u_pack.leftover[k]);
        end
      end
      assert (original.u_accumulate.accumulator == mutant.u_accumulate.accumulator);
      assert (original.u_accumulate.accumulator_nan == mutant.u_accumulate.accumulator_nan);
      assert (original.u_accumulate.parity == mutant.u_accumulate.parity);
    end
    if (age != 3'd0 && reset_cycles != 2'd1) begin
      assert (original.group_end == mutant.group_end);
      assert (original.group_nan == mutant.group_nan);
      assert (original.group_pairs == mutant.group_pairs);
      if (!original.group_valid) begin
        assert (!original.group_end && !original.group_nan && original.group_pairs == '0);
      end
    end
    if (settled) begin
      assert (original.product_end == mutant.product_end);
      assert (original.product_nan == mutant.product_nan);
      assert (original.product_mantissa == mutant.product_mantissa);
      assert (original.product_shift == mutant.product_shift);
      assert (original.product_sign == mutant.product_sign);
      assert (original.term_end == mutant.term_end);
      assert (original.term_nan == mutant.term_nan);
      assert (original.term_value == mutant.term_value);
      assert (original.term_sign == mutant.term_sign);
      assert (original.term_negatives == mutant.term_negatives);
      assert (original.reduced_end == mutant.reduced_end);
      assert (original.reduced_nan == mutant.reduced_nan);
      assert (original.reduced_sum == mutant.reduced_sum);
      assert (original.reduced_carry == mutant.reduced_carry);
    end
  end

  always_comb begin
    if (age != 3'd0) begin
      if (original.product_valid) begin
        assert (mutant.product_valid);
      end
      if (original.term_valid) begin
        assert (mutant.term_valid);
      end
    end
    if (age != 3'd0 && original.product_valid != mutant.product_valid) begin
      assert (!mutant.product_end && !mutant.product_nan && mutant.product_mantissa == '0 && mutant.product_sign == '0);
    end
    if (age != 3'd0 && original.term_valid != mutant.term_valid) begin
      assert (!mutant.term_end && !mutant.term_nan && mutant.term_value == '0 && mutant.term_sign == '0 && mutant.term_negatives == '0);
    end
    if (age != 3'd0 && original.reduced_valid != mutant.reduced_valid) begin
      assert (!mutant.reduced_end && !mutant.reduced_nan && mutant.reduced_sum == '0 && mutant.reduced_carry == '0);
    end
  end

endmodule
