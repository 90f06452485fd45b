module stc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [255:0] act_data,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic         rst_n_clk;
  logic         frst_n_clk;
  logic         rst_n_fclk;
  logic         frst_n_fclk;
  logic         compute_rst_n;
  logic         compute_rst_n_fclk;
  logic         fabric_rst_n;
  logic         fabric_rst_n_clk;
  logic tile_reset_n_r0_c0;
  logic tile_reset_n_r0_c1;
  logic tile_reset_n_r0_c2;
  logic tile_reset_n_r0_c3;
  logic tile_reset_n_r1_c0;
  logic tile_reset_n_r1_c1;
  logic tile_reset_n_r1_c2;
  logic tile_reset_n_r1_c3;
  logic         start_toggle;
  logic         done_toggle;
  logic [6:0]   k_words;
  logic [7:0]   buffers;

  logic         prune_valid;
  logic         prune_buffer;
  logic [7:0]   prune_addr;
  logic         prune_half;
  logic         prune_last;
  logic         act_wr_en;
  logic         act_wr_buffer;
  logic [7:0]   act_wr_addr;
  logic [255:0] act_wr_values;
  logic [63:0]  act_wr_index;
  logic         act_wr_last;

  logic         wgt_wr_en;
  logic         wgt_wr_buffer;
  logic [7:0]   wgt_wr_addr;
  logic [1:0]   wgt_wr_part;

  logic         rd_en;
  logic         rd_buffer;
  logic [7:0]   act_rd_addr;
  logic [7:0]   wgt_rd_addr;
  logic [255:0] act_rd_values;
  logic [63:0]  act_rd_index;
  logic [511:0] wgt_rd_values;
  logic [127:0] wgt_rd_index;
  logic         step_valid;
  logic         step_first;
  logic         step_last;

  logic [639:0] col_wgt;
  logic [3:0]   col_vld;
  logic [159:0] act_west [2][4];
  logic [2:0]   ctl_west [2][4];
  logic [159:0] wgt_north [2][4];
  logic         vld_north [2][4];
  logic [109:0] res_west [2][5];
  logic [1:0]   pos_west [2][4];
  logic [3:0]   scan_link [2][5];
  logic [7:0]   tile_credit;
  logic [7:0]   credit;
  logic         tile_sent;
  logic         slot_free;

  // reset synchronizers
  stc_sync u_rst_sync_clk (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (rst_n),
    .q       (rst_n_clk)
  );

  stc_sync u_frst_sync_clk (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (frst_n),
    .q       (frst_n_clk)
  );

  stc_sync u_rst_sync_fclk (
    .clk     (fclk),
    .clear_n (1'b1),
    .d       (rst_n),
    .q       (rst_n_fclk)
  );

  stc_sync u_frst_sync_fclk (
    .clk     (fclk),
    .clear_n (1'b1),
    .d       (frst_n),
    .q       (frst_n_fclk)
  );

  // compute reset, then one register beside each tile
  // synthesis must keep the eight tile registers apart, so that each one can be
  // placed at its own tile and all tiles still leave reset in the same cycle.
  always_ff @(posedge clk) begin
    compute_rst_n <= rst_n_clk & frst_n_clk;
  end

  always_ff @(posedge clk) begin
    tile_reset_n_r0_c0 <= compute_rst_n;
    tile_reset_n_r0_c1 <= compute_rst_n;
    tile_reset_n_r0_c2 <= compute_rst_n;
    tile_reset_n_r0_c3 <= compute_rst_n;
    tile_reset_n_r1_c0 <= compute_rst_n;
    tile_reset_n_r1_c1 <= compute_rst_n;
    tile_reset_n_r1_c2 <= compute_rst_n;
    tile_reset_n_r1_c3 <= compute_rst_n;
  end

  // reset state of each side for the job crossing
  // Each side clears its toggle only while the other side is seen in reset, so
  // these copies have no clear of their own.
  stc_sync u_compute_sync_fclk (
    .clk     (fclk),
    .clear_n (1'b1),
    .d       (compute_rst_n),
    .q       (compute_rst_n_fclk)
  );

  stc_sync u_fabric_sync_clk (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (fabric_rst_n),
    .q       (fabric_rst_n_clk)
  );

  // fabric registers
  stc_ahb_regs u_ahb_regs (
    .fclk               (fclk),
    .rst_n              (frst_n_fclk),
    .compute_rst_n      (rst_n_fclk),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .start_toggle       (start_toggle),
    .k_words            (k_words),
    .buffers            (buffers),
    .done_toggle        (done_toggle),
    .fabric_rst_n       (fabric_rst_n),
    .compute_seen_rst_n (compute_rst_n_fclk)
  );

  // tile credits, one register stage ahead of the counters
  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      credit <= '0;
    end else begin
      credit <= tile_credit;
    end
  end

  // output tiles between a last step and its drain slot's release
  localparam int SLOTS = 5;

  stc_sequencer #(
    .SLOTS (SLOTS)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .start_toggle  (start_toggle),
    .k_words       (k_words),
    .buffers       (buffers),
    .done_toggle   (done_toggle),
    .fabric_rst_n  (fabric_rst_n_clk),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .prune_valid   (prune_valid),
    .prune_buffer  (prune_buffer),
    .prune_addr    (prune_addr),
    .prune_half    (prune_half),
    .prune_last    (prune_last),
    .prune_wr_en   (act_wr_en),
    .prune_wr_last (act_wr_last),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_wr_en     (wgt_wr_en),
    .wgt_wr_buffer (wgt_wr_buffer),
    .wgt_wr_addr   (wgt_wr_addr),
    .wgt_wr_part   (wgt_wr_part),
    .rd_en         (rd_en),
    .rd_buffer     (rd_buffer),
    .act_rd_addr   (act_rd_addr),
    .wgt_rd_addr   (wgt_rd_addr),
    .step_valid    (step_valid),
    .step_first    (step_first),
    .step_last     (step_last),
    .credit        (credit),
    .tile_sent     (tile_sent),
    .slot_free     (slot_free)
  );

  // activation path
  stc_pruner u_pruner (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .test_mode (test_mode),
    .in_valid  (prune_valid),
    .in_data   (act_data),
    .in_buffer (prune_buffer),
    .in_addr   (prune_addr),
    .in_half   (prune_half),
    .in_last   (prune_last),
    .wr_en     (act_wr_en),
    .wr_buffer (act_wr_buffer),
    .wr_addr   (act_wr_addr),
    .wr_values (act_wr_values),
    .wr_index  (act_wr_index),
    .wr_last   (act_wr_last)
  );

  stc_act_bank u_act_bank (
    .clk       (clk),
    .wr_en     (act_wr_en),
    .wr_buffer (act_wr_buffer),
    .wr_addr   (act_wr_addr),
    .wr_values (act_wr_values),
    .wr_index  (act_wr_index),
    .rd_en     (rd_en),
    .rd_buffer (rd_buffer),
    .rd_addr   (act_rd_addr),
    .rd_values (act_rd_values),
    .rd_index  (act_rd_index)
  );

  stc_act_feeder u_act_feeder (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .rd_values  (act_rd_values),
    .rd_index   (act_rd_index),
    .step_valid (step_valid),
    .step_first (step_first),
    .step_last  (step_last),
    .row0_act   (act_west[0][0]),
    .row0_ctl   (ctl_west[0][0]),
    .row1_act   (act_west[1][0]),
    .row1_ctl   (ctl_west[1][0])
  );

  // weight path
  stc_wgt_bank u_wgt_bank (
    .clk       (clk),
    .wr_en     (wgt_wr_en),
    .wr_buffer (wgt_wr_buffer),
    .wr_addr   (wgt_wr_addr),
    .wr_part   (wgt_wr_part),
    .wr_data   (wgt_data),
    .rd_en     (rd_en),
    .rd_buffer (rd_buffer),
    .rd_addr   (wgt_rd_addr),
    .rd_values (wgt_rd_values),
    .rd_index  (wgt_rd_index)
  );

  stc_wgt_feeder u_wgt_feeder (
    .clk        (clk),
    .rst_n      (compute_rst_n),
    .rd_values  (wgt_rd_values),
    .rd_index   (wgt_rd_index),
    .step_valid (step_valid),
    .col_wgt    (col_wgt),
    .col_vld    (col_vld)
  );

  // array edges
  for (genvar c = 0; c < 4; c++) begin : g_north
    assign wgt_north[0][c] = col_wgt[160*c +: 160];
    assign vld_north[0][c] = col_vld[c];
  end

  for (genvar r = 0; r < 2; r++) begin : g_west
    assign res_west[r][0]  = '0;
    assign pos_west[r][0]  = '0;
    assign scan_link[r][0] = scan_in[4*r +: 4];
    assign scan_out[4*r +: 4] = scan_link[r][4];
  end

  assign scan_out[11:8] = '0;

  // tile array
  stc_tile u_tile_r0_c0 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r0_c0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[0][0]),
    .scan_out    (scan_link[0][1]),
    .act_in      (act_west[0][0]),
    .act_ctl_in  (ctl_west[0][0]),
    .act_out     (act_west[0][1]),
    .act_ctl_out (ctl_west[0][1]),
    .wgt_in      (wgt_north[0][0]),
    .wgt_vld_in  (vld_north[0][0]),
    .wgt_out     (wgt_north[1][0]),
    .wgt_vld_out (vld_north[1][0]),
    .res_in      (res_west[0][0]),
    .res_out     (res_west[0][1]),
    .pos_in      (pos_west[0][0]),
    .pos_out     (pos_west[0][1]),
    .credit      (tile_credit[0])
  );

  stc_tile u_tile_r0_c1 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r0_c1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[0][1]),
    .scan_out    (scan_link[0][2]),
    .act_in      (act_west[0][1]),
    .act_ctl_in  (ctl_west[0][1]),
    .act_out     (act_west[0][2]),
    .act_ctl_out (ctl_west[0][2]),
    .wgt_in      (wgt_north[0][1]),
    .wgt_vld_in  (vld_north[0][1]),
    .wgt_out     (wgt_north[1][1]),
    .wgt_vld_out (vld_north[1][1]),
    .res_in      (res_west[0][1]),
    .res_out     (res_west[0][2]),
    .pos_in      (pos_west[0][1]),
    .pos_out     (pos_west[0][2]),
    .credit      (tile_credit[1])
  );

  stc_tile u_tile_r0_c2 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r0_c2),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[0][2]),
    .scan_out    (scan_link[0][3]),
    .act_in      (act_west[0][2]),
    .act_ctl_in  (ctl_west[0][2]),
    .act_out     (act_west[0][3]),
    .act_ctl_out (ctl_west[0][3]),
    .wgt_in      (wgt_north[0][2]),
    .wgt_vld_in  (vld_north[0][2]),
    .wgt_out     (wgt_north[1][2]),
    .wgt_vld_out (vld_north[1][2]),
    .res_in      (res_west[0][2]),
    .res_out     (res_west[0][3]),
    .pos_in      (pos_west[0][2]),
    .pos_out     (pos_west[0][3]),
    .credit      (tile_credit[2])
  );

  stc_tile u_tile_r0_c3 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r0_c3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[0][3]),
    .scan_out    (scan_link[0][4]),
    .act_in      (act_west[0][3]),
    .act_ctl_in  (ctl_west[0][3]),
    .act_out     (),
    .act_ctl_out (),
    .wgt_in      (wgt_north[0][3]),
    .wgt_vld_in  (vld_north[0][3]),
    .wgt_out     (wgt_north[1][3]),
    .wgt_vld_out (vld_north[1][3]),
    .res_in      (res_west[0][3]),
    .res_out     (res_west[0][4]),
    .pos_in      (pos_west[0][3]),
    .pos_out     (),
    .credit      (tile_credit[3])
  );

  stc_tile u_tile_r1_c0 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r1_c0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[1][0]),
    .scan_out    (scan_link[1][1]),
    .act_in      (act_west[1][0]),
    .act_ctl_in  (ctl_west[1][0]),
    .act_out     (act_west[1][1]),
    .act_ctl_out (ctl_west[1][1]),
    .wgt_in      (wgt_north[1][0]),
    .wgt_vld_in  (vld_north[1][0]),
    .wgt_out     (),
    .wgt_vld_out (),
    .res_in      (res_west[1][0]),
    .res_out     (res_west[1][1]),
    .pos_in      (pos_west[1][0]),
    .pos_out     (pos_west[1][1]),
    .credit      (tile_credit[4])
  );

  stc_tile u_tile_r1_c1 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r1_c1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[1][1]),
    .scan_out    (scan_link[1][2]),
    .act_in      (act_west[1][1]),
    .act_ctl_in  (ctl_west[1][1]),
    .act_out     (act_west[1][2]),
    .act_ctl_out (ctl_west[1][2]),
    .wgt_in      (wgt_north[1][1]),
    .wgt_vld_in  (vld_north[1][1]),
    .wgt_out     (),
    .wgt_vld_out (),
    .res_in      (res_west[1][1]),
    .res_out     (res_west[1][2]),
    .pos_in      (pos_west[1][1]),
    .pos_out     (pos_west[1][2]),
    .credit      (tile_credit[5])
  );

  stc_tile u_tile_r1_c2 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r1_c2),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[1][2]),
    .scan_out    (scan_link[1][3]),
    .act_in      (act_west[1][2]),
    .act_ctl_in  (ctl_west[1][2]),
    .act_out     (act_west[1][3]),
    .act_ctl_out (ctl_west[1][3]),
    .wgt_in      (wgt_north[1][2]),
    .wgt_vld_in  (vld_north[1][2]),
    .wgt_out     (),
    .wgt_vld_out (),
    .res_in      (res_west[1][2]),
    .res_out     (res_west[1][3]),
    .pos_in      (pos_west[1][2]),
    .pos_out     (pos_west[1][3]),
    .credit      (tile_credit[6])
  );

  stc_tile u_tile_r1_c3 (
    .clk         (clk),
    .rst_n       (tile_reset_n_r1_c3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_link[1][3]),
    .scan_out    (scan_link[1][4]),
    .act_in      (act_west[1][3]),
    .act_ctl_in  (ctl_west[1][3]),
    .act_out     (),
    .act_ctl_out (),
    .wgt_in      (wgt_north[1][3]),
    .wgt_vld_in  (vld_north[1][3]),
    .wgt_out     (),
    .wgt_vld_out (),
    .res_in      (res_west[1][3]),
    .res_out     (res_west[1][4]),
    .pos_in      (pos_west[1][3]),
    .pos_out     (),
    .credit      (tile_credit[7])
  );

  // drain
  stc_drain #(
    .SLOTS (SLOTS)
  ) u_drain (
    .clk       (clk),
    .rst_n     (compute_rst_n),
    .test_mode (test_mode),
    .res_bus   ({res_west[1][4], res_west[0][4]}),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .tile_sent (tile_sent),
    .slot_free (slot_free)
  );

endmodule
