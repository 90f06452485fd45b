module stc_pruner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_buffer,
  input  logic [7:0]   in_addr,
  input  logic         in_half,
  input  logic         in_last,
  output logic         wr_en,
  output logic         wr_buffer,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_values,
  output logic [63:0]  wr_index,
  output logic         wr_last
);

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_buffer;
  logic [7:0]   beat_addr;
  logic         beat_half;
  logic         beat_last;

  logic [127:0] kept_values;
  logic [31:0]  kept_index;

  logic         pruned_clk;
  logic         pruned_valid;
  logic [127:0] pruned_values;
  logic [31:0]  pruned_index;
  logic         pruned_buffer;
  logic [7:0]   pruned_addr;
  logic         pruned_half;
  logic         pruned_last;

  logic         low_clk;
  logic         high_clk;
  logic [127:0] low_values;
  logic [31:0]  low_index;
  logic [127:0] high_values;
  logic [31:0]  high_index;

  // input register
  // It takes a beat through an enable on its data inputs, not behind a clock
  // gate: in_valid follows act_valid, which arrives late in the cycle, and a
  // gate's enable must settle a gate's setup time before the gate's clock,
  // which runs ahead of its registers' clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat_data   <= in_data;
      beat_buffer <= in_buffer;
      beat_addr   <= in_addr;
      beat_half   <= in_half;
      beat_last   <= in_last;
    end
  end

  // keep two of four per group
  function automatic logic [19:0] prune_group(input logic [31:0] group);
    logic [7:0] value [4];
    logic       ge01;
    logic       ge02;
    logic       ge03;
    logic       ge12;
    logic       ge13;
    logic       ge23;
    logic [3:0] keep;
    logic [1:0] first;
    logic [1:0] second;

    for (int k = 0; k < 4; k++) begin
      value[k] = group[8*k +: 8];
    end

    ge01 = value[0][6:0] >= value[1][6:0];
    ge02 = value[0][6:0] >= value[2][6:0];
    ge03 = value[0][6:0] >= value[3][6:0];
    ge12 = value[1][6:0] >= value[2][6:0];
    ge13 = value[1][6:0] >= value[3][6:0];
    ge23 = value[2][6:0] >= value[3][6:0];

    // a value is kept when it beats at least two of the other three
    keep[0] = (ge01 & ge02) | (ge01 & ge03) | (ge02 & ge03);
    keep[1] = (~ge01 & ge12) | (~ge01 & ge13) | (ge12 & ge13);
    keep[2] = (~ge02 & ~ge12) | (~ge02 & ge23) | (~ge12 & ge23);
    keep[3] = (~ge03 & ~ge13) | (~ge03 & ~ge23) | (~ge13 & ~ge23);

    if (keep[0]) begin
      first = 2'd0;
    end else if (keep[1]) begin
      first = 2'd1;
    end else begin
      first = 2'd2;
    end

    if (keep[3]) begin
      second = 2'd3;
    end else if (keep[2]) begin
      second = 2'd2;
    end else begin
      second = 2'd1;
    end

    return {second, first, value[second], value[first]};
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      {kept_index[4*g +: 4], kept_values[16*g +: 16]} = prune_group(beat_data[32*g +: 32]);
    end
  end

  // pruned half register
  stc_clock_gate u_pruned_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (pruned_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pruned_valid <= 1'b0;
    end else begin
      pruned_valid <= beat_valid;
    end
  end

  always_ff @(posedge pruned_clk) begin
    pruned_values <= kept_values;
    pruned_index  <= kept_index;
    pruned_buffer <= beat_buffer;
    pruned_addr   <= beat_addr;
    pruned_half   <= beat_half;
    pruned_last   <= beat_last;
  end

  // write register
  // The low half doubles as the holding register for the half-0 beat. It may
  // be overwritten in the same edge that writes the macro, which still
  // samples the old word.
  stc_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (pruned_valid & ~pruned_half),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  stc_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (pruned_valid & pruned_half),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= pruned_valid & pruned_half;
    end
  end

  always_ff @(posedge low_clk) begin
    low_values <= pruned_values;
    low_index  <= pruned_index;
  end

  always_ff @(posedge high_clk) begin
    high_values <= pruned_values;
    high_index  <= pruned_index;
    wr_buffer   <= pruned_buffer;
    wr_addr     <= pruned_addr;
    wr_last     <= pruned_last;
  end

  assign wr_values = {high_values, low_values};
  assign wr_index  = {high_index, low_index};

endmodule
