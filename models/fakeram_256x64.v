// Behavioural model of the 256 x 64 single-port RAM macro.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      // The read data is not defined after a write.
      mem[addr_in] <= wd_in;
      rd_out <= 64'bx;
    end else if (ce_in !== 1'b0) begin
      // An unknown enable, write enable or address may have written any row.
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= 64'bx;
      end
      rd_out <= 64'bx;
    end
  end

endmodule
