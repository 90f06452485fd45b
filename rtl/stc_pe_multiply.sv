module stc_pe_multiply #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   group_valid,
  input  logic                   group_end,
  input  logic                   group_nan,
  input  logic [LANES-1:0][15:0] group_pairs,
  output logic                   product_valid,
  output logic                   product_end,
  output logic                   product_nan,
  output logic [LANES-1:0][7:0]  product_mantissa,
  output logic [LANES-1:0][4:0]  product_shift,
  output logic [LANES-1:0]       product_sign
);

  logic [LANES-1:0][7:0] mantissa;
  logic [LANES-1:0][4:0] shift;
  logic [LANES-1:0]      sign;

  // A NaN operand contributes zero because the flag already carries it, and
  // this keeps every product within the range the accumulator is sized for.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [7:0] act;
      logic [7:0] wgt;
      logic [3:0] act_mantissa;
      logic [3:0] wgt_mantissa;
      logic [3:0] act_exponent;
      logic [3:0] wgt_exponent;

      act = group_pairs[k][15:8];
      wgt = group_pairs[k][7:0];
      act_mantissa = &act[6:0] ? 4'd0 : {act[6:3] != 4'd0, act[2:0]};
      wgt_mantissa = &wgt[6:0] ? 4'd0 : {wgt[6:3] != 4'd0, wgt[2:0]};
      act_exponent = act[6:3] == 4'd0 ? 4'd1 : act[6:3];
      wgt_exponent = wgt[6:3] == 4'd0 ? 4'd1 : wgt[6:3];
      mantissa[k] = act_mantissa * wgt_mantissa;
      shift[k] = 5'(act_exponent) + 5'(wgt_exponent) - 5'd2;
      sign[k] = act[7] ^ wgt[7];
    end
  end

  always_ff @(posedge clk) begin
    product_mantissa <= mantissa;
    product_shift    <= shift;
    product_sign     <= sign;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_end   <= 1'b0;
      product_nan   <= 1'b0;
    end else begin
      product_valid <= group_valid;
      product_end   <= group_end;
      product_nan   <= group_nan;
    end
  end

endmodule
