module stc_pe #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [79:0] act,
  input  logic [79:0] wgt,
  input  logic        first,
  input  logic        last,
  input  logic        pop,
  output logic        ready,
  input  logic [2:0]  column,
  input  logic [54:0] slot_in,
  output logic [54:0] slot_out
);

  logic                   step_valid;
  logic                   step_first;
  logic                   step_last;
  logic                   step_nan;
  logic [3:0]             step_count;
  logic [7:0][15:0]       step_pairs;
  logic                   forward;
  logic                   spare_load;
  logic                   spare_clk;
  logic                   spare_valid;
  logic                   spare_first;
  logic                   spare_last;
  logic                   spare_nan;
  logic [3:0]             spare_count;
  logic [7:0][15:0]       spare_pairs;
  logic                   head_valid;
  logic                   head_first;
  logic                   head_last;
  logic                   head_nan;
  logic [3:0]             head_count;
  logic [7:0][15:0]       head_pairs;
  logic                   take;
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
  logic                   result_valid;
  logic                   result_parity;
  logic                   result_nan;
  logic [48:0]            result_sum;
  logic [1:0]             pending;
  logic                   insert;
  logic                   taken;
  logic                   out_valid;
  logic                   out_parity;
  logic                   out_nan;
  logic [48:0]            out_sum;
  logic                   send_valid;
  logic [50:0]            send;

  // step admission
  // A last step waits while two results are pending, counted from its pop to
  // its insert. The older one is then in the output register or leaves the
  // holding register in the cycle the new end mark arrives.
  assign ready = (!step_valid || forward) && !(last && pending == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(pop && last) - 2'(insert);
    end
  end

  // pipeline
  stc_pe_intersect u_intersect (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .act        (act),
    .wgt        (wgt),
    .first      (first),
    .last       (last),
    .load       (pop),
    .consume    (forward),
    .step_valid (step_valid),
    .step_first (step_first),
    .step_last  (step_last),
    .step_nan   (step_nan),
    .step_count (step_count),
    .step_pairs (step_pairs)
  );

  // spare step
  // A step that the packer does not take moves from the intersect register to
  // a spare register, so the tile pops on while one packer drains its leftover
  // at an output tile boundary and the four PEs of a tile stall apart. The
  // packer reads the spare register while it is full, which keeps the order.
  assign forward    = step_valid && (!spare_valid || take);
  assign spare_load = step_valid && (spare_valid ? take : !take);

  stc_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_count <= step_count;
    spare_pairs <= step_pairs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_first <= 1'b0;
      spare_last  <= 1'b0;
      spare_nan   <= 1'b0;
    end else begin
      if (spare_load) begin
        spare_first <= step_first;
        spare_last  <= step_last;
        spare_nan   <= step_nan;
      end
      spare_valid <= spare_load || (spare_valid && !take);
    end
  end

  assign head_valid = spare_valid || step_valid;
  assign head_first = spare_valid ? spare_first : step_first;
  assign head_last  = spare_valid ? spare_last : step_last;
  assign head_nan   = spare_valid ? spare_nan : step_nan;
  assign head_count = spare_valid ? spare_count : step_count;
  assign head_pairs = spare_valid ? spare_pairs : step_pairs;

  stc_pe_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .step_valid  (head_valid),
    .step_first  (head_first),
    .step_last   (head_last),
    .step_nan    (head_nan),
    .step_count  (head_count),
    .step_pairs  (head_pairs),
    .take        (take),
    .group_valid (group_valid),
    .group_end   (group_end),
    .group_nan   (group_nan),
    .group_pairs (group_pairs)
  );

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

  stc_pe_accumulate u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .reduced_valid (reduced_valid),
    .reduced_end   (reduced_end),
    .reduced_nan   (reduced_nan),
    .reduced_sum   (reduced_sum),
    .reduced_carry (reduced_carry),
    .result_taken  (taken),
    .result_valid  (result_valid),
    .result_parity (result_parity),
    .result_nan    (result_nan),
    .result_sum    (result_sum)
  );

  // output register
  // The older result is sent from the output register and the holding register
  // is sent directly while the output register is empty. The holding register
  // moves on whenever it is not sent and the output register frees up.
  assign send_valid = out_valid || result_valid;
  assign send       = out_valid ? {out_parity, out_nan, out_sum} : {result_parity, result_nan, result_sum};
  assign taken      = result_valid && (!out_valid || insert);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid ? (!insert || result_valid) : (result_valid && !insert);
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      out_parity <= result_parity;
      out_nan    <= result_nan;
      out_sum    <= result_sum;
    end
  end

  // result insertion into an empty slot
  assign insert   = send_valid && !slot_in[54];
  assign slot_out = insert ? {1'b1, column, send} : slot_in;

endmodule
