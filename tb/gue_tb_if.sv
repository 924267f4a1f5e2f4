// Clocks, resets and ready flags shared by the testbench module and its sequences.
interface gue_tb_if;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
endinterface
