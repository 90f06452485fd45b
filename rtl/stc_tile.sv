module stc_tile #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [159:0] act_in,
  input  logic [2:0]   act_ctl_in,
  output logic [159:0] act_out,
  output logic [2:0]   act_ctl_out,
  input  logic [159:0] wgt_in,
  input  logic         wgt_vld_in,
  output logic [159:0] wgt_out,
  output logic         wgt_vld_out,
  input  logic [109:0] res_in,
  output logic [109:0] res_out,
  input  logic [1:0]   pos_in,
  output logic [1:0]   pos_out,
  output logic         credit
);

  logic         reset_n;
  logic [159:0] act;
  logic [2:0]   act_ctl;
  logic [159:0] wgt;
  logic         wgt_valid;
  logic [1:0]   pos;
  logic         head_valid;
  logic [321:0] head;
  logic [3:0]   pe_ready;
  logic         pop;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // edge registers
  always_ff @(posedge clk) begin
    act <= act_in;
    wgt <= wgt_in;
    pos <= pos_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      act_ctl   <= '0;
      wgt_valid <= 1'b0;
    end else begin
      act_ctl   <= act_ctl_in;
      wgt_valid <= wgt_vld_in;
    end
  end

  assign act_out     = act;
  assign act_ctl_out = act_ctl;
  assign wgt_out     = wgt;
  assign wgt_vld_out = wgt_valid;
  assign pos_out     = pos + 2'd1;

  // steps
  stc_step_fifo u_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .push       (act_ctl[0]),
    .push_data  ({act_ctl[2:1], wgt, act}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head)
  );

  assign pop = head_valid && &pe_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

  // processing elements, row i by column j
  // The result slots are registered after both inserts, at the east edge,
  // because a combinational path across the tile missed the 310 ps that the
  // hop budget leaves the sending tile.
  for (genvar i = 0; i < 2; i++) begin : g_row
    logic [54:0] slot;
    logic [54:0] slot_east;

    for (genvar j = 0; j < 2; j++) begin : g_column
      logic [54:0] slot_in;
      logic [54:0] slot_out;

      if (j == 0) begin : g_west
        assign slot_in = res_in[55*i +: 55];
      end else begin : g_east
        assign slot_in = slot;
      end

      stc_pe #(
        .LANES (LANES)
      ) u_pe (
        .clk       (clk),
        .rst_n     (reset_n),
        .test_mode (test_mode),
        .act       (head[80*i +: 80]),
        .wgt       (head[160 + 80*j +: 80]),
        .first     (head[320]),
        .last      (head[321]),
        .pop       (pop),
        .ready     (pe_ready[2*i+j]),
        .column    ({pos, 1'(j)}),
        .slot_in   (slot_in),
        .slot_out  (slot_out)
      );

      if (j == 0) begin : g_pass
        assign slot = slot_out;
      end else begin : g_drive
        assign slot_east = slot_out;
      end
    end

    always_ff @(posedge clk) begin
      res_out[55*i +: 54] <= slot_east[53:0];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        res_out[55*i + 54] <= 1'b0;
      end else begin
        res_out[55*i + 54] <= slot_east[54];
      end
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
    if (!reset_n) begin
      if (reset_cycles == 3'd7) begin
        checking <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  // both operands of a step arrive together
  always_ff @(posedge clk) begin
    if (reset_n && checking) begin
      assert (act_ctl[0] == wgt_valid);
    end
  end

endmodule
