module stc_ahb_regs (
  input  logic        fclk,
  input  logic        rst_n,
  input  logic        compute_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        start_toggle,
  output logic [6:0]  k_words,
  output logic [7:0]  buffers,
  input  logic        done_toggle,
  output logic        fabric_rst_n,
  input  logic        compute_seen_rst_n
);

  localparam logic [2:0] CTRL    = 3'd0;
  localparam logic [2:0] K_WORDS = 3'd1;
  localparam logic [2:0] BUFFERS = 3'd2;
  localparam logic [2:0] STATUS  = 3'd3;
  localparam logic [2:0] JOBS    = 3'd4;

  logic        address_valid;
  logic        address_legal;
  logic        address_error;
  logic        config_refused;
  logic        ctrl_write;
  logic [2:0]  data_register;
  logic        write_ok;
  logic        start_wait;
  logic        error_head;
  logic        in_reset;
  logic        crossing_rst_n;
  logic        start_request;
  logic        start_refused;
  logic        start_accepted;
  logic        start_pending;
  logic        start_release;
  logic        status_write;
  logic        done_sync;
  logic        done_seen;
  logic        done_edge;
  logic        busy;
  logic        busy_next;
  logic        done;
  logic        done_next;
  logic        refused;
  logic        refused_next;
  logic        aborted;
  logic        aborted_next;
  logic [15:0] jobs;
  logic [15:0] jobs_next;
  logic [6:0]  k_words_next;
  logic [7:0]  buffers_next;

  // address phase
  // a K_WORDS or BUFFERS write is judged on busy_next, which is BUSY in the
  // first cycle of its data phase
  assign address_valid  = hready & hsel & htrans[1];
  assign address_legal  = (haddr[11:5] == 7'd0) & (haddr[4:2] <= JOBS) & (hsize == 3'b010);
  assign config_refused = hwrite & ((haddr[4:2] == K_WORDS) | (haddr[4:2] == BUFFERS)) & busy_next;
  assign address_error  = !address_legal | config_refused;
  assign ctrl_write     = hwrite & (haddr[4:2] == CTRL);

  always_ff @(posedge fclk) begin
    if (hready) begin
      data_register <= haddr[4:2];
    end
  end

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      write_ok <= 1'b0;
    end else begin
      write_ok <= address_valid & hwrite & !address_error & !ctrl_write;
    end
  end

  // response
  // the two output registers also hold the response state. A CTRL write waits
  // one cycle with both low, because a START is judged on hwdata and the
  // answer must still come from a register
  assign start_wait = !hreadyout & !hresp;
  assign error_head = !hreadyout & hresp;

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else if (error_head) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b1;
    end else if (start_wait) begin
      hreadyout <= !start_refused;
      hresp     <= start_refused;
    end else begin
      hreadyout <= !(address_valid & (address_error | ctrl_write));
      hresp     <= address_valid & address_error;
    end
  end

  // Checks start once the reset has been held for three fclk cycles in a row, the
  // shortest reset that the interface's Resets section allows on this side.
  // Neither a random power-up state nor a one-cycle pulse of a reset register
  // that starts in a random state can then fire them. These registers drive
  // only the assertions, which synthesis removes, so they leave no gates.
  logic [2:0] reset_cycles = 3'd0;
  logic checking = 1'b0;

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      if (reset_cycles == 3'd2) begin
        checking <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else begin
      reset_cycles <= 3'd0;
    end
  end

  // An address phase for this slave sampled in one of these wait states would
  // be dropped. Only that is checked, because a bus reset may raise hready in a
  // wait state while the master drives IDLE.
  always_ff @(posedge fclk) begin
    if (rst_n && checking) begin
      assert (hreadyout | !address_valid);
    end
  end

  // data phase
  assign in_reset       = !compute_rst_n;
  assign start_request  = start_wait & hwdata[0];
  assign start_refused  = start_request & (busy | in_reset | (k_words == 7'd0) | (k_words > 7'd64) | (buffers == 8'd0));
  assign start_accepted = start_request & !start_refused;
  assign status_write   = write_ok & (data_register == STATUS);

  // job registers
  always_comb begin
    k_words_next = k_words;
    buffers_next = buffers;
    if (write_ok & (data_register == K_WORDS)) begin
      k_words_next = hwdata[6:0];
    end
    if (write_ok & (data_register == BUFFERS)) begin
      buffers_next = hwdata[7:0];
    end
  end

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      k_words <= 7'd64;
      buffers <= 8'd1;
    end else begin
      k_words <= k_words_next;
      buffers <= buffers_next;
    end
  end

  // crossing
  // Neither toggle changes on a reset of its own side. Each is cleared only
  // while its receiver is seen in reset, and each seen register follows its
  // synchronizer in every cycle, so an edge that a reset makes is absorbed and
  // never read. compute_rst_n is rst_n as seen here (IN_RESET), while
  // compute_seen_rst_n is the compute side's own reset register, synchronized.
  assign crossing_rst_n = rst_n & compute_rst_n;

  always_ff @(posedge fclk) begin
    fabric_rst_n <= crossing_rst_n;
  end

  // completion
  // The compute side clears done_toggle from the registered copy. Edges are
  // ignored until both copies are high, which keeps the ignored window as long
  // as the one that the compute side sees.
  stc_sync u_done_sync (
    .clk     (fclk),
    .clear_n (1'b1),
    .d       (done_toggle),
    .q       (done_sync)
  );

  always_ff @(posedge fclk) begin
    done_seen <= done_sync;
  end

  assign done_edge = crossing_rst_n & fabric_rst_n & (done_sync ^ done_seen);

  always_comb begin
    if (!crossing_rst_n) begin
      busy_next = 1'b0;
    end else if (start_accepted) begin
      busy_next = 1'b1;
    end else if (done_edge) begin
      busy_next = 1'b0;
    end else begin
      busy_next = busy;
    end
  end

  always_ff @(posedge fclk) begin
    if (!crossing_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // job start
  // a START accepted before the compute side is seen out of reset waits here
  // and crosses once it is
  assign start_release = crossing_rst_n & compute_seen_rst_n & (start_accepted | start_pending);

  always_ff @(posedge fclk) begin
    if (!crossing_rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= (start_accepted | start_pending) & !compute_seen_rst_n;
    end
  end

  always_ff @(posedge fclk) begin
    if (!compute_seen_rst_n) begin
      start_toggle <= 1'b0;
    end else if (start_release) begin
      start_toggle <= !start_toggle;
    end
  end

  // status
  always_comb begin
    done_next    = done;
    refused_next = refused;
    aborted_next = aborted;
    jobs_next    = jobs;

    if (done_edge) begin
      done_next = 1'b1;
      jobs_next = jobs + 16'd1;
    end else if (start_accepted | (status_write & hwdata[1])) begin
      done_next = 1'b0;
    end

    if (start_refused) begin
      refused_next = 1'b1;
    end else if (start_accepted | (status_write & hwdata[2])) begin
      refused_next = 1'b0;
    end

    if (in_reset & busy) begin
      aborted_next = 1'b1;
    end else if (start_accepted | (status_write & hwdata[3])) begin
      aborted_next = 1'b0;
    end
  end

  always_ff @(posedge fclk) begin
    if (!rst_n) begin
      done    <= 1'b0;
      refused <= 1'b0;
      aborted <= 1'b0;
      jobs    <= '0;
    end else begin
      done    <= done_next;
      refused <= refused_next;
      aborted <= aborted_next;
      jobs    <= jobs_next;
    end
  end

  // read data
  // read data is taken from the next register values, so that a read right
  // after a write returns what was written
  always_ff @(posedge fclk) begin
    if (address_valid & !hwrite) begin
      case (haddr[4:2])
        K_WORDS: hrdata <= {25'd0, k_words_next};
        BUFFERS: hrdata <= {24'd0, buffers_next};
        STATUS:  hrdata <= {27'd0, in_reset, aborted_next, refused_next, done_next, busy_next};
        JOBS:    hrdata <= {16'd0, jobs_next};
        default: hrdata <= '0;
      endcase
    end
  end

endmodule
