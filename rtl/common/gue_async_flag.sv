// Flag that clears asynchronously and sets at a clock edge.
module gue_async_flag (
  input  logic clk,
  input  logic clear_n,
  input  logic set,
  output logic q
);

  logic next_inverted;

  // QN loads the inverse of D, so D carries the inverted next state
  assign next_inverted = ~(q | set);

  DFFASRHQNx1_ASAP7_75t_L u_cell (
    .CLK    (clk),
    .D      (next_inverted),
    .RESETN (1'b1),
    .SETN   (clear_n),
    .QN     (q)
  );

endmodule
