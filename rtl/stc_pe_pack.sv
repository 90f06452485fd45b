module stc_pe_pack #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   step_valid,
  input  logic                   step_first,
  input  logic                   step_last,
  input  logic                   step_nan,
  input  logic [3:0]             step_count,
  input  logic [7:0][15:0]       step_pairs,
  output logic                   take,
  output logic                   group_valid,
  output logic                   group_end,
  output logic                   group_nan,
  output logic [LANES-1:0][15:0] group_pairs
);

  logic [2:0]             leftover_count;
  logic                   leftover_last;
  logic [6:0][15:0]       leftover;
  logic [3:0]             total;
  logic [3:0]             issue_count;
  logic [3:0]             remaining;
  logic                   tail_last;
  logic [LANES-1:0][15:0] lanes;
  logic [6:0][15:0]       leftover_next;

  // admission
  // The first step of an output tile waits until the leftover buffer is empty
  // because a lane group must not mix two output tiles.
  assign take = step_valid
             && 4'(leftover_count) < 4'(LANES)
             && (!step_first || leftover_count == '0);

  assign total       = take ? 4'(leftover_count) + step_count : 4'(leftover_count);
  assign issue_count = total > 4'(LANES) ? 4'(LANES) : total;
  assign remaining   = total - issue_count;
  assign tail_last   = take ? step_last : leftover_last;

  // lanes, leftover first
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lanes[k] = '0;
      for (int l = 0; l < 8; l++) begin
        if (leftover_count == 3'(l)) begin
          if (k < l) begin
            lanes[k] = leftover[k];
          end else begin
            lanes[k] = step_pairs[k - l];
          end
        end
      end
      if (4'(k) >= issue_count) begin
        lanes[k] = '0;
      end
    end
  end

  // pairs beyond the issued lanes
  always_comb begin
    for (int p = 0; p < 7; p++) begin
      leftover_next[p] = '0;
      for (int l = 0; l < 8; l++) begin
        if (leftover_count == 3'(l)) begin
          if (LANES + p < l) begin
            leftover_next[p] = leftover[LANES + p];
          end else if (LANES + p - l < 8) begin
            leftover_next[p] = step_pairs[LANES + p - l];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    leftover    <= leftover_next;
    group_pairs <= lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leftover_count <= '0;
      leftover_last  <= 1'b0;
      group_valid    <= 1'b0;
      group_end      <= 1'b0;
      group_nan      <= 1'b0;
    end else begin
      leftover_count <= remaining[2:0];
      leftover_last  <= tail_last && total > 4'(LANES);
      group_valid    <= take || leftover_count != '0;
      group_end      <= tail_last && total <= 4'(LANES);
      group_nan      <= take && step_nan;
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

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (remaining <= 4'd7);
    end
  end

endmodule
