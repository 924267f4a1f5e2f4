// Behavioural model of the 128 x 64 register file macro with one read and one bit-masked write port.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        wclk
);

  reg [63:0] mem [0:127];
  integer row;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // An unknown enable or address may have written any row.
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= mem[row] ^ (wmask_in & 64'bx);
      end
    end
  end

  // READ PORT
  // A read of the row being written at the same edge returns X on the written bits.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= mem[raddr_in] ^ (wmask_in & 64'bx);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

endmodule
