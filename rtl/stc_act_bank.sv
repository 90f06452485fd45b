module stc_act_bank (
  input  logic         clk,
  input  logic         wr_en,
  input  logic         wr_buffer,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_values,
  input  logic [63:0]  wr_index,
  input  logic         rd_en,
  input  logic         rd_buffer,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_values,
  output logic [63:0]  rd_index
);

  logic [1:0]   write;
  logic [1:0]   enable;
  logic [7:0]   addr [2];
  logic [255:0] values [2];
  logic [63:0]  index [2];
  logic         read_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign write[b]  = wr_en & (wr_buffer == b[0]);
    assign enable[b] = write[b] | (rd_en & (rd_buffer == b[0]));
    assign addr[b]   = write[b] ? wr_addr : rd_addr;

    stc_sram_256x256 u_values (
      .clk   (clk),
      .ce    (enable[b]),
      .we    (write[b]),
      .addr  (addr[b]),
      .wdata (wr_values),
      .rdata (values[b])
    );

    stc_sram_256x64 u_index (
      .clk   (clk),
      .ce    (enable[b]),
      .we    (write[b]),
      .addr  (addr[b]),
      .wdata (wr_index),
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
