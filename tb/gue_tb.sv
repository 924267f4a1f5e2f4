// Self-checking testbench of the graph-update engine at the ports of gue_top.
module gue_tb;
  import gue_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FAB_PERIOD_NS = 1.428;

  // PORTS
  // The ready outputs stay out of the interface because the simulator
  // (Verilator 5.046) re-evaluates a virtual-interface member driven by a
  // continuous assignment without end. The monitors copy them into the
  // sequence class instead.
  gue_tb_if     bus ();

  logic         ing_valid = 1'b0;
  wire          ing_ready;
  logic         ing_type = 1'b0;
  logic [3:0]   ing_mask = '0;
  logic [255:0] ing_data = '0;

  wire          egr_valid;
  logic         egr_ready = 1'b0;
  wire          egr_type;
  wire  [3:0]   egr_mask;
  wire  [127:0] egr_data;

  logic         fab_req_valid = 1'b0;
  wire          fab_req_ready;
  logic         fab_req_load = 1'b0;
  logic [9:0]   fab_req_group = '0;
  logic [127:0] fab_req_data = '0;
  wire          fab_rsp_valid;
  logic         fab_rsp_ready = 1'b0;
  wire          fab_rsp_load;
  wire  [127:0] fab_rsp_data;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  gue_top dut (
    .core_clk      (bus.core_clk),
    .fab_clk       (bus.fab_clk),
    .core_rst_n    (bus.core_rst_n),
    .fab_rst_n     (bus.fab_rst_n),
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

  // RUN SETTINGS
  string        test_name;
  int unsigned  seed;
  real          core_period_ns;
  real          fab_phase_ns;
  gue_tb_env    env;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.176;
    forever #(core_period_ns / 2.0) bus.core_clk = ~bus.core_clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    fab_phase_ns = real'(random_below(1428)) / 1000.0;
    #(fab_phase_ns);
    forever #(FAB_PERIOD_NS / 2.0) bus.fab_clk = ~bus.fab_clk;
  end

  // CORE MONITOR AND DRIVERS
  always @(posedge bus.core_clk) begin
    env.ing_ready_sample = ing_ready === 1'b1;
    env.ingress_accepted = 1'b0;
    env.core_cycle++;
    if (env.armed) begin
      if (!bus.core_rst_n) begin
        if (ing_ready !== 1'b0)
          env.model.error("ing_ready is high while core_rst_n is low");
        if (egr_valid !== 1'b0)
          env.model.error("egr_valid is high while core_rst_n is low");
        env.egress_hold = 1'b0;
      end else begin
        if ($isunknown({ing_ready, egr_valid}))
          env.model.error("ing_ready or egr_valid is unknown");
        if (egr_valid === 1'b1 && $isunknown({egr_type, egr_mask, egr_data}))
          env.model.error("egress beat is unknown while egr_valid is high");
        if (env.egress_hold && (egr_valid !== 1'b1 || {egr_type, egr_mask, egr_data} !== env.egress_held))
          env.model.error($sformatf("egress beat %h changed or was withdrawn before it was taken", env.egress_held));
        if (egr_valid === 1'b1 && egr_ready) begin
          env.model.take_egress(egr_type, egr_mask, egr_data, env.now_ps());
          if (egr_type)
            env.last_reply = egr_data[63:0];
          else
            for (int slot = 0; slot < 4; slot++)
              if (egr_mask[slot])
                env.change_cycle[egr_data[32*slot +: 12]] = env.core_cycle;
        end
        env.egress_hold = (egr_valid === 1'b1) && !egr_ready;
        env.egress_held = {egr_type, egr_mask, egr_data};

        // Taken beats leave the queue here and not in the driver task, since
        // the removal was lost there in the Verilator 5.046 build.
        if (ing_valid && ing_ready === 1'b1) begin
          env.ingress_accepted = 1'b1;
          env.ingress_queue.delete(0);
          env.ingress_presenting = 1'b0;
          env.model.accept_beat(ing_type, ing_mask, ing_data, env.now_ps());
          env.accepted_beats++;
          if (!ing_type)
            env.accepted_slots += $countones(ing_mask);
          if (env.first_accept_cycle < 0) begin
            env.first_accept_cycle = env.core_cycle;
            env.first_accept_ns = $realtime;
          end
          env.last_accept_cycle = env.core_cycle;
          env.last_accept_ns = $realtime;
        end

        if (env.ingress_accepted) begin
          env.full_rate_run++;
          if (env.full_rate_run == 64 && env.full_rate_start < 0)
            env.full_rate_start = env.core_cycle - 63;
        end else begin
          env.full_rate_run = 0;
        end
      end
      if (env.model.errors >= env.ERROR_LIMIT)
        env.fail("too many mismatches");
    end
    drive_ingress();
    egr_ready <= random_chance(env.egress_ready_percent);
  end

  task automatic drive_ingress();
    gue_tb_env::beat_t beat;
    if (!env.ingress_presenting && env.ingress_queue.size() > 0 && !random_chance(env.ingress_idle_percent))
      env.ingress_presenting = 1'b1;
    if (env.ingress_presenting) begin
      beat = env.ingress_queue[0];
      ing_valid <= 1'b1;
      ing_type <= beat.beat_type;
      ing_mask <= beat.mask;
      ing_data <= beat.data;
    end else begin
      ing_valid <= 1'b0;
      ing_type <= random32() % 2;
      ing_mask <= 4'(random32());
      ing_data <= {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    end
  endtask

  // FABRIC MONITOR AND DRIVERS
  always @(posedge bus.fab_clk) begin
    env.fab_req_ready_sample = fab_req_ready === 1'b1;
    env.fab_cycle++;
    if (env.armed) begin
      if (!bus.fab_rst_n || env.fabric_closed_by_core) begin
        if (fab_req_ready !== 1'b0)
          env.model.error($sformatf("fab_req_ready is high while the fabric port must be closed (%s)", bus.fab_rst_n ? "core reset" : "fabric reset"));
        if (fab_rsp_valid !== 1'b0)
          env.model.error($sformatf("fab_rsp_valid is high while the fabric port must be closed (%s)", bus.fab_rst_n ? "core reset" : "fabric reset"));
        env.response_hold = 1'b0;
      end else begin
        if ($isunknown({fab_req_ready, fab_rsp_valid}))
          env.model.error("fab_req_ready or fab_rsp_valid is unknown");
        if (fab_rsp_valid === 1'b1 && $isunknown({fab_rsp_load, fab_rsp_data}))
          env.model.error("fabric response is unknown while fab_rsp_valid is high");
        if (env.response_hold && (fab_rsp_valid !== 1'b1 || {fab_rsp_load, fab_rsp_data} !== env.response_held))
          env.model.error($sformatf("fabric response %h changed or was withdrawn before it was taken", env.response_held));
        if (fab_rsp_valid === 1'b1 && !env.response_hold)
          env.response_seen_ps = env.now_ps();
        if (fab_rsp_valid === 1'b1 && fab_rsp_ready) begin
          env.model.access_response(fab_rsp_load, fab_rsp_data, env.response_seen_ps);
          env.last_response_fab = env.fab_cycle;
        end
        env.response_hold = (fab_rsp_valid === 1'b1) && !fab_rsp_ready;
        env.response_held = {fab_rsp_load, fab_rsp_data};

        if (fab_req_valid && fab_req_ready === 1'b1) begin
          env.fabric_queue.delete(0);
          env.fabric_presenting = 1'b0;
          env.model.accept_access(fab_req_load, fab_req_group, fab_req_data, env.now_ps());
          env.last_access_accept_ps = env.now_ps();
          env.last_access_accept_fab = env.fab_cycle;
          env.accesses_accepted++;
        end
      end

      // The port must be closed by the third fab_clk edge after core_rst_n
      // falls. Accesses still unanswered then are dropped.
      if (env.core_close_count > 0) begin
        env.core_close_count--;
        if (env.core_close_count == 0) begin
          env.model.drop_accesses(env.now_ps());
          env.model.unsettle_all();
          env.fabric_closed_by_core = !bus.core_rst_n;
          env.response_hold = 1'b0;
        end
      end
      if (env.model.errors >= env.ERROR_LIMIT)
        env.fail("too many mismatches");
    end
    drive_fabric();
    fab_rsp_ready <= random_chance(env.response_ready_percent);
  end

  task automatic drive_fabric();
    gue_tb_env::request_t request;
    if (!env.fabric_presenting && env.fabric_queue.size() > 0 && !random_chance(env.fabric_idle_percent))
      env.fabric_presenting = 1'b1;
    if (env.fabric_presenting) begin
      request = env.fabric_queue[0];
      fab_req_valid <= 1'b1;
      fab_req_load <= request.load;
      fab_req_group <= request.group;
      fab_req_data <= request.data;
    end else begin
      fab_req_valid <= 1'b0;
      fab_req_load <= random32() % 2;
      fab_req_group <= 10'(random32());
      fab_req_data <= {random32(), random32(), random32(), random32()};
    end
  endtask

  always @(posedge bus.core_clk)
    scan_in <= 8'(random32());

  // RESET EDGES
  // Ready and valid outputs must fall with their reset, without a clock edge.
  always @(negedge bus.core_rst_n) begin
    if (env.armed) begin
      env.model.core_reset(env.now_ps());
      env.egress_hold = 1'b0;
      env.core_close_count = 3;
      env.ingress_queue.delete();
      env.ingress_presenting = 1'b0;
      ing_valid <= 1'b0;
      #0.010;
      if (ing_ready !== 1'b0 || egr_valid !== 1'b0)
        env.model.error($sformatf("ing_ready %b egr_valid %b 10 ps after core_rst_n fell", ing_ready, egr_valid));
    end
  end

  always @(posedge bus.core_rst_n)
    env.fabric_closed_by_core = 1'b0;

  always @(negedge bus.fab_rst_n) begin
    if (env.armed) begin
      env.model.drop_accesses(env.now_ps());
      env.response_hold = 1'b0;
      env.fabric_queue.delete();
      env.fabric_presenting = 1'b0;
      fab_req_valid <= 1'b0;
      #0.010;
      if (fab_req_ready !== 1'b0 || fab_rsp_valid !== 1'b0)
        env.model.error($sformatf("fab_req_ready %b fab_rsp_valid %b 10 ps after fab_rst_n fell", fab_req_ready, fab_rsp_valid));
    end
  end

  // MAIN
  // The sequences are methods of a class because module tasks are inlined at
  // every call by Verilator, which made the bench take half an hour to build.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    env = new(bus, test_name);
    env.run();
  end

  // ASSERTIONS AFTER THE FIRST RESET
  // The design's assertions hold only once it has been reset, and every run
  // starts with a few cycles from a random state before its first reset.
  initial begin
    $assertoff;
    @(negedge bus.core_rst_n);
    @(posedge bus.core_rst_n);
    $asserton;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns))
      limit_ns = 60000.0;
    #(limit_ns);
    env.fail($sformatf("watchdog expired at %0.1f ns", limit_ns));
  end

endmodule
