// Reset synchronizer that asserts asynchronously and releases after two clock edges.
module gue_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_qn;
  logic second_qn;

  // The cell has only an inverted output. Reset holds the first QN high and the
  // second QN low. After release the first QN falls at the first edge and the
  // second QN, which loads the inverse of the first, rises at the second edge.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (second_qn)
  );

  assign rst_n_out = test_mode ? rst_n_in : second_qn;

endmodule
