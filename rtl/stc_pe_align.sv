module stc_pe_align #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   product_valid,
  input  logic                   product_end,
  input  logic                   product_nan,
  input  logic [LANES-1:0][7:0]  product_mantissa,
  input  logic [LANES-1:0][4:0]  product_shift,
  input  logic [LANES-1:0]       product_sign,
  output logic                   term_valid,
  output logic                   term_end,
  output logic                   term_nan,
  output logic [LANES-1:0][35:0] term_value,
  output logic [LANES-1:0]       term_sign,
  output logic [2:0]             term_negatives
);

  logic [LANES-1:0][35:0] value;
  logic [2:0]             negatives;

  // Negative lanes are inverted here and their +1 is added later as one
  // count, which saves an incrementer per lane.
  always_comb begin
    negatives = '0;
    for (int k = 0; k < LANES; k++) begin
      value[k] = (36'(product_mantissa[k]) << product_shift[k]) ^ {36{product_sign[k]}};
      negatives = negatives + 3'(product_sign[k]);
    end
  end

  always_ff @(posedge clk) begin
    term_value     <= value;
    term_sign      <= product_sign;
    term_negatives <= negatives;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_end   <= 1'b0;
      term_nan   <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_end   <= product_end;
      term_nan   <= product_nan;
    end
  end

endmodule
