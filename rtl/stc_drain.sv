module stc_drain #(
  parameter int SLOTS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [219:0] res_bus,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         tile_sent,
  output logic         slot_free
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [3:0]  bus_valid;
  logic [3:0]  held_valid;
  logic [3:0]  file_valid;
  logic [2:0]  file_column [4];
  logic [3:0]  file_parity;
  logic [SLOT_BITS-1:0] file_slot [4];
  logic [31:0] word [4];

  logic [31:0] slot [SLOTS][4][8];
  logic [2:0]  arrived [SLOTS];
  logic [5:0]  count [SLOTS];
  logic [SLOTS-1:0] clear;

  logic [SLOT_BITS-1:0] next_slot;
  logic [2:0]  beat;
  logic        last_beat;
  logic        load;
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
    logic [SLOT_BITS-1:0] position [8];
    logic [SLOT_BITS-1:0] slot_index;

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

    // Every PE sends its results in output tile order, so a count of results
    // per column, modulo SLOTS, names the slot. The bus carries only the
    // parity of the output tile, which the checks compare.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int j = 0; j < 8; j++) begin
          position[j] <= '0;
        end
      end else if (held_valid[i]) begin
        position[held_column] <= (position[held_column] == SLOT_BITS'(SLOTS - 1)) ? '0 : position[held_column] + 1'b1;
      end
    end

    always_ff @(posedge file_clk) begin
      column     <= held_column;
      parity     <= held_parity;
      slot_index <= position[held_column];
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
    assign file_slot[i]   = slot_index;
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
  for (genvar p = 0; p < SLOTS; p++) begin : g_slot
    for (genvar i = 0; i < 4; i++) begin : g_row
      for (genvar j = 0; j < 8; j++) begin : g_column
        logic        word_clk;
        logic [31:0] stored;

        stc_clock_gate u_word_gate (
          .clk       (clk),
          .enable    (file_valid[i] & (file_slot[i] == SLOT_BITS'(p)) & (file_column[i] == j[2:0])),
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
    for (int p = 0; p < SLOTS; p++) begin
      arrived[p] = '0;
      for (int i = 0; i < 4; i++) begin
        arrived[p] = arrived[p] + 3'(file_valid[i] & (file_slot[i] == SLOT_BITS'(p)));
      end
    end
  end

  // The clear selects between two sums that do not depend on it, because it
  // comes from res_ready late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < SLOTS; p++) begin
        count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        count[p] <= clear[p] ? 6'(arrived[p]) : count[p] + 6'(arrived[p]);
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

  // A slot must be sent before the output tile SLOTS later files a result in
  // it, because nothing on the result buses can be held back. The word flags
  // and parities below drive only these checks.
  logic [31:0] filled [SLOTS];
  logic        expected_parity [4][8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < SLOTS; p++) begin
        filled[p] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 8; j++) begin
          expected_parity[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int p = 0; p < SLOTS; p++) begin
        if (clear[p]) begin
          filled[p] <= '0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (file_valid[i]) begin
          filled[file_slot[i]][{2'(i), file_column[i]}] <= 1'b1;
          expected_parity[i][file_column[i]] <= !expected_parity[i][file_column[i]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      for (int i = 0; i < 4; i++) begin
        if (file_valid[i]) begin
          assert (!count[file_slot[i]][5]);
          assert (!filled[file_slot[i]][{2'(i), file_column[i]}]);
          assert (file_parity[i] == expected_parity[i][file_column[i]]);
        end
      end
    end
  end

  // send order
  // A slot is released to the sequencer as its last beat moves to the output
  // register, because nothing reads the slot after that.
  assign load = count[next_slot][5] & (~res_valid | res_ready);

  for (genvar p = 0; p < SLOTS; p++) begin : g_clear
    assign clear[p] = load & (beat == 3'd7) & (next_slot == SLOT_BITS'(p));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
      beat      <= '0;
      last_beat <= 1'b0;
      res_valid <= 1'b0;
      tile_sent <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      if (load) begin
        beat      <= beat + 3'd1;
        last_beat <= beat == 3'd7;
        if (beat == 3'd7) begin
          next_slot <= (next_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : next_slot + 1'b1;
        end
      end
      res_valid <= load | (res_valid & ~res_ready);
      tile_sent <= res_valid & res_ready & last_beat;
      slot_free <= load & (beat == 3'd7);
    end
  end

  // beat e is row e/2, columns 4(e mod 2) to 4(e mod 2) + 3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_data[32*k +: 32] = slot[next_slot][beat[2:1]][{beat[0], 2'(k)}];
    end
  end

  // The output register takes a beat through an enable on its data input,
  // not behind a clock gate: load follows res_ready, which arrives late in
  // the cycle, and a gate's enable must settle a gate's setup time before
  // the gate's clock, which runs ahead of its registers' clock.
  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= beat_data;
    end
  end

endmodule
