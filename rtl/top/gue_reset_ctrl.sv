// Reset synchronizers and the reset-status flags that gate the port handshakes.
module gue_reset_ctrl (
  input  logic  core_clk,
  input  logic  fab_clk,
  input  logic  core_rst_n,
  input  logic  fab_rst_n,
  input  logic  test_mode,
  input  logic  core_init_done,
  output logic  core_rst_n_sync,
  output logic  fab_rst_n_sync,
  output logic  core_port_open,
  output logic  fab_port_open
);

  // SYNCHRONIZERS
  gue_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  gue_rst_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_sync)
  );

  // STATUS FLAGS
  // Each flag falls with its own reset pin, without a clock edge, and is set
  // synchronously once the logic behind the port is out of reset.
  gue_async_flag u_core_flag (
    .clk     (core_clk),
    .clear_n (core_rst_n_sync),
    .set     (core_init_done),
    .q       (core_port_open)
  );

  gue_async_flag u_fab_flag (
    .clk     (fab_clk),
    .clear_n (fab_rst_n_sync),
    .set     (1'b1),
    .q       (fab_port_open)
  );

endmodule
