`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.889;
  localparam real FCLK_PERIOD = 2.0;
  parameter real RESET_LENGTH = 17.4;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  logic         act_ready;
  logic         wgt_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [11:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(FCLK_PERIOD / 2) fclk = ~fclk;

  stc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fclk          (fclk),
    .frst_n        (frst_n),
    .act_valid     (1'b0),
    .act_ready     (act_ready),
    .act_data      ('0),
    .wgt_valid     (1'b0),
    .wgt_ready     (wgt_ready),
    .wgt_data      ('0),
    .res_valid     (res_valid),
    .res_ready     (1'b1),
    .res_data      (res_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int failures = 0;
  int checks = 0;

  task automatic judge(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("FAIL %-14s %b at %0t ps", name, value, $time);
    end
  endtask

  // both resets for the minimum length, then idle cycles
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    frst_n = 1'b1;
    $display("INFO resets released at %0.1f ns after %0.1f ns", $realtime, RESET_LENGTH);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      judge("act_ready", act_ready);
      judge("wgt_ready", wgt_ready);
      judge("res_valid", res_valid);
      judge("ahb_hreadyout", ahb_hreadyout);
      judge("ahb_hresp", ahb_hresp);
    end
    $display("%s control outputs: %0d samples over %0d clk cycles, %0d X or Z",
             failures ? "FAIL" : "PASS", checks, CHECK_CYCLES, failures);
    $display("four_state: %s", failures ? "failed" : "all passed");
    $finish;
  end

  // a hang is a failure, never a pass
  initial begin
    #(RESET_LENGTH + 10 * CHECK_CYCLES);
    $display("four_state: timed out");
    $fatal(1);
  end

endmodule
