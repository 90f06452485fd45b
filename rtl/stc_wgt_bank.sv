module stc_wgt_bank (
  input  logic         clk,
  input  logic         wr_en,
  input  logic         wr_buffer,
  input  logic [7:0]   wr_addr,
  input  logic [1:0]   wr_part,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_buffer,
  input  logic [7:0]   rd_addr,
  output logic [511:0] rd_values,
  output logic [127:0] rd_index
);

  logic         write_en;
  logic         write_buffer;
  logic [7:0]   write_addr;
  logic [1:0]   write_part;
  logic [255:0] write_data;

  logic [2:0]   write [2];
  logic [2:0]   enable [2];
  logic [7:0]   addr [2][3];
  logic [511:0] values [2];
  logic [127:0] index [2];
  logic         read_buffer;

  // write register
  // write_en has no reset because it follows wr_en, which the sequencer
  // holds low in reset, so it is clear one edge after the sequencer is.
  always_ff @(posedge clk) begin
    write_en     <= wr_en;
    write_buffer <= wr_buffer;
    write_addr   <= wr_addr;
    write_part   <= wr_part;
    write_data   <= wr_data;
  end

  // macros per buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar m = 0; m < 3; m++) begin : g_macro
      assign write[b][m]  = write_en & (write_buffer == b[0]) & (write_part == m[1:0]);
      assign enable[b][m] = write[b][m] | (rd_en & (rd_buffer == b[0]));
      assign addr[b][m]   = write[b][m] ? write_addr : rd_addr;
    end

    stc_sram_256x256 u_values_low (
      .clk   (clk),
      .ce    (enable[b][0]),
      .we    (write[b][0]),
      .addr  (addr[b][0]),
      .wdata (write_data),
      .rdata (values[b][255:0])
    );

    stc_sram_256x256 u_values_high (
      .clk   (clk),
      .ce    (enable[b][1]),
      .we    (write[b][1]),
      .addr  (addr[b][1]),
      .wdata (write_data),
      .rdata (values[b][511:256])
    );

    stc_sram_256x128 u_index (
      .clk   (clk),
      .ce    (enable[b][2]),
      .we    (write[b][2]),
      .addr  (addr[b][2]),
      .wdata (write_data[127:0]),
      .rdata (index[b])
    );
  end

  // read select
  always_ff @(posedge clk) begin
    read_buffer <= rd_buffer;
  end

  assign rd_values = values[read_buffer];
  assign rd_index  = index[read_buffer];

endmodule
