module stc_act_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] rd_values,
  input  logic [63:0]  rd_index,
  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_last,
  output logic [159:0] row0_act,
  output logic [2:0]   row0_ctl,
  output logic [159:0] row1_act,
  output logic [2:0]   row1_ctl
);

  logic         row0_valid;
  logic [1:0]   row0_marks;
  logic         early_valid;
  logic [1:0]   early_marks;
  logic [159:0] early_act;
  logic         row1_valid;
  logic [1:0]   row1_marks;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row0_valid  <= 1'b0;
      early_valid <= 1'b0;
      row1_valid  <= 1'b0;
    end else begin
      row0_valid  <= step_valid;
      early_valid <= step_valid;
      row1_valid  <= early_valid;
    end
  end

  // array rows 0 and 1 to tile row 0, rows 2 and 3 to tile row 1 a cycle later
  always_ff @(posedge clk) begin
    row0_act    <= {rd_index[31:16], rd_values[127:64], rd_index[15:0], rd_values[63:0]};
    row0_marks  <= {step_last, step_first};
    early_act   <= {rd_index[63:48], rd_values[255:192], rd_index[47:32], rd_values[191:128]};
    early_marks <= {step_last, step_first};
    row1_act    <= early_act;
    row1_marks  <= early_marks;
  end

  assign row0_ctl = {row0_marks, row0_valid};
  assign row1_ctl = {row1_marks, row1_valid};

endmodule
