module stc_step_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 322
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head is a register of its own and the other entries form a ring
  // behind it. This keeps the read mux out of the intersect stage.
  localparam int RING = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(RING + 1);

  logic [RING-1:0]             write_select;
  logic [RING-1:0]             read_select;
  logic [COUNT_BITS-1:0]       ring_count;
  logic [RING-1:0][WIDTH-1:0]  selected;
  logic [WIDTH-1:0]            ring_head;
  logic                        ring_empty;
  logic                        head_load;
  logic                        ring_write;
  logic                        ring_read;
  logic                        head_clk;

  assign ring_empty = ring_count == '0;
  assign head_load  = (pop || !head_valid) && (push || !ring_empty);
  assign ring_write = push && !(ring_empty && (pop || !head_valid));
  assign ring_read  = head_load && !ring_empty;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= RING'(1);
      read_select  <= RING'(1);
      ring_count   <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (ring_write) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
      if (ring_read) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
      if (ring_write && !ring_read) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_read && !ring_write) begin
        ring_count <= ring_count - 1'b1;
      end
      head_valid <= (head_valid && !pop) || push || !ring_empty;
    end
  end

  // ring entries
  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    stc_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_write && write_select[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign selected[e] = entry & {WIDTH{read_select[e]}};
  end

  always_comb begin
    ring_head = '0;
    for (int e = 0; e < RING; e++) begin
      ring_head = ring_head | selected[e];
    end
  end

  // head register
  stc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ring_empty ? push_data : ring_head;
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

  // credits keep the fifo from overflowing
  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(ring_write && !ring_read && ring_count == COUNT_BITS'(RING)));
      assert (!(pop && !head_valid));
    end
  end

endmodule
