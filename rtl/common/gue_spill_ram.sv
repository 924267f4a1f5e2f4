// Single-port RAM of 256 words by 128 bits built from two 64-bit macros side by side.
module gue_spill_ram (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  fakeram_256x64 u_mem_lo (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wr_data[63:0]),
    .rd_out (rd_data[63:0])
  );

  fakeram_256x64 u_mem_hi (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wr_data[127:64]),
    .rd_out (rd_data[127:64])
  );

endmodule
