`timescale 1ns/1ps

module stc_top_tb;

  localparam int LANES = 5;
  localparam int ACT_DEPTH = 4096;
  localparam int WGT_DEPTH = 4096;
  localparam int RES_DEPTH = 1024;
  localparam int ENTRY_CYCLES = 5;
  localparam int MAX_FAILURES = 8;
  localparam real FCLK_PERIOD = 2.0;
  localparam real RESET_NS = 17.4;
  localparam real SETTLE = 0.1;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] K_WORDS = 12'h004;
  localparam logic [11:0] BUFFERS = 12'h008;
  localparam logic [11:0] STATUS = 12'h00c;
  localparam logic [11:0] JOBS = 12'h010;
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int REFUSED = 2;
  localparam int ABORTED = 3;
  localparam int IN_RESET = 4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANS = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  logic         clk = 0;
  logic         fclk = 0;
  logic         rst_n = 0;
  logic         frst_n = 0;
  logic         act_valid = 0;
  logic [255:0] act_data = '0;
  logic         act_ready;
  logic         wgt_valid = 0;
  logic [255:0] wgt_data = '0;
  logic         wgt_ready;
  logic         res_valid;
  logic         res_ready = 0;
  logic [127:0] res_data;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = WORD;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // another slave on the bus can hold hready low, and a bus in reset holds it high
  logic foreign_wait = 0;
  logic bus_reset = 0;
  assign ahb_hready = bus_reset || (ahb_hreadyout && !foreign_wait);

  stc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .act_valid     (act_valid),
    .act_ready     (act_ready),
    .act_data      (act_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // a run may change either period between jobs, so both generators read a variable
  real period_ns = 0.889;
  real nominal_period_ns;
  real fclk_period = FCLK_PERIOD;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    nominal_period_ns = period_ns;
    #0.05;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #0.37;
    forever #(fclk_period / 2.0) fclk = !fclk;
  end

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failures++;
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL after %0d failures", failures);
      $finish;
    end
  endfunction

  real watchdog_ns = 100000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $finish;
      end
    end
  end

  // case files
  logic [31:0]  job [8];
  logic [255:0] act_mem [ACT_DEPTH];
  logic [255:0] wgt_mem [WGT_DEPTH];
  logic [127:0] res_mem [RES_DEPTH];
  int           k_words;
  int           buffers;
  string        case_name;

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    logic [255:0] marker = {8{32'hdeadbeef}};
    case_name = name;
    for (int i = 0; i < 8; i++) job[i] = 32'hdeadbeef;
    $readmemh({folder, "job.hex"}, job);
    if (job[6] != LANES || job[7] != 0) fail($sformatf("%s: job.hex is missing or malformed", name));
    k_words = job[0];
    buffers = job[1];
    if (job[2] != 8 * k_words * buffers || job[3] != 12 * k_words * buffers || job[4] != 128 * buffers
        || job[2] >= ACT_DEPTH || job[3] >= WGT_DEPTH || job[4] >= RES_DEPTH)
      fail($sformatf("%s: beat counts %0d %0d %0d do not fit K_WORDS %0d BUFFERS %0d",
                     name, job[2], job[3], job[4], k_words, buffers));

    // markers on the last entry and the one past it catch a short or long file
    act_mem[job[2] - 1] = marker;
    act_mem[job[2]] = marker;
    wgt_mem[job[3] - 1] = marker;
    wgt_mem[job[3]] = marker;
    res_mem[job[4] - 1] = marker[127:0];
    res_mem[job[4]] = marker[127:0];
    $readmemh({folder, "act.hex"}, act_mem);
    $readmemh({folder, "wgt.hex"}, wgt_mem);
    $readmemh({folder, "res.hex"}, res_mem);
    if (act_mem[job[2] - 1] == marker || act_mem[job[2]] != marker
        || wgt_mem[job[3] - 1] == marker || wgt_mem[job[3]] != marker
        || res_mem[job[4] - 1] == marker[127:0] || res_mem[job[4]] != marker[127:0])
      fail($sformatf("%s: a beat file does not hold the counts in job.hex", name));
  endtask

  // port monitor
  longint cycle = 0;
  int     reset_age = 0;
  bit     judging = 0;
  bit     act_allow = 0;
  bit     wgt_allow = 0;
  bit     res_allow = 0;
  int     act_total = 0;
  int     act_taken = 0;
  int     wgt_total = 0;
  int     wgt_taken = 0;
  int     res_total = 0;
  int     res_taken = 0;
  int     act_first = 0;
  int     wgt_first = 0;
  longint act_first_cycle = 0;
  longint wgt_first_cycle = 0;
  longint last_result_cycle = 0;
  longint tile_first_cycle [RES_DEPTH / 8];
  longint tile_last_cycle [RES_DEPTH / 8];

  always @(posedge clk) begin
    cycle++;
    reset_age = (!rst_n || !frst_n) ? reset_age + 1 : 0;

    // the compute side enters reset at the fourth edge after a reset falls,
    // so a beat may still be taken at that edge and the ports are quiet from the fifth
    if (reset_age >= ENTRY_CYCLES) begin
      judging = 1;
      act_allow = 0;
      wgt_allow = 0;
      res_allow = 0;
    end

    if (judging) begin
      if (act_ready !== 1'b0 && !act_allow) fail("act_ready high with no activation beat owed");
      if (wgt_ready !== 1'b0 && !wgt_allow) fail("wgt_ready high with no weight beat owed");
      if (res_valid !== 1'b0 && !res_allow) fail("res_valid high with no result owed");

      if (act_valid && act_ready && act_allow) begin
        act_taken++;
        if (act_taken == act_first) act_first_cycle = cycle;
        if (act_taken == act_total) act_allow = 0;
      end

      if (wgt_valid && wgt_ready && wgt_allow) begin
        wgt_taken++;
        if (wgt_taken == wgt_first) wgt_first_cycle = cycle;
        if (wgt_taken == wgt_total) wgt_allow = 0;
      end

      if (res_valid && res_ready && res_allow) begin
        if (res_data !== res_mem[res_taken]) begin
          $display("%s: result beat %0d expected %032h received %032h",
                   case_name, res_taken, res_mem[res_taken], res_data);
          fail("result mismatch");
        end
        if (res_taken % 8 == 0) tile_first_cycle[res_taken / 8] = cycle;
        if (res_taken % 8 == 7) tile_last_cycle[res_taken / 8] = cycle;
        res_taken++;
        if (res_taken == res_total) begin
          res_allow = 0;
          last_result_cycle = cycle;
        end
      end
    end
  end

  // fill drivers
  bit fill_enable = 0;
  int act_rate = 100;
  int wgt_rate = 100;
  int act_shown = -1;
  int wgt_shown = -1;

  always @(posedge clk) begin
    #(SETTLE);
    if (act_valid && act_shown == act_taken && fill_enable) begin
      // held until taken
    end else if (fill_enable && act_taken < act_total && $urandom_range(99) < act_rate) begin
      act_valid = 1;
      act_data = act_mem[act_taken];
      act_shown = act_taken;
    end else begin
      act_valid = 0;
      act_data = {8{$urandom}};
    end
  end

  always @(posedge clk) begin
    #(SETTLE);
    if (wgt_valid && wgt_shown == wgt_taken && fill_enable) begin
      // held until taken
    end else if (fill_enable && wgt_taken < wgt_total && $urandom_range(99) < wgt_rate) begin
      wgt_valid = 1;
      wgt_data = wgt_mem[wgt_taken];
      wgt_shown = wgt_taken;
    end else begin
      wgt_valid = 0;
      wgt_data = {8{$urandom}};
    end
  end

  // fill ports while no START has been taken
  bit idle_watch = 0;
  int idle_ready = 0;
  int idle_taken = 0;

  always @(posedge clk) begin
    if (idle_watch && (act_ready === 1'b1 || wgt_ready === 1'b1)) begin
      idle_ready++;
      if (act_valid && act_ready) idle_taken++;
      if (wgt_valid && wgt_ready) idle_taken++;
    end
  end

  // result port
  int res_rate = 100;
  bit res_hold = 0;

  always @(posedge clk) begin
    #(SETTLE);
    res_ready = !res_hold && $urandom_range(99) < res_rate;
  end

  // fabric port while frst_n is low
  int fabric_reset_age = 0;

  always @(posedge fclk) begin
    fabric_reset_age = frst_n ? 0 : fabric_reset_age + 1;
    if (judging && fabric_reset_age >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB-Lite port answers during frst_n");
  end

  // registered AHB-Lite outputs move only at an fclk edge
  realtime fclk_edge_time = 0.0;

  always @(posedge fclk) fclk_edge_time = $realtime;

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (judging && frst_n === 1'b1 && $realtime - fclk_edge_time > 0.001)
      fail($sformatf("AHB-Lite output changed %0.3f ns after the fclk edge", $realtime - fclk_edge_time));
  end

  // AHB-Lite master
  logic [11:0] seq_addr [8];
  logic        seq_write [8];
  logic [2:0]  seq_size [8];
  logic [1:0]  seq_trans [8];
  logic        seq_sel [8];
  logic [31:0] seq_wdata [8];
  logic [31:0] seq_rdata [8];
  logic        seq_error [8];
  int          seq_count = 0;

  function automatic void seq_add(input logic [11:0] address, input logic write, input logic [31:0] data,
                                  input logic [2:0] size = WORD, input logic [1:0] trans = NONSEQ,
                                  input logic select = 1);
    seq_addr[seq_count] = address;
    seq_write[seq_count] = write;
    seq_wdata[seq_count] = data;
    seq_size[seq_count] = size;
    seq_trans[seq_count] = trans;
    seq_sel[seq_count] = select;
    seq_count++;
  endfunction

  task automatic bus_address(input int index);
    if (index < 0) begin
      ahb_hsel = 0;
      ahb_htrans = IDLE;
      ahb_haddr = 12'(($urandom) & 12'hffc);
      ahb_hwrite = $urandom_range(1);
    end else begin
      ahb_hsel = seq_sel[index];
      ahb_htrans = seq_trans[index];
      ahb_haddr = seq_addr[index];
      ahb_hwrite = seq_write[index];
      ahb_hsize = seq_size[index];
    end
  endtask

  // data phase of the transfer on the bus
  int data_index = -1;
  bit data_waits = 0;
  bit data_error_head = 0;
  bit data_opened = 0;

  // the ports open when a START is judged, a cycle ahead of its OKAY, because
  // the compute side may take the START before the response reaches the bus
  bit start_opens = 0;

  // an illegal size at CTRL is no register write and gets its ERROR at once
  function automatic void data_start(input int index);
    data_index = index;
    data_waits = seq_write[index] && seq_addr[index][11:2] == 0 && seq_size[index] == WORD;
    data_error_head = 0;
    data_opened = 0;
  endfunction

  // returns 1 at the fclk edge that ends the data phase
  function automatic bit data_edge();
    string name = $sformatf("AHB-Lite %s at 0x%03h", seq_write[data_index] ? "write" : "read",
                            seq_addr[data_index]);
    if (data_waits) begin
      data_waits = 0;
      if (start_opens && seq_wdata[data_index][0]) begin
        open_ports();
        start_opens = 0;
        data_opened = 1;
      end
      if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) return 0;
      fail($sformatf("%s: CTRL write without its wait state", name));
    end

    if (data_error_head) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        fail($sformatf("%s: ERROR must take exactly two cycles", name));
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      data_error_head = 1;
      return 0;
    end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("%s: hreadyout %b hresp %b is neither OKAY nor the first ERROR cycle",
                     name, ahb_hreadyout, ahb_hresp));
    end

    // the master follows hreadyout even after a failure, to stay in step with the slave
    if (ahb_hreadyout !== 1'b1) return 0;
    seq_error[data_index] = data_error_head || ahb_hresp;
    seq_rdata[data_index] = ahb_hrdata;
    if (data_opened && seq_error[data_index]) close_ports();
    data_index = -1;
    return 1;
  endfunction

  task automatic data_finish();
    do @(posedge fclk); while (!data_edge());
  endtask

  function automatic void expect_idle_response(input string where);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB-Lite hreadyout %b hresp %b %s", ahb_hreadyout, ahb_hresp, where));
  endfunction

  // transfers back to back; the task returns just after the last data phase
  task automatic seq_run();
    int next = 0;
    @(posedge fclk);
    #(SETTLE);
    bus_address(0);
    data_index = -1;
    while (next < seq_count || data_index >= 0) begin
      @(posedge fclk);
      if (data_index >= 0) void'(data_edge());
      else expect_idle_response("with no transfer of its own");
      if (next < seq_count && ahb_hready) begin
        if (seq_sel[next] && seq_trans[next][1]) begin
          data_start(next);
        end else begin
          seq_error[next] = 0;
          seq_rdata[next] = '0;
        end
        next++;
      end
      #(SETTLE);
      if (data_index >= 0) ahb_hwdata = seq_wdata[data_index];
      else ahb_hwdata = $urandom;
      bus_address(next < seq_count ? next : -1);
    end
    seq_count = 0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                           input logic [2:0] size = WORD);
    seq_add(address, 1, data, size);
    seq_run();
    if (seq_error[0] != expect_error)
      fail($sformatf("write 0x%08h to 0x%03h (size %0d): expected %s", data, address, size,
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0,
                          input logic [2:0] size = WORD);
    seq_add(address, 0, 0, size);
    seq_run();
    data = seq_rdata[0];
    if (seq_error[0] != expect_error)
      fail($sformatf("read of 0x%03h (size %0d): expected %s", address, size, expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hffffffff);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask));
  endtask

  task automatic expect_status(input logic [4:0] expected, input logic [4:0] mask = 5'h1f);
    expect_read(STATUS, {27'd0, expected}, {27'd0, mask});
  endtask

  // status polling, then START in the cycle after IN_RESET reads 0
  task automatic poll_then_start(output logic [31:0] status, output bit start_error);
    int polls = 0;
    bit pending = 0;
    bit found = 0;
    seq_add(STATUS, 0, 0);
    @(posedge fclk);
    #(SETTLE);
    bus_address(0);
    while (!found) begin
      @(posedge fclk);
      if (pending) begin
        if (!ahb_hreadyout || ahb_hresp) fail("STATUS read while polling was not OKAY");
        if (!ahb_hrdata[IN_RESET]) begin
          found = 1;
          status = ahb_hrdata;
        end
      end
      pending = 1;
      polls++;
      if (polls > 200) begin
        fail("IN_RESET never cleared");
        found = 1;
        status = ahb_hrdata;
      end
      #(SETTLE);
    end
    seq_count = 0;

    seq_add(CTRL, 1, 1);
    bus_address(0);
    @(posedge fclk);
    if (!ahb_hreadyout || ahb_hresp) fail("STATUS read while polling was not OKAY");
    data_start(0);
    #(SETTLE);
    ahb_hwdata = 1;
    bus_address(-1);
    data_finish();
    start_error = seq_error[0];
    seq_count = 0;
    #(SETTLE);
    ahb_hwdata = $urandom;
  endtask

  // jobs
  int jobs_expected = 0;

  task automatic arm_fill();
    @(posedge clk);
    #(SETTLE / 2);
    act_total = job[2];
    wgt_total = job[3];
    act_taken = 0;
    wgt_taken = 0;
    act_shown = -1;
    wgt_shown = -1;
    act_first = 8 * k_words;
    wgt_first = 12 * k_words;
    fill_enable = 1;
  endtask

  task automatic arm_results();
    res_total = job[4];
    res_taken = 0;
  endtask

  task automatic program_job();
    ahb_write(K_WORDS, k_words);
    ahb_write(BUFFERS, buffers);
  endtask

  function automatic void open_ports();
    act_allow = 1;
    wgt_allow = 1;
    res_allow = 1;
  endfunction

  function automatic void close_ports();
    act_allow = 0;
    wgt_allow = 0;
    res_allow = 0;
  endfunction

  // START with a STATUS read in its data phase
  task automatic start_job();
    arm_results();
    seq_add(CTRL, 1, 1);
    seq_add(STATUS, 0, 0);
    start_opens = 1;
    seq_run();
    if (seq_error[0]) fail("START refused");
    if (seq_rdata[1][4:0] !== 5'b00001)
      fail($sformatf("STATUS 0x%02h right after START, expected BUSY alone", seq_rdata[1][4:0]));
  endtask

  task automatic wait_job(input int limit_cycles = 30000);
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge clk);
      if (res_taken == res_total && act_taken == act_total && wgt_taken == wgt_total) break;
    end
    if (res_taken != res_total || act_taken != act_total || wgt_taken != wgt_total)
      fail($sformatf("%s: job stuck with %0d/%0d activation, %0d/%0d weight and %0d/%0d result beats",
                     case_name, act_taken, act_total, wgt_taken, wgt_total, res_taken, res_total));
  endtask

  task automatic finish_job(input logic [4:0] expected = 5'b00010);
    logic [31:0] value = '1;
    for (int i = 0; i < 40 && value[BUSY]; i++) ahb_read(STATUS, value);
    if (value[4:0] !== expected)
      fail($sformatf("STATUS 0x%02h after the job, expected 0x%02h", value[4:0], expected));
    jobs_expected++;
    expect_read(JOBS, jobs_expected);
    fill_enable = 0;
  endtask

  task automatic run_job(input int limit_cycles = 30000);
    program_job();
    arm_fill();
    start_job();
    wait_job(limit_cycles);
    finish_job();
  endtask

  // drop the bench's view of a job that a reset has ended
  task automatic drop_job();
    fill_enable = 0;
    act_total = act_taken;
    wgt_total = wgt_taken;
    res_total = res_taken;
  endtask

  // resets
  task automatic reset_pulse(input bit compute, input bit fabric, input real length = RESET_NS);
    if (compute) rst_n = 0;
    if (fabric) frst_n = 0;
    #(length);
    if (compute) rst_n = 1;
    if (fabric) frst_n = 1;
  endtask

  task automatic wait_out_of_reset();
    logic [31:0] value = '1;
    for (int i = 0; i < 100 && value[IN_RESET]; i++) ahb_read(STATUS, value);
    if (value[IN_RESET]) fail("IN_RESET never cleared");
  endtask

  task automatic power_on(input real length = 30.0);
    reset_pulse(1, 1, length);
    wait_out_of_reset();
    expect_read(K_WORDS, 64);
    expect_read(BUFFERS, 1);
    expect_status(5'b00000);
    expect_read(JOBS, 0);
    expect_read(CTRL, 0);
    jobs_expected = 0;
  endtask

  task automatic wait_results(input int count);
    for (int i = 0; i < 100000 && res_taken < count; i++) @(posedge clk);
    if (res_taken < count) fail($sformatf("%s: only %0d result beats arrived", case_name, res_taken));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fclk(input int count);
    repeat (count) @(posedge fclk);
  endtask

  // sustained rate
  // the window runs from the last beat of output tile 1 to the job's last beat, which
  // leaves out the pipeline fill, and holds an even number of tiles, so a rate that
  // alternates between the drain's two tile slots is taken whole
  function automatic longint steady_permille();
    int tiles = res_total / 8;
    longint window = tile_last_cycle[tiles - 1] - tile_last_cycle[1];
    return 1000 * longint'(k_words) * longint'(tiles - 2) / window;
  endfunction

  function automatic longint check_steady_rate(input longint lowest);
    int tiles = res_total / 8;
    longint permille = steady_permille();
    $display("%s: K_WORDS %0d, %0d steps in %0d cycles from the last beat of output tile 1 to that of tile %0d, %0d per 1000",
             case_name, k_words, k_words * (tiles - 2), tile_last_cycle[tiles - 1] - tile_last_cycle[1],
             tiles - 1, permille);
    if (permille < 950)
      fail($sformatf("%s: sustained rate %0d steps per 1000 cycles at K_WORDS %0d is below 950",
                     case_name, permille, k_words));
    return permille < lowest ? permille : lowest;
  endfunction

  // workload
  task automatic test_workload();
    longint window;
    longint steps;
    longint permille;
    longint lowest;
    string rates [5] = '{"rate8", "rate16", "rate24", "rate32", "rate48"};
    watchdog_ns = 80000.0;
    power_on();
    load_case("workload");
    run_job();
    window = last_result_cycle - (act_first_cycle > wgt_first_cycle ? act_first_cycle : wgt_first_cycle);
    steps = 16 * k_words * buffers;
    permille = 1000 * steps / window;
    $display("workload: %0d steps in %0d cycles from the first buffer filled to the last result, %0d per 1000",
             steps, window, permille);
    if (permille < 950) fail($sformatf("sustained rate %0d steps per 1000 cycles is below 950", permille));
    lowest = check_steady_rate(permille);

    foreach (rates[i]) begin
      load_case(rates[i]);
      run_job();
      lowest = check_steady_rate(lowest);
    end
    $display("FIGURE cycles %0d", window);
    $display("FIGURE sustained_permille %0d", lowest);

    // the sign-off mutants run this test alone, so a fully matched job with
    // weight NaNs follows, which random 2:4 data almost never gives
    load_case("leftover");
    run_job();
    check_interval(1);
  endtask

  // steady output tile interval
  task automatic check_interval(input bit report_rates);
    int tiles = res_total / 8;
    int interval = job[5];
    int measured;
    int slots;
    if (interval == 0) fail($sformatf("%s: job.hex gives no interval", case_name));
    for (int t = 3; t < tiles; t++) begin
      measured = int'(tile_first_cycle[t] - tile_first_cycle[t - 1]);
      if (measured != interval)
        fail($sformatf("%s: output tile %0d started %0d cycles after tile %0d, expected %0d",
                       case_name, t, measured, t - 1, interval));
    end
    measured = int'(tile_first_cycle[tiles - 1] - tile_first_cycle[2]);
    slots = tiles - 3;
    $display("%s: %0d output tiles, %0d cycles from tile 2 to tile %0d, %0d cycles per tile",
             case_name, tiles, measured, tiles - 1, measured / slots);
    if (measured != slots * interval) fail($sformatf("%s: job interval is not %0d", case_name, interval));
    if (report_rates) begin
      // exactly LANES products per cycle leaves only the last lane group of a tile part full
      $display("%s: within an output tile %0d steps in %0d cycles, LANES/8 is %0d/8",
               case_name, k_words, measured / slots, LANES);
      $display("%s: rate over the job %0d/%0d steps per cycle, expected %0d/%0d",
               case_name, k_words * slots, measured, k_words, (8 * k_words + LANES - 1) / LANES);
      if (!(8 * k_words <= LANES * (measured / slots) && LANES * (measured / slots) < 8 * k_words + LANES))
        fail($sformatf("%s: rate within an output tile is not LANES/8", case_name));
      if (measured / slots != (8 * k_words + LANES - 1) / LANES)
        fail($sformatf("%s: rate over the job is not K_WORDS / ceil(8 K_WORDS / LANES)", case_name));
    end
  endtask

  // every output tile interval from tile 2 on, at first and at last beats
  task automatic check_period(input string rule);
    int tiles = res_total / 8;
    int interval = job[5];
    int misses = 0;
    int first_gap;
    int last_gap;
    string first_gaps = "";
    string last_gaps = "";
    for (int t = 3; t < tiles; t++) begin
      first_gap = int'(tile_first_cycle[t] - tile_first_cycle[t - 1]);
      last_gap = int'(tile_last_cycle[t] - tile_last_cycle[t - 1]);
      first_gaps = {first_gaps, $sformatf(" %0d", first_gap)};
      last_gaps = {last_gaps, $sformatf(" %0d", last_gap)};
      if (first_gap != interval || last_gap != interval) misses++;
    end
    $display("%s: output tiles apart at first beats%s", case_name, first_gaps);
    $display("%s: output tiles apart at last beats%s", case_name, last_gaps);
    if (misses > 0)
      fail($sformatf("%s: %0d of %0d output tile intervals at K_WORDS %0d are not %0d cycles (%s)",
                     case_name, misses, tiles - 3, k_words, interval, rule));
  endtask

  // result port held and released while results leave at one beat a cycle
  task automatic held_result_job();
    int held_at;
    program_job();
    arm_fill();
    start_job();
    wait_results(20);
    res_hold = 1;
    wait_clk(2);
    held_at = res_taken;
    wait_clk(100);
    if (res_taken != held_at) fail($sformatf("%s: result beats taken while res_ready was low", case_name));
    res_hold = 0;
    stall_pattern(6, 3, 30);
    res_rate = 100;
    wait_job();
    finish_job();
  endtask

  task automatic test_matched();
    string periods [3] = '{"matched5", "matched8", "matched16"};
    watchdog_ns = 30000.0;
    power_on();
    load_case("matched40");
    run_job();
    check_interval(1);
    load_case("matched64");
    run_job();
    check_interval(1);

    foreach (periods[i]) begin
      load_case(periods[i]);
      run_job();
      check_period("the longer of ceil(8 K_WORDS / LANES) and eight cycles");
    end
    load_case("matched5");
    held_result_job();
  endtask

  task automatic test_lanes();
    watchdog_ns = 20000.0;
    power_on();
    load_case("lanes");
    if (job[5] != k_words) fail("lanes: interval in job.hex is not K_WORDS");
    run_job();
    check_interval(0);
    load_case("lanes16");
    if (job[5] != k_words) fail("lanes16: interval in job.hex is not K_WORDS");
    run_job();
    check_period("K_WORDS cycles with five matches per PE and step");
  endtask

  task automatic test_special();
    watchdog_ns = 20000.0;
    power_on();
    load_case("special");
    run_job();
    load_case("maxmag");
    run_job();
  endtask

  // result port stalled in stretches
  task automatic stall_pattern(input int rounds, input int low_min, input int low_max);
    for (int i = 0; i < rounds && res_taken < res_total; i++) begin
      res_hold = 1;
      wait_clk($urandom_range(low_max, low_min));
      res_hold = 0;
      res_rate = $urandom_range(80, 20);
      wait_clk($urandom_range(200, 30));
    end
    res_hold = 0;
  endtask

  task automatic test_short();
    logic [31:0] value;
    watchdog_ns = 40000.0;
    power_on();
    load_case("short");
    act_rate = 70;
    wgt_rate = 80;
    program_job();
    arm_fill();
    res_hold = 1;
    start_job();
    wait_clk(300);
    ahb_read(STATUS, value);
    if (value[4:0] !== 5'b00001) fail("short: job not BUSY while the result port is held");
    if (res_taken != 0) fail("short: result taken while res_ready was low");
    stall_pattern(12, 50, 400);
    res_rate = 100;
    wait_job();
    finish_job();

    // output tiles at the pace of the result chain, with the step FIFOs of
    // tile column 3 full
    act_rate = 100;
    wgt_rate = 100;
    load_case("chain");
    run_job();
  endtask

  task automatic test_backpressure();
    int held_at;
    logic [31:0] value;
    watchdog_ns = 30000.0;
    power_on();
    load_case("backpressure");
    program_job();
    arm_fill();
    start_job();
    wait_results(24);
    res_hold = 1;

    // res_ready falls after the next edge, which may still take a beat
    wait_clk(2);
    held_at = res_taken;
    wait_clk(1000);
    ahb_read(STATUS, value);
    if (value[4:0] !== 5'b00001) fail("backpressure: job not BUSY while the result port is held");
    wait_clk(1000);
    if (res_taken != held_at) fail("backpressure: result beats taken while res_ready was low");
    res_hold = 0;
    res_rate = 40;
    wait_job();
    finish_job();
    res_rate = 100;
  endtask

  // refused and illegal accesses
  task automatic test_refused();
    logic [31:0] value;
    watchdog_ns = 20000.0;
    power_on();
    load_case("small");

    // beats presented with no job wait
    arm_fill();
    wait_clk(40);
    if (act_taken != 0 || wgt_taken != 0) fail("refused: fill beat taken before START");

    // illegal settings
    ahb_write(K_WORDS, 0);
    expect_read(K_WORDS, 0);
    ahb_write(CTRL, 1, 1);
    expect_status(5'b00100);
    ahb_write(K_WORDS, 65);
    expect_read(K_WORDS, 65);
    ahb_write(CTRL, 1, 1);
    ahb_write(K_WORDS, 32'hffff_ffc1);
    expect_read(K_WORDS, 32'h41);
    ahb_write(CTRL, 32'hffff_ffff, 1);
    ahb_write(K_WORDS, k_words);
    ahb_write(BUFFERS, 0);
    ahb_write(CTRL, 1, 1);
    ahb_write(BUFFERS, 32'h0000_0100);
    expect_read(BUFFERS, 0);
    ahb_write(CTRL, 1, 1);
    ahb_write(BUFFERS, 32'hffff_ffff);
    expect_read(BUFFERS, 32'hff);
    expect_status(5'b00100);

    // write one to clear
    ahb_write(STATUS, 0);
    expect_status(5'b00100);
    ahb_write(STATUS, 32'hffff_fffb);
    expect_status(5'b00100);
    ahb_write(STATUS, 32'h0000_0004);
    expect_status(5'b00000);

    // bad size, bad address, read-only and ignored transfers
    ahb_write(K_WORDS, 7, 1, 3'b000);
    ahb_write(K_WORDS, 7, 1, 3'b001);
    ahb_write(K_WORDS, 7, 1, 3'b011);
    ahb_read(K_WORDS, value, 1, 3'b000);
    expect_read(K_WORDS, k_words);
    ahb_write(CTRL, 1, 1, 3'b001);
    ahb_write(12'h014, 1, 1);
    ahb_read(12'h014, value, 1);
    ahb_read(12'hffc, value, 1);
    ahb_write(12'h800, 0, 1);
    ahb_write(JOBS, 32'h1234);
    expect_read(JOBS, 0);
    ahb_write(CTRL, 32'hffff_fffe);
    expect_read(CTRL, 0);
    seq_add(CTRL, 1, 1, WORD, NONSEQ, 0);
    seq_add(CTRL, 1, 1, WORD, BUSY_TRANS, 1);
    seq_add(CTRL, 1, 1, WORD, IDLE, 1);
    seq_add(BUFFERS, 1, 3, WORD, NONSEQ, 0);
    seq_run();
    expect_read(BUFFERS, 32'hff);
    expect_status(5'b00000);
    ahb_write(12'h00b, 3);
    expect_read(12'h009, 3);
    ahb_write(BUFFERS, 0);
    ahb_write(CTRL, 1, 1);
    ahb_write(BUFFERS, buffers);
    if (act_taken != 0 || wgt_taken != 0) fail("refused: fill beat taken after a refused START");

    // START as a SEQ transfer whose address phase another slave stretches
    res_hold = 1;
    arm_results();
    @(posedge fclk);
    #(SETTLE);
    foreign_wait = 1;
    start_opens = 1;
    seq_add(CTRL, 1, 1, WORD, SEQ);
    bus_address(0);
    repeat (2) begin
      @(posedge fclk);
      expect_idle_response("while another slave stretches the address phase");
    end
    #(SETTLE);
    foreign_wait = 0;
    @(posedge fclk);
    data_start(0);
    #(SETTLE);
    ahb_hwdata = 1;
    bus_address(-1);
    data_finish();
    seq_count = 0;
    if (seq_error[0]) fail("refused: START not OKAY");
    expect_status(5'b00001);

    // START and writes while BUSY
    ahb_write(CTRL, 1, 1);
    expect_status(5'b00101);
    ahb_write(K_WORDS, 5, 1);
    ahb_write(BUFFERS, 3, 1);
    ahb_write(CTRL, 0);
    expect_read(K_WORDS, k_words);
    expect_read(BUFFERS, buffers);
    ahb_write(STATUS, 32'h0000_0004);
    expect_status(5'b00001);
    ahb_write(CTRL, 1, 1);
    res_hold = 0;
    wait_job();
    finish_job(5'b00110);
    ahb_write(STATUS, 32'h0000_0004);
    expect_status(5'b00010);
    ahb_write(STATUS, 32'h0000_0002);
    expect_status(5'b00000);

    // a job after all that
    load_case("small3");
    run_job();
  endtask

  // compute reset in mid-job, then START as soon as IN_RESET clears
  task automatic compute_reset_mid_job(input int beats_before);
    logic [31:0] value;
    logic [31:0] status;
    bit start_error;
    bit seen_in_reset = 0;
    int jobs_before;
    ahb_read(JOBS, value);
    jobs_before = value;
    program_job();
    arm_fill();
    start_job();
    wait_results(beats_before);
    #($urandom_range(1999) / 1000.0);
    fork
      reset_pulse(1, 0);
      begin
        #0.01;
        while (!rst_n) begin
          ahb_read(STATUS, value);
          if (value[IN_RESET]) seen_in_reset = 1;
        end
      end
    join
    drop_job();
    arm_results();
    arm_fill();
    start_opens = 1;
    poll_then_start(status, start_error);
    if (!seen_in_reset) fail("IN_RESET did not read 1 during rst_n");
    if (status[4:0] !== 5'b01000)
      fail($sformatf("STATUS 0x%02h after the compute reset, expected ABORTED alone", status[4:0]));
    if (start_error) fail("START in the first cycle after IN_RESET cleared was refused");
    expect_read(K_WORDS, k_words);
    expect_read(BUFFERS, buffers);
    ahb_read(JOBS, value);
    jobs_expected = value;
    if (value != jobs_before) fail("JOBS changed by a compute reset");
    wait_job();
    finish_job();
  endtask

  task automatic test_reset_compute();
    logic [31:0] value;
    watchdog_ns = 60000.0;
    power_on();
    load_case("small3");
    run_job();
    compute_reset_mid_job(20);
    compute_reset_mid_job(150);

    // START while the compute side is in reset
    ahb_write(STATUS, 32'h0000_0002);
    fork
      reset_pulse(1, 0, 60.0);
      begin
        value = '0;
        while (!value[IN_RESET]) ahb_read(STATUS, value);
        ahb_write(CTRL, 1, 1);
        if (rst_n) fail("START during rst_n was judged too late to test");
      end
    join
    wait_out_of_reset();
    expect_status(5'b00100);
    ahb_write(STATUS, 32'h0000_0004);
    wait_clk(50);
    run_job();
    start_crossing(1, 0);
  endtask

  task automatic test_reset_fabric();
    watchdog_ns = 20000.0;
    power_on();
    load_case("small3");
    run_job();
    program_job();
    arm_fill();
    start_job();
    wait_results(60);
    #($urandom_range(1999) / 1000.0);
    reset_pulse(0, 1);
    drop_job();

    // first address phase at the fourth fclk edge after the rise
    wait_fclk(3);
    ahb_write(BUFFERS, buffers);
    expect_read(K_WORDS, 64);
    expect_read(BUFFERS, buffers);
    expect_read(JOBS, 0);
    wait_out_of_reset();
    expect_status(5'b00000);
    jobs_expected = 0;
    wait_clk(50);
    run_job();
    bus_reset_in_wait_state();
  endtask

  task automatic test_reset_both();
    watchdog_ns = 20000.0;
    power_on(RESET_NS);
    load_case("small");
    program_job();
    arm_fill();
    start_job();
    wait_results(50);
    #($urandom_range(1999) / 1000.0);
    reset_pulse(1, 1);
    drop_job();
    wait_out_of_reset();
    expect_read(K_WORDS, 64);
    expect_read(BUFFERS, 1);
    expect_status(5'b00000);
    expect_read(JOBS, 0);
    jobs_expected = 0;
    run_job();
  endtask

  // outcome of a START that met a compute reset
  task automatic settle_trial(input bit start_error, input bit must_start, input string trial);
    logic [31:0] value;
    wait_out_of_reset();
    ahb_read(STATUS, value);
    $display("%s: START %s, STATUS 0x%02h after the reset", trial, start_error ? "ERROR" : "OKAY", value[4:0]);
    if (start_error) begin
      if (must_start) fail($sformatf("%s: START judged before the compute side could be in reset got ERROR", trial));
      if (!value[REFUSED] || value[BUSY] || value[ABORTED])
        fail($sformatf("%s: STATUS 0x%02h after a refused START, expected REFUSED without BUSY or ABORTED",
                       trial, value[4:0]));
    end else if (value[4:0] !== 5'b01000) begin
      fail($sformatf("%s: STATUS 0x%02h after an accepted START, expected ABORTED alone", trial, value[4:0]));
    end
    ahb_write(STATUS, 32'h0000_000e);
    ahb_read(JOBS, value);
    jobs_expected = value;
    run_job();
  endtask

  task automatic test_reset_sweep();
    bit start_error;
    real fall;
    watchdog_ns = 60000.0;
    power_on();
    load_case("small");
    program_job();

    for (int offset = 0; offset <= 12; offset++) begin
      arm_fill();
      arm_results();
      seq_add(CTRL, 1, 1);
      start_opens = 1;
      seq_run();
      start_error = seq_error[0];
      if (start_error) fail($sformatf("reset_sweep: START at clk offset %0d refused", offset));
      wait_clk(offset);
      #(SETTLE);
      reset_pulse(1, 0);
      drop_job();
      settle_trial(start_error, 1, $sformatf("clk offset %0d", offset));
    end

    for (int shift = -3; shift <= 3; shift++) begin
      arm_fill();
      arm_results();
      @(posedge fclk);
      #(SETTLE);

      // address phase in fclk cycle 1 + max(shift, 0), the fall shift cycles earlier
      fall = (1 + (shift > 0 ? 0 : -shift)) * fclk_period - SETTLE + $urandom_range(1850, 150) / 1000.0;
      fork
        begin
          #(fall);
          reset_pulse(1, 0);
        end
        begin
          if (shift > 0) wait_fclk(shift);
          seq_add(CTRL, 1, 1);
          start_opens = 1;
          seq_run();
          start_error = seq_error[0];
        end
      join
      drop_job();

      // up to shift 0 the first data phase cycle begins less than 2 ns after the fall, before the
      // fourth clk edge at which the compute side enters reset, so the START must be accepted
      settle_trial(start_error, shift <= 0, $sformatf("fclk shift %0d", shift));
    end
  endtask

  // completion crossing, with the compute reset placed across one slow fclk cycle
  task automatic completion_crossing();
    logic [31:0] status;
    logic [31:0] jobs;
    real offset;
    int misses = 0;
    fclk_period = 5.0;
    for (int point = 0; point < 20; point++) begin
      // the shortest reset at these clocks is six cycles of each, 35.3 ns
      power_on(40.0);
      load_case("one_word");
      run_job();
      load_case("two_words");
      program_job();
      arm_fill();
      start_job();
      wait_clk(100);
      @(posedge fclk);
      offset = point * fclk_period / 20.0;
      #(offset);
      reset_pulse(1, 0, 36.0);
      drop_job();
      wait_fclk(4);
      wait_out_of_reset();
      ahb_read(STATUS, status);
      ahb_read(JOBS, jobs);
      $display("completion crossing: rst_n fell %0.2f ns after an fclk edge, STATUS 0x%02h, JOBS %0d",
               offset, status[4:0], jobs);
      if (status[4:0] !== 5'b01000 || jobs !== 1) misses++;
    end
    if (misses > 0)
      fail($sformatf("completion crossing: %0d of 20 compute resets in a job after a completed job left STATUS or JOBS wrong, expected ABORTED alone (0x08) and JOBS 1",
                     misses));
    fclk_period = FCLK_PERIOD;
  endtask

  // START crossing, with the next job's beats waiting on both fill ports and no START
  // written, and the reset placed across one slow clk cycle
  task automatic start_crossing(input bit compute, input bit fabric);
    string reset_name;
    real offset;
    int misses = 0;
    if (fabric) reset_name = "frst_n";
    else reset_name = "rst_n";
    @(posedge clk);
    period_ns = 8.0;
    for (int point = 0; point < 8; point++) begin
      load_case("one_word");
      run_job();
      load_case("small");
      idle_ready = 0;
      idle_taken = 0;
      idle_watch = 1;
      arm_fill();
      wait_clk(10);
      offset = point * period_ns / 8.0;
      #(offset);
      reset_pulse(compute, fabric, 72.0);
      wait_fclk(4);
      wait_out_of_reset();
      wait_clk(10);
      idle_watch = 0;
      fill_enable = 0;
      $display("START crossing: %s fell %0.2f ns after a clk edge at clk 8 ns, fill ready in %0d cycles, %0d beats taken",
               reset_name, offset, idle_ready, idle_taken);
      if (idle_ready > 0) misses++;

      // frst_n returns every register to its reset value, rst_n alone keeps DONE and JOBS
      if (fabric) begin
        expect_read(K_WORDS, 64);
        expect_read(BUFFERS, 1);
        expect_status(5'b00000);
        expect_read(JOBS, 0);
        jobs_expected = 0;
      end else begin
        expect_read(K_WORDS, 1);
        expect_read(BUFFERS, 1);
        expect_status(5'b00010);
        expect_read(JOBS, jobs_expected);
      end
    end
    if (misses > 0)
      fail($sformatf("START crossing: %0d of 8 %s resets with fill beats shown and no START raised act_ready or wgt_ready",
                     misses, reset_name));
    load_case("small");
    run_job();
    @(posedge clk);
    period_ns = nominal_period_ns;
  endtask

  // AHB-Lite bus reset in the wait state of a CTRL write, with a read waiting in its address phase
  task automatic bus_reset_in_wait_state();
    @(posedge fclk);
    #(SETTLE);
    ahb_hsel = 1;
    ahb_htrans = NONSEQ;
    ahb_haddr = CTRL;
    ahb_hwrite = 1;
    ahb_hsize = WORD;
    @(posedge fclk);
    #(SETTLE);
    ahb_hwdata = 0;
    ahb_haddr = K_WORDS;
    ahb_hwrite = 0;
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("bus reset: CTRL write shows hreadyout %b hresp %b, not its wait state",
                     ahb_hreadyout, ahb_hresp));
    #(0.5);
    frst_n = 0;
    bus_reset = 1;
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    #(RESET_NS);
    frst_n = 1;
    bus_reset = 0;

    // first address phase at the fourth fclk edge after the rise
    wait_fclk(3);
    expect_read(K_WORDS, 64);
    expect_read(BUFFERS, 1);
    expect_read(JOBS, 0);
    wait_out_of_reset();
    expect_status(5'b00000);
    jobs_expected = 0;
    load_case("small3");
    run_job();
  endtask

  task automatic test_reset_crossing();
    watchdog_ns = 80000.0;
    completion_crossing();
    power_on();
    start_crossing(0, 1);
  endtask

  // nothing left outstanding
  task automatic final_check();
    logic [31:0] value;
    wait_clk(60);
    if (act_taken != act_total || wgt_taken != wgt_total || res_taken != res_total)
      fail("beats left outstanding at the end");
    ahb_read(STATUS, value);
    if (value[BUSY] || value[IN_RESET]) fail($sformatf("STATUS 0x%02h at the end", value[4:0]));
    wait_clk(20);
    if (act_ready || wgt_ready || res_valid) fail("port still active at the end");
  endtask

  initial begin
    string test = "";
    if (!$value$plusargs("test=%s", test)) test = "";
    $display("stc_top_tb: test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload":       test_workload();
      "matched":        test_matched();
      "lanes":          test_lanes();
      "special":        test_special();
      "short":          test_short();
      "backpressure":   test_backpressure();
      "refused":        test_refused();
      "reset_compute":  test_reset_compute();
      "reset_fabric":   test_reset_fabric();
      "reset_both":     test_reset_both();
      "reset_sweep":    test_reset_sweep();
      "reset_crossing": test_reset_crossing();
      default:          fail($sformatf("unknown test '%s'", test));
    endcase
    final_check();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d failures", failures);
    $finish;
  end

endmodule
