// Liberty describes this cell by a statetable, which read_liberty skips.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// The tile's clock gates are ICGx4DC since release 1.2, with the same pins
// and the same statetable.
module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// The top's clock gates are ICGx5 since release 1.3, with the same pins and
// the same statetable.
module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
