module stc_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [219:0] res_bus,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         tile_sent
);

  logic [3:0]  bus_valid;
  logic [3:0]  held_valid;
  logic [3:0]  file_valid;
  logic [2:0]  file_column [4];
  logic [3:0]  file_parity;
  logic [31:0] word [4];

  logic [31:0] slot [2][4][8];
  logic [2:0]  arrived [2];
  logic [5:0]  count [2];
  logic [1:0]  clear;

  logic        next_slot;
  logic [2:0]  beat;
  logic        last_beat;
  logic        load;
  logic        data_clk;
  logic [127:0] beat_data;

  // per row: input register and converter
  // every converter stage runs on the gated clock of the valid bit that
  // feeds it, and the column and parity follow the same gates.
  for (genvar i = 0; i < 4; i++) begin : g_row
    logic        bus_clk;
    logic [2:0]  bus_column;
    logic        bus_parity;
    logic        bus_nan;
    logic [48:0] bus_sum;
    logic        held_clk;
    logic [2:0]  held_column;
    logic        held_parity;
    logic        file_clk;
    logic [2:0]  column;
    logic        parity;

    stc_clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (res_bus[55*i+54]),
      .test_mode (test_mode),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_column <= res_bus[55*i+51 +: 3];
      bus_parity <= res_bus[55*i+50];
      bus_nan    <= res_bus[55*i+49];
      bus_sum    <= res_bus[55*i +: 49];
    end

    stc_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (bus_valid[i]),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_column <= bus_column;
      held_parity <= bus_parity;
    end

    stc_clock_gate u_file_gate (
      .clk       (clk),
      .enable    (held_valid[i]),
      .test_mode (test_mode),
      .gated_clk (file_clk)
    );

    always_ff @(posedge file_clk) begin
      column <= held_column;
      parity <= held_parity;
    end

    stc_fp32_convert u_convert (
      .count_clk (held_clk),
      .shift_clk (file_clk),
      .in_nan    (bus_nan),
      .in_sum    (bus_sum),
      .out_word  (word[i])
    );

    assign file_column[i] = column;
    assign file_parity[i] = parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid  <= '0;
      held_valid <= '0;
      file_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        bus_valid[i] <= res_bus[55*i+54];
      end
      held_valid <= bus_valid;
      file_valid <= held_valid;
    end
  end

  // result slots, one clock gate per word
  for (genvar p = 0; p < 2; p++) begin : g_slot
    for (genvar i = 0; i < 4; i++) begin : g_row
      for (genvar j = 0; j < 8; j++) begin : g_column
        logic        word_clk;
        logic [31:0] stored;

        stc_clock_gate u_word_gate (
          .clk       (clk),
          .enable    (file_valid[i] & (file_parity[i] == p[0]) & (file_column[i] == j[2:0])),
          .test_mode (test_mode),
          .gated_clk (word_clk)
        );

        always_ff @(posedge word_clk) begin
          stored <= word[i];
        end

        assign slot[p][i][j] = stored;
      end
    end
  end

  // fill counts
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      arrived[p] = '0;
      for (int i = 0; i < 4; i++) begin
        arrived[p] = arrived[p] + 3'(file_valid[i] & (file_parity[i] == p[0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[0] <= '0;
      count[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        count[p] <= (clear[p] ? 6'd0 : count[p]) + 6'(arrived[p]);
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

  // A slot must be empty before the next tile of its parity sends a result,
  // because nothing on the result buses can be held back.
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      for (int i = 0; i < 4; i++) begin
        assert (!(file_valid[i] && count[file_parity[i]][5]));
      end
    end
  end

  // send order
  assign load     = count[next_slot][5] & (~res_valid | res_ready);
  assign clear[0] = load & (beat == 3'd7) & ~next_slot;
  assign clear[1] = load & (beat == 3'd7) & next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
      beat      <= '0;
      last_beat <= 1'b0;
      res_valid <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      if (load) begin
        beat      <= beat + 3'd1;
        last_beat <= beat == 3'd7;
        if (beat == 3'd7) begin
          next_slot <= ~next_slot;
        end
      end
      res_valid <= load | (res_valid & ~res_ready);
      tile_sent <= res_valid & res_ready & last_beat;
    end
  end

  // beat e is row e/2, columns 4(e mod 2) to 4(e mod 2) + 3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_data[32*k +: 32] = slot[next_slot][beat[2:1]][{beat[0], 2'(k)}];
    end
  end

  stc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= beat_data;
  end

endmodule
