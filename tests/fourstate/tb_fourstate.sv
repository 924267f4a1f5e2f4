// Reset bench that starts gue_top from unknown state and requires known control outputs.
`timescale 1ps / 1ps

module tb_fourstate;

  localparam int CORE_HALF_PS = 588;
  localparam int FAB_HALF_PS = 714;
  localparam int RESET_PS = 8 * FAB_HALF_PS;
  localparam int ASSERT_PS = 3700;
  localparam int KNOWN_FROM_EDGE = 3;
  localparam int INIT_CORE_CYCLES = 128;
  localparam int READY_CORE_CYCLES = 140;
  localparam int READY_FAB_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int REPORT_LIMIT = 4;
  localparam int PRINT_LIMIT = 40;

  // The fabric clock starts on an odd picosecond and the core edges all fall
  // on even ones, so no sample races an edge of the other clock.
  localparam int FAB_START_PS = 251;

  // STIMULUS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         ing_valid = 1'b0;
  logic         ing_type = 1'b0;
  logic [3:0]   ing_mask = 4'd0;
  logic [255:0] ing_data = 256'd0;
  logic         egr_ready = 1'b1;
  logic         fab_req_valid = 1'b0;
  logic         fab_req_load = 1'b0;
  logic [9:0]   fab_req_group = 10'd0;
  logic [127:0] fab_req_data = 128'd0;
  logic         fab_rsp_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'd0;

  // OBSERVED
  wire          ing_ready;
  wire          egr_valid;
  wire          egr_type;
  wire [3:0]    egr_mask;
  wire [127:0]  egr_data;
  wire          fab_req_ready;
  wire          fab_rsp_valid;
  wire          fab_rsp_load;
  wire [127:0]  fab_rsp_data;
  wire [7:0]    scan_out;

  gue_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_type      (ing_type),
    .ing_mask      (ing_mask),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_type      (egr_type),
    .egr_mask      (egr_mask),
    .egr_data      (egr_data),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_load  (fab_req_load),
    .fab_req_group (fab_req_group),
    .fab_req_data  (fab_req_data),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_load  (fab_rsp_load),
    .fab_rsp_data  (fab_rsp_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERROR LOG
  int errors = 0;
  int unknown_count [0:7];
  string signal_name [0:7];

  initial begin
    signal_name[0] = "ing_ready";
    signal_name[1] = "egr_valid";
    signal_name[2] = "egr_type";
    signal_name[3] = "egr_mask";
    signal_name[4] = "fab_req_ready";
    signal_name[5] = "fab_rsp_valid";
    signal_name[6] = "fab_rsp_load";
    signal_name[7] = "scan_out";
    for (int k = 0; k < 8; k++) begin
      unknown_count[k] = 0;
    end
  end

  // Failures during the run are printed up to a limit, and every failure of
  // the final checks is printed.
  logic final_checks = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT || final_checks) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  task automatic check_known(input int index, input logic [7:0] value, input string edge_name);
    if (^value === 1'bx) begin
      unknown_count[index]++;
      if (unknown_count[index] <= REPORT_LIMIT) begin
        fail($sformatf("%s is %0s at %s", signal_name[index], bits(index, value), edge_name));
      end
    end
  endtask

  function automatic string bits(input int index, input logic [7:0] value);
    case (index)
      3: return $sformatf("%b", value[3:0]);
      7: return $sformatf("%b", value);
      default: return $sformatf("%b", value[0]);
    endcase
  endfunction

  // RESET SEQUENCE
  logic asserted = 1'b0;
  logic released = 1'b0;
  time  assert_time;
  time  release_time;

  initial begin
    #ASSERT_PS;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    asserted = 1'b1;
    assert_time = $time;
    $display("resets asserted at %0t ps", $time);

    // Both port handshakes and both valids fall without a clock edge.
    #1;
    if (ing_ready !== 1'b0) fail($sformatf("ing_ready is %b 1 ps after reset assertion", ing_ready));
    if (egr_valid !== 1'b0) fail($sformatf("egr_valid is %b 1 ps after reset assertion", egr_valid));
    if (fab_req_ready !== 1'b0) fail($sformatf("fab_req_ready is %b 1 ps after reset assertion", fab_req_ready));
    if (fab_rsp_valid !== 1'b0) fail($sformatf("fab_rsp_valid is %b 1 ps after reset assertion", fab_rsp_valid));

    #(RESET_PS - 1);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = 1'b1;
    release_time = $time;
    $display("resets released at %0t ps after %0t ps", $time, release_time - assert_time);
  end

  // READY TIMES
  // Each counter holds the edges seen since its reference event, so its value
  // when the port rises is the number of whole cycles the rise took.
  int core_edges_after_assert = 0;
  int fab_edges_after_assert = 0;
  int core_edges_after_release = 0;
  int fab_edges_after_core_ready = 0;
  int ing_ready_cycles = -1;
  int fab_ready_cycles = -1;

  always @(ing_ready) begin
    if (released && ing_ready === 1'b1 && ing_ready_cycles < 0) begin
      ing_ready_cycles = core_edges_after_release;
      $display("ing_ready rose at %0t ps, %0d core_clk cycles after release", $time, ing_ready_cycles);
    end
  end

  always @(fab_req_ready) begin
    if (ing_ready_cycles >= 0 && fab_req_ready === 1'b1 && fab_ready_cycles < 0) begin
      fab_ready_cycles = fab_edges_after_core_ready;
      $display("fab_req_ready rose at %0t ps, %0d fab_clk cycles after ing_ready", $time, fab_ready_cycles);
    end
  end

  // CORE SAMPLES
  // Outputs are checked just before each rising edge, as the receiver takes them.
  task automatic sample_core();
    string edge_name;

    if (!asserted) return;
    core_edges_after_assert++;
    edge_name = $sformatf("core_clk edge %0d after assertion", core_edges_after_assert);

    if (core_edges_after_assert >= KNOWN_FROM_EDGE) begin
      check_known(0, {7'd0, ing_ready}, edge_name);
      check_known(1, {7'd0, egr_valid}, edge_name);
      check_known(2, {7'd0, egr_type}, edge_name);
      check_known(3, {4'd0, egr_mask}, edge_name);
      check_known(7, scan_out, edge_name);
    end

    if (!released || ing_ready_cycles < 0) begin
      if (ing_ready !== 1'b0) fail($sformatf("ing_ready is %b before the core side is ready, at %s", ing_ready, edge_name));
    end
    if (!released) begin
      if (egr_valid !== 1'b0) fail($sformatf("egr_valid is %b in reset, at %s", egr_valid, edge_name));
      return;
    end

    core_edges_after_release++;
  endtask

  // FABRIC SAMPLES
  task automatic sample_fab();
    string edge_name;

    if (!asserted) return;
    fab_edges_after_assert++;
    edge_name = $sformatf("fab_clk edge %0d after assertion", fab_edges_after_assert);

    if (fab_edges_after_assert >= KNOWN_FROM_EDGE) begin
      check_known(4, {7'd0, fab_req_ready}, edge_name);
      check_known(5, {7'd0, fab_rsp_valid}, edge_name);
      check_known(6, {7'd0, fab_rsp_load}, edge_name);
      check_known(7, scan_out, edge_name);
    end

    // The port stays closed until the core side behind it is ready.
    if (ing_ready_cycles < 0) begin
      if (fab_req_ready !== 1'b0) fail($sformatf("fab_req_ready is %b before the core side is ready, at %s", fab_req_ready, edge_name));
      if (!released && fab_rsp_valid !== 1'b0) fail($sformatf("fab_rsp_valid is %b in reset, at %s", fab_rsp_valid, edge_name));
      return;
    end

    fab_edges_after_core_ready++;
  endtask

  // CLOCKS
  initial begin
    forever begin
      #CORE_HALF_PS;
      sample_core();
      core_clk = 1'b1;
      #CORE_HALF_PS;
      core_clk = 1'b0;
    end
  end

  initial begin
    #FAB_START_PS;
    forever begin
      #FAB_HALF_PS;
      sample_fab();
      fab_clk = 1'b1;
      #FAB_HALF_PS;
      fab_clk = 1'b0;
    end
  end

  // END OF RUN
  initial begin
    wait (released);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    #1;
    if (errors > PRINT_LIMIT) begin
      $display("%0d more failures during the run are not shown", errors - PRINT_LIMIT);
    end
    final_checks = 1'b1;

    if (ing_ready_cycles < 0) begin
      fail("ing_ready never rose");
    end else if (ing_ready_cycles < INIT_CORE_CYCLES) begin
      fail($sformatf("ing_ready rose %0d core_clk cycles after release, before the %0d-cycle tag initialisation", ing_ready_cycles, INIT_CORE_CYCLES));
    end else if (ing_ready_cycles > READY_CORE_CYCLES) begin
      fail($sformatf("ing_ready rose %0d core_clk cycles after release, limit %0d", ing_ready_cycles, READY_CORE_CYCLES));
    end
    if (fab_ready_cycles < 0) begin
      fail("fab_req_ready never rose");
    end else if (fab_ready_cycles > READY_FAB_CYCLES) begin
      fail($sformatf("fab_req_ready rose %0d fab_clk cycles after ing_ready, limit %0d", fab_ready_cycles, READY_FAB_CYCLES));
    end

    for (int k = 0; k < 8; k++) begin
      if (unknown_count[k] > 0) begin
        $display("%s unknown at %0d sampled edges", signal_name[k], unknown_count[k]);
      end
    end
    $display("core_clk edges checked %0d, fab_clk edges checked %0d", core_edges_after_assert, fab_edges_after_assert);
    if (errors == 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
