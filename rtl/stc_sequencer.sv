module stc_sequencer #(
  parameter int SLOTS = 5
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_toggle,
  input  logic [6:0] k_words,
  input  logic [7:0] buffers,
  output logic       done_toggle,
  input  logic       fabric_rst_n,
  input  logic       act_valid,
  output logic       act_ready,
  output logic       prune_valid,
  output logic       prune_buffer,
  output logic [7:0] prune_addr,
  output logic       prune_half,
  output logic       prune_last,
  input  logic       prune_wr_en,
  input  logic       prune_wr_last,
  input  logic       wgt_valid,
  output logic       wgt_ready,
  output logic       wgt_wr_en,
  output logic       wgt_wr_buffer,
  output logic [7:0] wgt_wr_addr,
  output logic [1:0] wgt_wr_part,
  output logic       rd_en,
  output logic       rd_buffer,
  output logic [7:0] act_rd_addr,
  output logic [7:0] wgt_rd_addr,
  output logic       step_valid,
  output logic       step_first,
  output logic       step_last,
  input  logic [7:0] credit,
  input  logic       tile_sent,
  input  logic       slot_free
);

  localparam int OPEN_BITS = $clog2(SLOTS + 1);

  logic       start_sync;
  logic       start_seen;
  logic       start;
  logic [5:0] word_last;

  logic       act_accept;
  logic       act_half;
  logic [5:0] act_word;
  logic [1:0] act_block;
  logic       act_buffer;
  logic       act_word_end;
  logic       act_at_end;
  logic       act_filled;
  logic       act_landed;
  logic [7:0] act_left;
  logic       act_left_any;
  logic       act_left_many;
  logic       act_more;
  logic [1:0] act_held;
  logic [1:0] act_held_next;
  logic [1:0] act_avail;
  logic [1:0] act_avail_next;

  logic       wgt_accept;
  logic [1:0] wgt_part;
  logic [5:0] wgt_word;
  logic [1:0] wgt_block;
  logic       wgt_buffer;
  logic       wgt_word_end;
  logic       wgt_at_end;
  logic       wgt_filled;
  logic [7:0] wgt_left;
  logic       wgt_left_any;
  logic       wgt_left_many;
  logic       wgt_more;
  logic [1:0] wgt_avail;
  logic [1:0] wgt_avail_next;

  logic       buffer_ok;
  logic       credit_ok;
  logic       drain_ok;
  logic       issue;
  logic       release_buffer;
  logic [5:0] step_word;
  logic [3:0] step_tile;
  logic       step_buffer;
  logic       word_first;
  logic       word_final;
  logic       read_first;
  logic       read_last;
  logic [3:0] credit_count [8];
  logic [7:0] credit_keep;
  logic [OPEN_BITS-1:0] tiles_open;
  logic [OPEN_BITS-1:0] tiles_open_next;
  logic [11:0] tiles_left;

  // job start
  // the synchronizer and start_seen have no clear, so a toggle edge that
  // arrives during reset is absorbed and never taken as a START
  stc_sync u_start_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (start_toggle),
    .q       (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign start = rst_n & (start_sync ^ start_seen);

  // k_words and buffers are stable here because the fabric side refuses writes while busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_last <= '0;
    end else if (start) begin
      word_last <= 6'(k_words - 7'd1);
    end
  end

  // activation beats
  assign act_accept     = act_valid & act_ready;
  assign act_word_end   = act_half & (act_word == word_last);
  assign act_filled     = act_accept & act_at_end;
  assign act_landed     = prune_wr_en & prune_wr_last;

  // act_at_end flags the buffer's last beat a beat ahead, so that act_valid
  // meets only an and gate on its way to act_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_half   <= 1'b0;
      act_word   <= '0;
      act_block  <= '0;
      act_buffer <= 1'b0;
      act_at_end <= 1'b0;
    end else if (act_accept) begin
      act_half   <= !act_half;
      act_at_end <= !act_half & (act_word == word_last) & (act_block == 2'd3);
      if (act_half) begin
        act_word <= act_word_end ? '0 : act_word + 6'd1;
      end
      if (act_word_end) begin
        act_block <= act_block + 2'd1;
      end
      if (act_at_end) begin
        act_buffer <= !act_buffer;
      end
    end
  end

  assign prune_valid  = act_accept;
  assign prune_buffer = act_buffer;
  assign prune_addr   = {act_block, act_word};
  assign prune_half   = act_half;
  assign prune_last   = act_at_end;

  // weight beats
  assign wgt_accept     = wgt_valid & wgt_ready;
  assign wgt_word_end   = (wgt_part == 2'd2) & (wgt_word == word_last);
  assign wgt_filled     = wgt_accept & wgt_at_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_part   <= '0;
      wgt_word   <= '0;
      wgt_block  <= '0;
      wgt_buffer <= 1'b0;
      wgt_at_end <= 1'b0;
    end else if (wgt_accept) begin
      wgt_part   <= (wgt_part == 2'd2) ? 2'd0 : wgt_part + 2'd1;
      wgt_at_end <= (wgt_part == 2'd1) & (wgt_word == word_last) & (wgt_block == 2'd3);
      if (wgt_part == 2'd2) begin
        wgt_word <= wgt_word_end ? '0 : wgt_word + 6'd1;
      end
      if (wgt_word_end) begin
        wgt_block <= wgt_block + 2'd1;
      end
      if (wgt_at_end) begin
        wgt_buffer <= !wgt_buffer;
      end
    end
  end

  assign wgt_wr_en     = wgt_accept;
  assign wgt_wr_buffer = wgt_buffer;
  assign wgt_wr_addr   = {wgt_block, wgt_word};
  assign wgt_wr_part   = wgt_part;

  // buffers left to fill
  // The fill strobes select a decremented count rather than feed the
  // subtraction, so that act_valid and wgt_valid pass a multiplexer and not
  // the borrow chain on their way from the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_left <= '0;
      wgt_left <= '0;
    end else if (start) begin
      act_left <= buffers;
      wgt_left <= buffers;
    end else begin
      if (act_filled) begin
        act_left <= act_left - 8'd1;
      end
      if (wgt_filled) begin
        wgt_left <= wgt_left - 8'd1;
      end
    end
  end

  assign act_left_any  = (act_left != 8'd0);
  assign act_left_many = (act_left > 8'd1);
  assign wgt_left_any  = (wgt_left != 8'd0);
  assign wgt_left_many = (wgt_left > 8'd1);
  assign act_more      = start | (act_filled ? act_left_many : act_left_any);
  assign wgt_more      = start | (wgt_filled ? wgt_left_many : wgt_left_any);

  // buffer ownership
  // act_held follows the fill port and act_avail the pruner's last write, three
  // edges later. A weight write lands before the earliest read, so one count serves.
  assign act_held_next  = act_held + 2'(act_filled) - 2'(release_buffer);
  assign act_avail_next = act_avail + 2'(act_landed) - 2'(release_buffer);
  assign wgt_avail_next = wgt_avail + 2'(wgt_filled) - 2'(release_buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_held  <= '0;
      act_avail <= '0;
      wgt_avail <= '0;
      buffer_ok <= 1'b0;
      act_ready <= 1'b0;
      wgt_ready <= 1'b0;
    end else begin
      act_held  <= act_held_next;
      act_avail <= act_avail_next;
      wgt_avail <= wgt_avail_next;
      buffer_ok <= (act_avail_next != 2'd0) & (wgt_avail_next != 2'd0);
      act_ready <= act_more & (act_held_next != 2'd2);
      wgt_ready <= wgt_more & (wgt_avail_next != 2'd2);
    end
  end

  // step issue
  assign issue          = buffer_ok & credit_ok & (drain_ok | !word_final);
  assign release_buffer = issue & word_final & (step_tile == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_word   <= '0;
      step_tile   <= '0;
      step_buffer <= 1'b0;
      word_first  <= 1'b1;
      word_final  <= 1'b0;
    end else if (start) begin
      word_final <= (k_words == 7'd1);
    end else if (issue) begin
      step_word  <= word_final ? '0 : step_word + 6'd1;
      word_first <= word_final;
      word_final <= word_final ? (word_last == 6'd0) : (step_word + 6'd1 == word_last);
      if (word_final) begin
        step_tile <= step_tile + 4'd1;
      end
      if (release_buffer) begin
        step_buffer <= !step_buffer;
      end
    end
  end

  // tile credits
  for (genvar i = 0; i < 8; i++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[i] <= 4'd12;
      end else begin
        credit_count[i] <= credit_count[i] + 4'(credit[i]) - 4'(issue);
      end
    end

    assign credit_keep[i] = credit[i] | (credit_count[i] > 4'd1) | ((credit_count[i] == 4'd1) & !issue);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b1;
    end else begin
      credit_ok <= &credit_keep;
    end
  end

  // drain window
  // Only the last step of an output tile makes results, so it is the step that
  // waits. At most SLOTS output tiles have their last step issued and their
  // drain slot not yet released.
  assign tiles_open_next = tiles_open + OPEN_BITS'(issue & word_final) - OPEN_BITS'(slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_open <= '0;
      drain_ok   <= 1'b1;
    end else begin
      tiles_open <= tiles_open_next;
      drain_ok   <= (tiles_open_next != OPEN_BITS'(SLOTS));
    end
  end

  // address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_buffer   <= step_buffer;
    act_rd_addr <= {step_tile[3:2], step_word};
    wgt_rd_addr <= {step_tile[1:0], step_word};
    read_first  <= word_first;
    read_last   <= word_final;
  end

  // feeder step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= read_first;
    step_last  <= read_last;
  end

  // job end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_left <= '0;
    end else if (start) begin
      tiles_left <= {buffers, 4'd0};
    end else if (tile_sent) begin
      tiles_left <= tiles_left - 12'd1;
    end
  end

  // done_toggle is cleared only while the fabric side is seen in reset, never
  // by the compute reset, which the fabric side may not have seen yet
  always_ff @(posedge clk) begin
    if (!fabric_rst_n) begin
      done_toggle <= 1'b0;
    end else if (rst_n & !start & tile_sent & (tiles_left == 12'd1)) begin
      done_toggle <= !done_toggle;
    end
  end

endmodule
