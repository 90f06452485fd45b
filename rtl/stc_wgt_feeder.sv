module stc_wgt_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] rd_values,
  input  logic [127:0] rd_index,
  input  logic         step_valid,
  output logic [639:0] col_wgt,
  output logic [3:0]   col_vld
);

  // valid skew
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_vld <= '0;
    end else begin
      col_vld <= {col_vld[2:0], step_valid};
    end
  end

  // tile column c takes weight columns 2c and 2c+1 through c + 1 registers
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [159:0] stage [c+1];

    always_ff @(posedge clk) begin
      stage[0] <= {rd_index[32*c+16 +: 16], rd_values[128*c+64 +: 64],
                   rd_index[32*c +: 16], rd_values[128*c +: 64]};
      for (int k = 1; k <= c; k++) begin
        stage[k] <= stage[k-1];
      end
    end

    assign col_wgt[160*c +: 160] = stage[c];
  end

endmodule
