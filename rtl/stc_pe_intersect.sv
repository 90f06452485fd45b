module stc_pe_intersect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [79:0]      act,
  input  logic [79:0]      wgt,
  input  logic             first,
  input  logic             last,
  input  logic             load,
  input  logic             consume,
  output logic             step_valid,
  output logic             step_first,
  output logic             step_last,
  output logic             step_nan,
  output logic [3:0]       step_count,
  output logic [7:0][15:0] step_pairs
);

  logic [7:0][7:0]  act_value;
  logic [7:0][1:0]  act_index;
  logic [7:0][7:0]  wgt_value;
  logic [7:0][1:0]  wgt_index;
  logic [7:0]       match;
  logic [7:0][15:0] candidate;
  logic [7:0][2:0]  position;
  logic [3:0]       count;
  logic [7:0][15:0] pairs;
  logic             nan;
  logic             step_clk;

  assign act_value = act[63:0];
  assign act_index = act[79:64];
  assign wgt_value = wgt[63:0];
  assign wgt_index = wgt[79:64];

  // match per weight slot
  // A weight slot pairs with the first activation slot of its group that
  // carries the same index, which bounds a group to two pairs. Slot 1 of a
  // weight group is dropped when its index repeats slot 0.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic low_hit;
      logic high_hit;
      logic repeated;

      low_hit  = act_index[s & 6] == wgt_index[s];
      high_hit = act_index[s | 1] == wgt_index[s];
      repeated = s[0] && wgt_index[s] == wgt_index[s & 6];
      match[s] = (low_hit || high_hit) && !repeated;
      candidate[s] = {low_hit ? act_value[s & 6] : act_value[s | 1], wgt_value[s]};
    end
  end

  // compact
  always_comb begin
    logic [3:0] running;

    running = '0;
    for (int s = 0; s < 8; s++) begin
      position[s] = running[2:0];
      running = running + match[s];
    end
    count = running;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pairs[k] = '0;
      for (int s = k; s < 8; s++) begin
        if (match[s] && position[s] == 3'(k)) begin
          pairs[k] = pairs[k] | candidate[s];
        end
      end
    end
  end

  // nan over every kept value
  always_comb begin
    nan = 1'b0;
    for (int s = 0; s < 8; s++) begin
      nan = nan | (&act_value[s][6:0]) | (&wgt_value[s][6:0]);
    end
  end

  // step register
  stc_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_count <= count;
    step_pairs <= pairs;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
      step_nan   <= 1'b0;
    end else begin
      if (load) begin
        step_valid <= 1'b1;
        step_first <= first;
        step_last  <= last;
        step_nan   <= nan;
      end else if (consume) begin
        step_valid <= 1'b0;
      end
    end
  end

endmodule
