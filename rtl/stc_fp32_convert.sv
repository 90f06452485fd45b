module stc_fp32_convert (
  input  logic        count_clk,
  input  logic        shift_clk,
  input  logic        in_nan,
  input  logic [48:0] in_sum,
  output logic [31:0] out_word
);

  logic [47:0] magnitude;
  logic [47:0] reversed;
  logic        zero;
  logic [5:0]  leading;
  logic [5:0]  trailing;

  logic        held_sign;
  logic        held_nan;
  logic        held_zero;
  logic [47:0] held_magnitude;
  logic [5:0]  held_leading;
  logic [5:0]  held_trailing;

  logic [46:0] normal;
  logic        sticky;
  logic [7:0]  exponent;

  logic        shifted_sign;
  logic [30:0] shifted_word;
  logic        shifted_round;

  logic [47:0] lower_zero;

  // or of every lower bit, in log depth
  function automatic logic [47:0] lower_or(input logic [47:0] x);
    logic [47:0] span;
    span = x;
    for (int step = 1; step < 48; step *= 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  // leading zeros as a tree, with an all-zero flag on top
  function automatic logic [6:0] leading_zeros(input logic [63:0] x);
    logic [31:0] zero2;
    logic [31:0] count2;
    logic [15:0] zero4;
    logic [1:0]  count4 [16];
    logic [7:0]  zero8;
    logic [2:0]  count8 [8];
    logic [3:0]  zero16;
    logic [3:0]  count16 [4];
    logic [1:0]  zero32;
    logic [4:0]  count32 [2];

    for (int j = 0; j < 32; j++) begin
      zero2[j]  = ~(x[2*j+1] | x[2*j]);
      count2[j] = ~x[2*j+1];
    end

    for (int j = 0; j < 16; j++) begin
      zero4[j]  = zero2[2*j+1] & zero2[2*j];
      count4[j] = zero2[2*j+1] ? {1'b1, count2[2*j]} : {1'b0, count2[2*j+1]};
    end

    for (int j = 0; j < 8; j++) begin
      zero8[j]  = zero4[2*j+1] & zero4[2*j];
      count8[j] = zero4[2*j+1] ? {1'b1, count4[2*j]} : {1'b0, count4[2*j+1]};
    end

    for (int j = 0; j < 4; j++) begin
      zero16[j]  = zero8[2*j+1] & zero8[2*j];
      count16[j] = zero8[2*j+1] ? {1'b1, count8[2*j]} : {1'b0, count8[2*j+1]};
    end

    for (int j = 0; j < 2; j++) begin
      zero32[j]  = zero16[2*j+1] & zero16[2*j];
      count32[j] = zero16[2*j+1] ? {1'b1, count16[2*j]} : {1'b0, count16[2*j+1]};
    end

    return {zero32[1] & zero32[0], zero32[1] ? {1'b1, count32[0]} : {1'b0, count32[1]}};
  endfunction

  // magnitude
  // a negative sum is negated by flipping every bit above its lowest one. the
  // magnitude stays below 2^48, so bit 48 of the result is dropped.
  assign magnitude = in_sum[47:0] ^ ({48{in_sum[48]}} & lower_or(in_sum[47:0]));

  // leading and trailing zeros
  // negation keeps the lowest one in place, so the trailing count is taken
  // from the sum itself, in parallel with the negation.
  always_comb begin
    for (int k = 0; k < 48; k++) begin
      reversed[k] = in_sum[47-k];
    end
  end

  assign {zero, leading} = leading_zeros({magnitude, 16'b0});
  assign trailing        = 6'(leading_zeros({reversed, 16'b0}));

  always_ff @(posedge count_clk) begin
    held_sign      <= in_sum[48];
    held_nan       <= in_nan;
    held_zero      <= zero;
    held_magnitude <= magnitude;
    held_leading   <= leading;
    held_trailing  <= trailing;
  end

  // normalise
  // sticky is set when the lowest one lands below the guard bit, which the
  // two counts give without waiting for the shifter. bit 47 weighs 2^29, so
  // the biased exponent is 156 - leading.
  assign normal   = 47'(held_magnitude << held_leading);
  assign sticky   = ({1'b0, held_trailing} + {1'b0, held_leading}) < 7'd23;
  assign exponent = 8'd156 - {2'b0, held_leading};

  always_ff @(posedge shift_clk) begin
    if (held_nan) begin
      shifted_sign  <= 1'b0;
      shifted_word  <= 31'h7fc0_0000;
      shifted_round <= 1'b0;
    end else if (held_zero) begin
      shifted_sign  <= 1'b0;
      shifted_word  <= '0;
      shifted_round <= 1'b0;
    end else begin
      shifted_sign  <= held_sign;
      shifted_word  <= {exponent, normal[46:24]};
      shifted_round <= normal[23] & (normal[24] | sticky);
    end
  end

  // round to nearest even
  // exponent and fraction are incremented as one field, so a carry out of the
  // fraction raises the exponent.
  assign lower_zero = lower_or({17'b0, ~shifted_word});

  assign out_word = {shifted_sign, shifted_word ^ ({31{shifted_round}} & ~lower_zero[30:0])};

endmodule
