module stc_pe_reduce #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   term_valid,
  input  logic                   term_end,
  input  logic                   term_nan,
  input  logic [LANES-1:0][35:0] term_value,
  input  logic [LANES-1:0]       term_sign,
  input  logic [2:0]             term_negatives,
  output logic                   reduced_valid,
  output logic                   reduced_end,
  output logic                   reduced_nan,
  output logic [48:0]            reduced_sum,
  output logic [48:0]            reduced_carry
);

  localparam int ROWS = LANES + 1;

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [ROWS-1:0][48:0] rows;

  // sign-extended lanes and the negation count
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign rows[k] = {{13{term_sign[k]}}, term_value[k]};
  end

  assign rows[LANES] = 49'(term_negatives);

  // 3:2 compressor levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;

    logic [INPUTS-1:0][48:0]          in_rows;
    logic [INPUTS-GROUPS-1:0][48:0] out_rows;

    if (l == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [48:0] a;
      logic [48:0] b;
      logic [48:0] c;

      assign a = in_rows[3*g];
      assign b = in_rows[3*g+1];
      assign c = in_rows[3*g+2];
      assign out_rows[2*g]   = a ^ b ^ c;
      assign out_rows[2*g+1] = {(a[47:0] & b[47:0]) | (a[47:0] & c[47:0]) | (b[47:0] & c[47:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign out_rows[r-GROUPS] = in_rows[r];
    end
  end

  always_ff @(posedge clk) begin
    reduced_sum   <= g_level[LEVELS-1].out_rows[0];
    reduced_carry <= g_level[LEVELS-1].out_rows[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced_valid <= 1'b0;
      reduced_end   <= 1'b0;
      reduced_nan   <= 1'b0;
    end else begin
      reduced_valid <= term_valid;
      reduced_end   <= term_end;
      reduced_nan   <= term_nan;
    end
  end

endmodule
