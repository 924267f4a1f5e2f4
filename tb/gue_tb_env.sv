// Stimulus, waits and test sequences of the engine testbench.
import gue_ref_pkg::*;

class gue_tb_env;

  localparam real RESET_LENGTH_NS    = 5.712;   // 4 fab_clk periods, the minimum
  localparam int  CORE_READY_CYCLES  = 140;
  localparam int  FAB_READY_CYCLES   = 8;
  localparam int  ERROR_LIMIT        = 10;
  localparam int  SPILL_HELD_SLACK   = 8;     // lanes that fill a few beats apart
  localparam int  ACCESS_BESIDE_CHAIN_CYCLES = 1000;

  typedef struct packed {
    logic         beat_type;
    logic [3:0]   mask;
    logic [255:0] data;
  } beat_t;

  typedef int index_list_t [$];

  typedef struct packed {
    logic         load;
    logic [9:0]   group;
    logic [127:0] data;
  } request_t;

  virtual gue_tb_if vif;
  bit           ing_ready_sample;       // ing_ready at the last core_clk edge
  bit           fab_req_ready_sample;   // fab_req_ready at the last fab_clk edge
  string        test_name;
  gue_ref_model model;
  bit           armed = 1'b0;

  function new(virtual gue_tb_if vif, string test_name);
    this.vif = vif;
    this.test_name = test_name;
    model = new(test_name);
    for (int index = 0; index < 4096; index++)
      change_cycle[index] = -1;
  endfunction

  function longint now_ps();
    return longint'(($realtime / 1ns) * 1000.0);
  endfunction

  // FAILURE
  bit bench_over = 1'b0;

  // The run ends here, so every later statement of the caller is held.
  task fail(string reason);
    if (bench_over)
      forever @(posedge vif.core_clk);
    bench_over = 1'b1;
    if (model != null && model.errors > 0)
      $display("BENCH FAIL %s: %s (first mismatch: %s)", test_name, reason, model.first_error);
    else
      $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
    forever @(posedge vif.core_clk);
  endtask

  function void expect_true(bit condition, string text);
    if (!condition)
      model.error(text);
  endfunction

  // CORE SIDE STATE
  longint core_cycle = 0;
  beat_t  ingress_queue [$];
  bit     ingress_presenting = 1'b0;
  bit     ingress_accepted = 1'b0;
  int unsigned ingress_idle_percent = 0;
  int unsigned egress_ready_percent = 100;
  bit     egress_hold = 1'b0;
  logic [132:0] egress_held;
  logic [63:0]  last_reply;

  longint accepted_beats = 0;
  longint accepted_slots = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  real    first_accept_ns = 0.0;
  real    last_accept_ns = 0.0;
  longint full_rate_run = 0;
  longint full_rate_start = -1;
  longint change_cycle [4096];

  // FABRIC SIDE STATE
  longint   fab_cycle = 0;
  request_t fabric_queue [$];
  bit       fabric_presenting = 1'b0;
  int unsigned fabric_idle_percent = 0;
  int unsigned response_ready_percent = 100;
  bit       response_hold = 1'b0;
  logic [128:0] response_held;
  longint   response_seen_ps = 0;
  int       core_close_count = 0;
  bit       fabric_closed_by_core = 1'b0;
  longint   last_access_accept_ps = 0;
  longint   last_access_accept_fab = 0;
  longint   accesses_accepted = 0;
  longint   last_response_fab = 0;

  // WAITS
  task wait_core(int cycles);
    repeat (cycles) @(posedge vif.core_clk);
  endtask

  task wait_fab(int cycles);
    repeat (cycles) @(posedge vif.fab_clk);
  endtask

  task wait_ingress_idle(int limit);
    int cycles = 0;
    while (ingress_queue.size() > 0 || ingress_presenting) begin
      @(posedge vif.core_clk);
      if (++cycles > limit)
        fail($sformatf("ingress held %0d beats for %0d cycles (%0d accepted)", ingress_queue.size(), limit, accepted_beats));
    end
  endtask

  task wait_replies(int target, int limit);
    int cycles = 0;
    while (model.replies_received < target) begin
      @(posedge vif.core_clk);
      if (++cycles > limit)
        fail($sformatf("no configuration reply within %0d cycles (%0d of %0d received, %0d IDs outstanding)",
                       limit, model.replies_received, target, model.pending_changes()));
    end
  endtask

  task wait_changes(int limit);
    int cycles = 0;
    while (model.pending_changes() > 0) begin
      @(posedge vif.core_clk);
      if (++cycles > limit)
        fail($sformatf("%0d changed IDs not sent within %0d cycles", model.pending_changes(), limit));
    end
  endtask

  task wait_fabric_idle(int limit);
    int cycles = 0;
    while (fabric_queue.size() > 0 || fabric_presenting || model.accesses.size() > 0) begin
      @(posedge vif.fab_clk);
      if (++cycles > limit)
        fail($sformatf("fabric port idle not reached in %0d cycles (%0d queued, %0d outstanding)",
                       limit, fabric_queue.size(), model.accesses.size()));
    end
  endtask

  // STIMULUS
  bit touched_group [1024];
  bit reserved_group [1024];
  int recent_lines [$];

  function logic [31:0] vertex_id(int index);
    return {model.vertex_base, 12'(index)};
  endfunction

  function logic [31:0] foreign_id();
    logic [19:0] upper;
    do
      upper = 20'(random32());
    while (upper == model.vertex_base);
    return {upper, 12'(random32())};
  endfunction

  // Random group whose line was not used in the last eight beats.
  function int fresh_group();
    int group;
    bit clash;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      group = int'(random_below(1024));
      clash = reserved_group[group];
      foreach (recent_lines[position])
        if (recent_lines[position] == group / 2)
          clash = 1'b1;
      if (!clash)
        break;
    end
    recent_lines.push_back(group / 2);
    if (recent_lines.size() > 8)
      recent_lines.delete(0);
    return group;
  endfunction

  task push_beat(logic beat_type, logic [3:0] mask, logic [255:0] data);
    ingress_queue.push_back('{beat_type: beat_type, mask: mask, data: data});
  endtask

  task push_updates(logic [3:0][31:0] ids, logic [3:0][31:0] values, logic [3:0] mask);
    logic [255:0] data;
    for (int slot = 0; slot < 4; slot++) begin
      if (mask[slot]) begin
        data[64*slot +: 64] = {values[slot], ids[slot]};
        if (ids[slot][31:12] == model.vertex_base)
          touched_group[ids[slot][11:2]] = 1'b1;
      end else begin
        data[64*slot +: 64] = {random32(), random32()};
      end
    end
    push_beat(1'b0, mask, data);
  endtask

  task push_group_updates(int group, logic [3:0][31:0] values);
    logic [3:0][31:0] ids;
    for (int slot = 0; slot < 4; slot++)
      ids[slot] = vertex_id(4 * group + slot);
    push_updates(ids, values, 4'hF);
  endtask

  task push_single_update(int index, logic [31:0] value);
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    int slot;
    slot = int'(random_below(4));
    ids = '0;
    values = '0;
    ids[slot] = vertex_id(index);
    values[slot] = value;
    push_updates(ids, values, 4'(1 << slot));
  endtask

  task push_config(logic [7:0] address, logic write, logic [31:0] data);
    logic [255:0] packet;
    packet = {random32(), random32(), random32(), random32(), random32(), random32(), data, random32()};
    packet[15:0] = {7'd0, write, address};
    push_beat(1'b1, 4'(random32()), packet);
  endtask

  // Register access that waits for its reply.
  task config_access(logic [7:0] address, logic write, logic [31:0] data, output logic [31:0] value);
    int target;
    target = model.replies_received + 1 + count_queued_configs();
    push_config(address, write, data);
    wait_replies(target, 20000);
    value = last_reply[63:32];
  endtask

  function int count_queued_configs();
    int count = 0;
    foreach (ingress_queue[position])
      if (ingress_queue[position].beat_type)
        count++;
    return count;
  endfunction

  task fence();
    logic [31:0] value;
    config_access(REG_OP, 1'b0, 32'd0, value);
  endtask

  task write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    config_access(address, 1'b1, data, value);
  endtask

  task read_register(logic [7:0] address, output logic [31:0] value);
    config_access(address, 1'b0, 32'd0, value);
  endtask

  task read_all_registers();
    logic [31:0] value;
    for (int address = 0; address <= 8; address++)
      read_register(8'(address), value);
  endtask

  task push_access(logic load, int group, logic [127:0] data);
    fabric_queue.push_back('{load: load, group: 10'(group), data: data});
    if (load)
      touched_group[group] = 1'b1;
  endtask

  task load_groups_fp(int first, int count);
    logic [127:0] data;
    for (int group = first; group < first + count; group++) begin
      for (int slot = 0; slot < 4; slot++)
        data[32*slot +: 32] = random_fp32(-10, 0, 0);
      push_access(1'b1, group, data);
    end
    wait_fabric_idle(20 * count + 2000);
  endtask

  // Settle every vertex the run has touched and compare it with the model.
  task verify_touched();
    fence();
    wait_changes(20000);
    for (int group = 0; group < 1024; group++)
      if (touched_group[group])
        push_access(1'b0, group, 128'd0);
    wait_fabric_idle(50000);
  endtask

  // Drain groups whose vertices are uncertain so that the model learns them.
  task resolve_uncertain();
    for (int group = 0; group < 1024; group++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (model.start_kind[4*group+slot] == gue_ref_model::START_SET) begin
          push_access(1'b0, group, 128'd0);
          break;
        end
      end
    end
    wait_fabric_idle(50000);
  endtask

  // RESETS
  int reset_probe_group = 1023;
  int core_ready_cycles = 0;
  int fabric_ready_edges = 0;

  // Assert the chosen resets for the given time, release them together and
  // hold the reopening of both ports to its bounds.
  task apply_reset(bit core, bit fabric, real length_ns, bit present_access);
    bit outstanding;
    int cycles;
    int edges;
    int fabric_limit;
    outstanding = model.accesses.size() > 0 || fabric_presenting;
    if (core)
      vif.core_rst_n = 1'b0;
    if (fabric)
      vif.fab_rst_n = 1'b0;

    // Present an access and a beat during the reset so that both are there
    // in the first cycle after it ends.
    #(0.020 * 1ns);
    if (present_access) begin
      push_config(REG_OP, 1'b0, 32'd0);
      push_access(1'b0, reset_probe_group, 128'd0);
    end
    #((length_ns - 0.020) * 1ns);
    vif.core_rst_n = 1'b1;
    vif.fab_rst_n = 1'b1;

    // The monitors sample the ready outputs at each edge, so they are read
    // 1 ps after it.
    if (core) begin
      cycles = 0;
      do begin
        @(posedge vif.core_clk);
        #(0.001 * 1ns);
        cycles++;
      end while (!ing_ready_sample && cycles <= 4 * CORE_READY_CYCLES);
      if (cycles > CORE_READY_CYCLES + 1)
        model.error($sformatf("ing_ready rose %0d core_clk cycles after core_rst_n rose, limit %0d", cycles - 1, CORE_READY_CYCLES));
      core_ready_cycles = cycles - 1;
      edges = 0;
      do begin
        @(posedge vif.fab_clk);
        #(0.001 * 1ns);
        edges++;
      end while (!fab_req_ready_sample && edges <= 16 * FAB_READY_CYCLES);
      if (edges > FAB_READY_CYCLES + 1)
        model.error($sformatf("fab_req_ready rose %0d fab_clk cycles after ing_ready, limit %0d", edges - 1, FAB_READY_CYCLES));
      fabric_ready_edges = edges - 1;
    end else begin
      // With accesses in flight the port may wait for the lanes to finish them.
      fabric_limit = outstanding ? 2000 : FAB_READY_CYCLES + 1;
      edges = 0;
      do begin
        @(posedge vif.fab_clk);
        #(0.001 * 1ns);
        edges++;
      end while (!fab_req_ready_sample && edges <= 4000);
      if (edges > fabric_limit)
        model.error($sformatf("fab_req_ready rose %0d fab_clk cycles after fab_rst_n rose, limit %0d", edges - 1, fabric_limit - 1));
      fabric_ready_edges = edges - 1;
    end
  endtask

  // Assert a reset at a random instant away from clock edges.
  task reset_off_edge(bit core, bit fabric);
    #((0.05 + real'(random_below(1000)) / 1000.0) * 1ns);
    apply_reset(core, fabric, RESET_LENGTH_NS, 1'b1);
  endtask

  // First reset of every run, from whatever state the simulator starts in.
  task start_run();
    vif.core_rst_n = 1'b1;
    vif.fab_rst_n = 1'b1;
    ingress_idle_percent = 100;
    wait_core(3 + int'(random_below(8)));
    #(0.137 * 1ns);
    armed = 1'b1;
    apply_reset(1'b1, 1'b1, RESET_LENGTH_NS, 1'b0);
    ingress_idle_percent = 0;
  endtask

  task finish_run();
    wait_ingress_idle(100000);
    verify_touched();
    read_all_registers();
    wait_core(200);
    wait_fab(100);
    if (!model.idle())
      model.error($sformatf("run ends with %0d IDs, %0d replies and %0d accesses outstanding",
                            model.pending_changes(), model.expected_replies.size(), model.accesses.size()));
    $display("INFO %s: %0d beats, %0d update slots, %0d IDs, %0d replies, %0d accesses, %0d drained values checked",
             test_name, accepted_beats, accepted_slots, model.changes_received, model.replies_received,
             accesses_accepted, model.drains_checked);
    if (model.errors > 0)
      fail($sformatf("%0d mismatches", model.errors));
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // REFERENCE SELF-CHECK
  task check_reference();
    logic [31:0] cases [][3] = '{
      '{32'h3F80_0000, 32'h3F80_0000, 32'h4000_0000},   // 1 + 1
      '{32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000},   // tie to even, down
      '{32'h3F80_0001, 32'h3380_0000, 32'h3F80_0002},   // tie to even, up
      '{32'h3F80_0000, 32'hB380_0000, 32'h3F7F_FFFF},   // borrow into the next binade
      '{32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000},   // exact cancellation
      '{32'h3F80_0001, 32'hBF80_0000, 32'h3400_0000},   // partial cancellation
      '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000},   // -0 + -0
      '{32'h0000_0000, 32'h8000_0000, 32'h0000_0000},   // +0 + -0
      '{32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000},   // opposite infinities
      '{32'h7F80_0000, 32'h3F80_0000, 32'h7F80_0000},
      '{32'h7FA0_0000, 32'h3F80_0000, 32'h7FC0_0000},   // signalling NaN
      '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 32'h7F80_0000},   // overflow
      '{32'hFF7F_FFFF, 32'hFF7F_FFFF, 32'hFF80_0000},
      '{32'h8040_0000, 32'h8000_0000, 32'h8000_0000},   // subnormal input
      '{32'h0040_0000, 32'h3F80_0000, 32'h3F80_0000},
      '{32'h0100_0000, 32'h80C0_0000, 32'h0000_0000},   // result below 2^-126
      '{32'h00C0_0000, 32'h8100_0000, 32'h8000_0000},
      '{32'h0080_0000, 32'h8080_0001, 32'h8000_0000},
      '{32'h0080_0000, 32'h0080_0000, 32'h0100_0000},
      '{32'h3DCC_CCCD, 32'h3E4C_CCCD, 32'h3E99_999A},   // 0.1 + 0.2
      '{32'h4B80_0000, 32'h3F80_0000, 32'h4B80_0000},   // 2^24 + 1
      '{32'h4B80_0001, 32'h3F80_0000, 32'h4B80_0002}
    };
    logic [31:0] result;
    foreach (cases[position]) begin
      result = fp32_add(cases[position][0], cases[position][1]);
      if (result != cases[position][2])
        fail($sformatf("reference FP32 add %08h + %08h gives %08h, expected %08h",
                       cases[position][0], cases[position][1], result, cases[position][2]));
      result = fp32_add(cases[position][1], cases[position][0]);
      if (result != cases[position][2])
        fail($sformatf("reference FP32 add %08h + %08h gives %08h, expected %08h",
                       cases[position][1], cases[position][0], result, cases[position][2]));
    end
    if (apply_op(OP_IADD, 32'hFFFF_FFFF, 32'd2) != 32'd1 || apply_op(OP_UMIN, 32'h8000_0000, 32'h7FFF_FFFF) != 32'h7FFF_FFFF)
      fail("reference integer add or minimum is wrong");
    if (lane_of(12'h000) != 0 || lane_of(12'h001) != 1 || lane_of(12'h004) != 1 || lane_of(12'hFFF) != 0 || lane_of(12'h145) != lane_of(12'h140))
      fail("reference lane hash is wrong");
  endtask

  // STIMULUS VALUES
  // FP32 contributions: mostly small positive values, some negative, some
  // zero and some too small to move the stored value.
  function logic [31:0] workload_contribution();
    int unsigned pick;
    pick = random_below(100);
    if (pick < 10)
      return 32'h0000_0000;
    if (pick < 15)
      return random_fp32(-60, -40, 0);
    if (pick < 30)
      return random_fp32(-14, -4, 100);
    return random_fp32(-14, -2, 0);
  endfunction

  // Contributions of mixed magnitude, so that FP32 results depend on order.
  function logic [31:0] ordered_contribution();
    return random_fp32(-8, 8, 45);
  endfunction

  // FP32 contributions that change every loaded vertex they are added to.
  function logic [31:0] changing_contribution();
    return random_fp32(-1, 1, 0);
  endfunction

  function logic [31:0] integer_contribution();
    if (random_chance(10))
      return 32'd0;
    return random32();
  endfunction

  function logic [31:0] contribution_for_op();
    case (model.op)
      OP_FADD: return ordered_contribution();
      OP_IADD: return integer_contribution();
      default: return random32();
    endcase
  endfunction

  task load_groups_int(int first, int count);
    logic [127:0] data;
    for (int group = first; group < first + count; group++) begin
      data = {random32(), random32(), random32(), random32()};
      push_access(1'b1, group, data);
    end
    wait_fabric_idle(20 * count + 2000);
  endtask

  function bit group_known(int group);
    for (int slot = 0; slot < 4; slot++)
      if (!model.vertex_known(4 * group + slot))
        return 1'b0;
    foreach (fabric_queue[position])
      if (fabric_queue[position].load && fabric_queue[position].group == 10'(group))
        return 1'b0;
    return 1'b1;
  endfunction

  // Fresh group whose vertices can take updates.
  function int fresh_known_group();
    int group;
    for (int attempt = 0; attempt < 64; attempt++) begin
      group = fresh_group();
      if (group_known(group))
        return group;
    end
    return -1;
  endfunction

  task push_stream(int beats);
    logic [3:0][31:0] values;
    int group;
    for (int beat = 0; beat < beats; beat++) begin
      group = fresh_known_group();
      if (group < 0)
        continue;
      for (int slot = 0; slot < 4; slot++)
        values[slot] = contribution_for_op();
      push_group_updates(group, values);
    end
  endtask

  // Group beat with the vertex of one lane replaced by another vertex.
  task push_group_with(int group, int index, logic [3:0] extra_mask);
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    for (int slot = 0; slot < 4; slot++) begin
      ids[slot] = vertex_id(4 * group + slot);
      if (lane_of(12'(4 * group + slot)) == lane_of(12'(index)))
        ids[slot] = vertex_id(index);
      values[slot] = contribution_for_op();
    end
    push_updates(ids, values, extra_mask);
  endtask

  // Exactly the given number of updates on groups 0 to 63, in beats with
  // random masks.
  task push_counted_updates(int count);
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    logic [3:0] mask;
    int sent;

    sent = 0;
    while (sent < count) begin
      mask = 4'(random32());
      for (int slot = 0; slot < 4; slot++) begin
        if (sent >= count)
          mask[slot] = 1'b0;
        if (mask[slot])
          sent++;
        ids[slot] = vertex_id(int'(random_below(256)));
        values[slot] = integer_contribution();
      end
      push_updates(ids, values, mask);
    end
  endtask

  task push_empty_beats(int beats);
    for (int beat = 0; beat < beats; beat++)
      push_updates('0, '0, 4'd0);
  endtask

  task reserve(int group);
    reserved_group[group] = 1'b1;
    reserved_group[group ^ 1] = 1'b1;
  endtask

  task setup_engine(logic [1:0] op);
    write_register(REG_VERTEX_BASE, {12'd0, 20'(random32())});
    write_register(REG_OP, {30'd0, op});
  endtask

  // WORKLOAD
  task test_workload();
    logic [3:0][31:0] values;
    longint span;
    real rate;

    setup_engine(OP_FADD);
    load_groups_fp(0, 1024);

    for (int beat = 0; beat < 2200; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = workload_contribution();
      push_group_updates(fresh_group(), values);
    end
    first_accept_cycle = -1;
    accepted_slots = 0;
    wait_ingress_idle(40000);
    span = last_accept_cycle - first_accept_cycle + 1;
    rate = real'(accepted_slots) / real'(span);
    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", span);
    $display("FIGURE workload_start_ns %0.1f", first_accept_ns);
    $display("FIGURE workload_end_ns %0.1f", last_accept_ns);
    if (rate < 3.99)
      model.error($sformatf("workload accepted %0d updates in %0d cycles, %0.4f per cycle, below 3.99", accepted_slots, span, rate));
    wait_changes(20000);
    read_all_registers();
  endtask

  // CONFLICTS AND REPLAYS
  task test_conflicts();
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    int hot;
    int spaced;
    int index;
    logic [31:0] stale;

    setup_engine(OP_FADD);
    load_groups_fp(0, 1024);
    for (int group = 0; group < 32; group++)
      reserve(group);

    // one hot vertex in every lane, 40 updates each
    hot = 2;
    for (int beat = 0; beat < 40; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = ordered_contribution();
      push_group_updates(hot, values);
    end
    push_stream(20);

    // four updates of one vertex in every beat (no tag bypass)
    index = 4 * 4 + 1;
    for (int beat = 0; beat < 10; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        ids[slot] = vertex_id(index);
        values[slot] = ordered_contribution();
      end
      push_updates(ids, values, 4'hF);
    end
    push_stream(20);

    // same line again after 1 to 8 issues, same vertex or the other slot
    // (no enter-ready, not pending after S6)
    for (int spacing = 1; spacing <= 8; spacing++) begin
      for (int variant = 0; variant < 2; variant++) begin
        spaced = 6 + 2 * (spacing - 1);
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          push_group_with(spaced, 4 * spaced, 4'hF);
          push_stream(spacing - 1);
          push_group_with(variant ? (spaced ^ 1) : spaced, variant ? 4 * (spaced ^ 1) : 4 * spaced, 4'hF);
          push_stream(10);
        end
      end
    end

    // A in write-back, B waiting on A, C fresh behind: one vertex, with empty
    // beats setting the distance of C (replay not pending, replay in S1 not
    // pending)
    index = 4 * 24 + 2;
    for (int spacing = 0; spacing <= 9; spacing++) begin
      push_single_update(index, ordered_contribution());
      push_single_update(index, ordered_contribution());
      push_empty_beats(spacing);
      push_single_update(index, ordered_contribution());
      push_empty_beats(12);
    end
    for (int spacing = 0; spacing <= 9; spacing++) begin
      push_single_update(index, ordered_contribution());
      push_empty_beats(spacing);
      push_single_update(index, ordered_contribution());
      push_single_update(index, ordered_contribution());
      push_single_update(index, ordered_contribution());
      push_empty_beats(12);
    end

    // chains of several hot vertices in one lane, interleaved
    for (int beat = 0; beat < 36; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        ids[slot] = vertex_id(group_vertex_in_lane(10'(26 + 2 * (beat % 3)), 2'd1));
        values[slot] = ordered_contribution();
      end
      push_updates(ids, values, 4'(1 << (beat % 4)));
    end
    push_stream(40);

    wait_ingress_idle(40000);
    verify_touched();
    read_register(REG_STALE, stale);
    expect_true(model.last_stale > 0, "STALE is zero after chains of updates to one vertex");

    // queue entry 25 older than entry 8, both asking for a replay at once
    push_line_pattern(ENTRY_25_BEFORE_8);

    // entries 10 and 28 asking for a replay together with an entry whose age
    // lies between theirs
    push_line_pattern(ENTRIES_10_AND_28);

    // entries 6 and 29, with 29 the younger, asking for a replay together
    // with an entry whose age lies between theirs
    push_line_pattern(ENTRIES_6_AND_29);
  endtask

  // LINE PATTERNS OF LANE 0
  // Value k names line 64 + k of lane 0, and every update goes to one of the
  // line's two lane 0 vertices. Four updates go in each beat, so that the
  // lane's update buffer never runs dry and the lane issues the pattern in
  // its own order whenever no replay takes the slot. The tables below are
  // generated by tests/cases/replay_patterns/search_patterns.py, which
  // searches a cycle model of the lane's issue, conflict queue and credits.
  // They meet their targets only with the present lane timing, so after a
  // change to the lane pipeline the model must be updated and the tables
  // regenerated with
  //   python3 tests/cases/replay_patterns/search_patterns.py
  localparam int ENTRY_25_BEFORE_8 [129] = '{
    0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 7, 0, 0, 1, 0, 11, 10, 5, 11, 4, 0, 8, 10, 7, 4, 1, 8, 8, 4, 4, 11, 3,
    6, 2, 2, 4, 8, 4, 4, 11, 3, 6, 2, 2, 4, 6, 8, 0, 9, 0, 11, 8, 9, 2, 2, 6, 8, 4, 4, 11, 7, 4,
    4, 4, 7, 3, 7, 7, 3, 7, 5, 9, 7, 3, 5, 2, 9, 9, 12, 2, 9, 11, 11, 7, 8, 2, 0, 8, 5, 8, 11, 2,
    10, 12, 12, 3, 12, 12, 3, 5, 9};

  localparam int ENTRIES_10_AND_28 [182] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 11, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
    0, 0, 0, 0, 0, 0, 0, 0, 7, 0, 0, 0, 1, 0, 0, 7, 0, 0, 0, 1, 1, 11, 3, 4, 6, 6, 8, 4, 11, 11,
    11, 6, 3, 6, 8, 11, 4, 7, 0, 11, 8, 4, 12, 12, 12, 6, 8, 1, 8, 5, 4, 5, 8, 11, 0, 7, 5, 11, 11, 3,
    0, 5, 0, 6, 11, 8, 8, 0, 11, 11, 9, 10, 10, 10, 11, 8, 8, 12, 0, 11, 3, 9, 11, 10, 10, 10, 8, 6, 2, 3,
    10, 10, 6, 2, 3, 8, 2, 3, 9, 3, 9, 8, 11, 4, 4, 3, 12, 0, 5, 7, 5, 9, 11, 12, 12, 0, 5, 9, 5, 5,
    3, 9, 0, 7, 0, 3, 3, 10, 10, 12, 10, 10, 12, 1, 0, 3, 3, 5, 8, 7, 4, 7, 8, 8, 6, 10, 1, 3, 4, 4,
    1, 3};

  localparam int ENTRIES_6_AND_29 [82] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 7, 0, 0, 0,
    0, 0, 7, 0, 0, 0, 0, 7, 0, 0, 3, 11, 7, 3, 4, 5, 3, 4, 5, 7, 1, 5, 7, 10, 7, 3, 9, 10, 10, 9,
    4, 2, 9, 2, 10, 2, 4, 1, 0, 0, 5, 4, 12, 11, 5, 10, 9, 2, 3, 2, 3, 2};

  task push_line_pattern(int lines []);
    index_list_t indices;
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;

    // timed from an idle lane
    fence();
    foreach (lines[position])
      indices.push_back(int'(group_vertex_in_lane(10'(2 * (64 + lines[position]) + int'(random_below(2))), 2'd0)));
    while (indices.size() % 4 != 0)
      indices.push_back(int'(group_vertex_in_lane(10'(2 * (164 + indices.size())), 2'd0)));
    for (int position = 0; position < indices.size(); position += 4) begin
      for (int slot = 0; slot < 4; slot++) begin
        ids[slot] = vertex_id(indices[position + slot]);
        values[slot] = contribution_for_op();
      end
      push_updates(ids, values, 4'hF);
    end
    wait_ingress_idle(40000);
  endtask

  // SPILL AND RECOVERY
  task test_spill();
    logic [31:0] value;
    int depth;
    int hot;
    int second;
    int other;
    int burst;
    int capacity;
    longint burst_end;
    longint last_hot;
    longint recovery;

    setup_engine(OP_FADD);
    read_register(REG_PARAMS, value);
    depth = int'(value[5:0]);
    load_groups_fp(0, 1024);
    reserve(8);
    reserve(12);
    reserve(16);
    hot = group_vertex_in_lane(10'd8, 2'd0);
    second = group_vertex_in_lane(10'd12, 2'd0);
    other = group_vertex_in_lane(10'd16, 2'd1);

    // conflict bursts on lanes 0 and 1 right after reset, one hot update in
    // every beat, so that both spill regions fill from their first entry on
    burst = depth + 8 + 64 + 40;
    for (int beat = 0; beat < 2 * burst; beat++)
      push_group_with(fresh_group(), (beat % 2) ? other : hot, 4'hF);
    push_stream(700);
    while (ingress_queue.size() > 700) begin
      @(posedge vif.core_clk);
      if (core_cycle > 400000)
        fail("conflict burst not accepted");
    end
    burst_end = core_cycle;
    full_rate_start = -1;
    full_rate_run = 0;
    wait_ingress_idle(100000);
    wait_changes(20000);
    recovery = full_rate_start - burst_end;
    $display("FIGURE spill_recovery_cycles %0d", recovery);
    last_hot = (change_cycle[hot] > change_cycle[other]) ? change_cycle[hot] : change_cycle[other];
    $display("INFO spill: depth %0d, bursts of %0d end at cycle %0d, last hot ID at cycle %0d, four updates per cycle from cycle %0d",
             depth, burst, burst_end, last_hot, full_rate_start);
    if (full_rate_start < 0)
      model.error("ingress never returned to one beat per cycle after the conflict burst");
    else if (full_rate_start > last_hot + 64)
      model.error($sformatf("ingress returned to one beat per cycle at cycle %0d, more than 64 cycles after the hot vertices' last ID (cycle %0d)",
                            full_rate_start, last_hot));
    read_register(REG_SPILLED, value);
    expect_true(value > 0, "SPILLED is zero after a conflict burst longer than queue and skid buffer");

    // two spilling updates in one beat
    for (int beat = 0; beat < 80; beat++) begin
      push_group_with(fresh_group(), (beat % 2) ? hot : second, 4'hF);
      push_group_with(fresh_group(), (beat % 2) ? second : hot, 4'hF);
    end
    for (int beat = 0; beat < 60; beat++)
      push_updates({vertex_id(hot), vertex_id(second), vertex_id(hot), vertex_id(second)},
                   {ordered_contribution(), ordered_contribution(), ordered_contribution(), ordered_contribution()}, 4'hF);
    push_stream(100);

    // bursts on lanes 0 and 1 together, so that two spill regions hold
    // entries at the same time and a refill must read the right one
    for (int beat = 0; beat < 2 * burst; beat++)
      push_group_with(fresh_group(), (beat % 2) ? other : hot, 4'hF);
    push_stream(100);

    // fence right behind a burst
    for (int beat = 0; beat < burst; beat++)
      push_group_with(fresh_group(), second, 4'hF);
    fence();
    push_stream(50);
    wait_ingress_idle(100000);

    // Both regions of a pair filled to the last entry while egress is held,
    // so that every offset is live in both at once
    held_capacity(capacity);
    fill_regions_held(0, 1, capacity);
    fill_regions_held(2, 3, capacity);
    verify_touched();
  endtask

  // Beats taken while egr_ready is low, with one update for every lane in
  // each beat. The lanes fill together, and the first beat that needs spill
  // writes for two of them is held.
  task held_capacity(output int capacity);
    logic [3:0][31:0] values;
    longint accepted_before;

    egress_ready_percent = 0;
    accepted_before = accepted_beats;
    for (int beat = 0; beat < 200; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = changing_contribution();
      push_group_updates(fresh_group(), values);
    end
    wait_core(400);
    capacity = int'(accepted_beats - accepted_before);
    egress_ready_percent = 100;
    wait_ingress_idle(40000);
    wait_changes(20000);
  endtask

  // With egress held the lanes take no update once their own buffers are
  // full. Beats that alternate between two lanes, one update each, must then
  // go on into both spill regions until each holds 64 entries.
  task fill_regions_held(int lane_a, int lane_b, int capacity);
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    longint accepted_before;
    int taken;
    int vertex;
    int lane;

    egress_ready_percent = 0;
    accepted_before = accepted_beats;
    for (int beat = 0; beat < 2 * (capacity + 64) + 40; beat++) begin
      lane = (beat % 2) ? lane_b : lane_a;
      vertex = group_vertex_in_lane(10'(fresh_group()), 2'(lane));
      ids = '0;
      values = '0;
      ids[beat % 4] = vertex_id(vertex);
      values[beat % 4] = changing_contribution();
      push_updates(ids, values, 4'(1 << (beat % 4)));
    end
    wait_core(600);
    taken = int'(accepted_beats - accepted_before);
    $display("INFO spill: %0d beats for lanes %0d and %0d taken while egr_ready was low (one update for all lanes: %0d)",
             taken, lane_a, lane_b, capacity);
    expect_true(taken >= 2 * (capacity + 64) - SPILL_HELD_SLACK,
                $sformatf("lanes %0d and %0d took %0d beats while egr_ready was low, expected at least %0d with both spill regions full",
                          lane_a, lane_b, taken, 2 * (capacity + 64) - SPILL_HELD_SLACK));
    egress_ready_percent = 100;
    wait_ingress_idle(40000);
    wait_changes(20000);
  endtask

  // OPERATIONS
  logic [31:0] fp32_specials [] = '{
    32'h0000_0000, 32'h8000_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
    32'hFFFF_FFFF, 32'h7FBF_FFFF, 32'h0080_0000, 32'h8080_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF,
    32'h0000_0001, 32'h807F_FFFF, 32'h0040_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h3F80_0001,
    32'h3380_0000, 32'hB380_0000, 32'h4B80_0000, 32'h0100_0000, 32'h80C0_0000, 32'h00C0_0000,
    32'h3DCC_CCCD, 32'h3E4C_CCCD, 32'h3400_0000, 32'h7F00_0000, 32'hFF00_0000, 32'h0080_0001,
    32'h8080_0001, 32'h4B80_0001
  };

  task test_operations();
    logic [127:0] data;
    logic [3:0][31:0] values;
    logic [31:0] stored;
    int count;
    int pairs;
    int groups;
    int index;

    setup_engine(OP_FADD);
    count = fp32_specials.size();
    pairs = count * count;
    groups = (pairs + 3) / 4;

    // every special against every special
    for (int group = 0; group < groups; group++) begin
      for (int slot = 0; slot < 4; slot++)
        data[32*slot +: 32] = fp32_specials[((4 * group + slot) / count) % count];
      push_access(1'b1, group, data);
    end
    wait_fabric_idle(20000);
    for (int group = 0; group < groups; group++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = fp32_specials[(4 * group + slot) % count];
      push_group_updates(group, values);
    end
    for (int group = 0; group < groups; group++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = fp32_specials[(7 * (4 * group + slot) + 3) % count];
      push_group_updates(group, values);
    end

    // random patterns and near cancellation
    for (int group = 300; group < 556; group++) begin
      for (int slot = 0; slot < 4; slot++)
        data[32*slot +: 32] = random_chance(50) ? random32() : random_fp32(-126, 127, 50);
      push_access(1'b1, group, data);
    end
    wait_fabric_idle(20000);
    for (int group = 300; group < 556; group++) begin
      for (int slot = 0; slot < 4; slot++) begin
        stored = model.vertex_value(4 * group + slot);
        case (random_below(4))
          0: values[slot] = stored ^ 32'h8000_0000;
          1: values[slot] = (stored ^ 32'h8000_0000) + 32'(random_below(3)) - 32'd1;
          2: values[slot] = random32();
          default: values[slot] = {~stored[31], stored[30:23] - 8'(random_below(30)), 23'(random32())};
        endcase
      end
      push_group_updates(group, values);
      for (int slot = 0; slot < 4; slot++)
        values[slot] = random_chance(50) ? random32() : random_fp32(-126, 127, 50);
      push_group_updates(group, values);
    end

    // overflow and NaN on one vertex
    index = 4 * 600;
    push_access(1'b1, 600, {96'd0, 32'h7F7F_FFFF});
    wait_fabric_idle(2000);
    push_single_update(index, 32'h7F7F_FFFF);
    push_single_update(index, 32'hFF80_0000);
    push_single_update(index, 32'h7F80_0000);
    push_single_update(index, 32'h3F80_0000);
    push_single_update(index, 32'hFFC0_0001);
    wait_ingress_idle(40000);

    // integer add and minimum, with each change of OP right behind updates
    load_groups_int(700, 64);
    push_config(REG_OP, 1'b1, {30'd0, OP_IADD});
    for (int group = 700; group < 764; group++) begin
      values = {32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000, integer_contribution()};
      push_group_updates(group, values);
      values = {integer_contribution(), 32'd0, 32'h7FFF_FFFF, 32'h8000_0000};
      push_group_updates(group, values);
    end
    push_config(REG_OP, 1'b1, {30'd0, OP_UMIN});
    for (int group = 700; group < 764; group++) begin
      values = {random32(), 32'hFFFF_FFFF, 32'd0, random32()};
      push_group_updates(group, values);
    end
    push_config(REG_OP, 1'b1, 32'd3);
    for (int group = 700; group < 764; group++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = random32() >> random_below(32);
      push_group_updates(group, values);
    end
    push_config(REG_OP, 1'b1, 32'hFFFF_FFF5);
    for (int group = 700; group < 764; group++) begin
      values = {random32(), random32(), 32'd0, 32'd1};
      push_group_updates(group, values);
    end
    push_config(REG_OP, 1'b1, {30'd0, OP_FADD});
    for (int group = 700; group < 764; group++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = random_fp32(-20, 20, 50);
      push_group_updates(group, values);
    end

    // minimum on the same vertices, with equal values that change nothing
    push_config(REG_OP, 1'b1, {30'd0, OP_UMIN});
    for (int group = 0; group < 64; group++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = random_chance(30) ? fp32_specials[random_below(count)] : random32();
      push_group_updates(group, values);
    end
    wait_ingress_idle(40000);
    verify_touched();
  endtask

  // REGISTERS AND FENCES
  task test_registers();
    int counts [] = '{1, 2, 3, 5, 7, 13, 31, 63, 64, 65, 100, 127, 129, 200};
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    logic [31:0] value;
    int target;

    // reset values, unknown addresses and read-only registers
    read_all_registers();
    foreach (counts[position])
      read_register(8'(9 + counts[position]), value);
    read_register(8'hFF, value);
    write_register(8'h09, 32'h1);
    write_register(8'h80, 32'hFFFF_FFFF);
    for (int address = 0; address <= 8; address++)
      if (address != REG_OP && address != REG_VERTEX_BASE)
        write_register(8'(address), random32());
    read_all_registers();

    // reserved and wide values
    write_register(REG_OP, 32'd1);
    write_register(REG_OP, 32'd2);
    write_register(REG_OP, 32'd3);
    write_register(REG_OP, 32'd7);
    read_register(REG_OP, value);
    write_register(REG_OP, 32'd5);
    write_register(REG_OP, 32'hFFFF_FFFC);
    write_register(REG_VERTEX_BASE, 32'hFFFF_FFFF);
    write_register(REG_VERTEX_BASE, 32'h000A_5A5A);
    write_register(REG_OP, {30'd0, OP_IADD});

    // fences after update counts that are not multiples of 64
    load_groups_int(0, 64);
    foreach (counts[position]) begin
      push_counted_updates(counts[position]);
      read_register(REG_UPDATES, value);
    end

    // word head: a fence right behind the only number of a 64-number word
    for (int round = 0; round < 3; round++) begin
      push_counted_updates((64 - int'(model.count_updates % 64)) % 64 + 64 * round);
      read_register(REG_UPDATES, value);
      push_counted_updates(1);
      read_register(REG_UPDATES, value);
    end

    // out-of-range updates, alone and mixed
    for (int beat = 0; beat < 5; beat++)
      push_updates({foreign_id(), foreign_id(), foreign_id(), foreign_id()}, '0, 4'(random32()) | 4'b0001);
    read_register(REG_DROPPED, value);
    for (int beat = 0; beat < 40; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        ids[slot] = random_chance(40) ? foreign_id() : vertex_id(int'(random_below(256)));
        values[slot] = integer_contribution();
      end
      push_updates(ids, values, 4'(random32()));
    end
    read_register(REG_DROPPED, value);
    push_updates({foreign_id(), foreign_id(), foreign_id(), foreign_id()}, '0, 4'hF);
    read_register(REG_UPDATES, value);

    // empty beats, then a fence
    push_empty_beats(7);
    read_register(REG_UPDATES, value);

    // packets back to back and right behind updates
    target = model.replies_received;
    for (int round = 0; round < 6; round++) begin
      push_stream(3);
      push_config(8'(random_below(9)), 1'b0, random32());
      push_config(REG_CHANGED, 1'b0, 32'd0);
      push_stream(1);
      target += 2;
    end
    wait_replies(target, 20000);
    read_all_registers();
  endtask

  // EGRESS BACK-PRESSURE
  task test_backpressure();
    logic [3:0][31:0] values;
    logic [31:0] value;
    longint accepted_before;
    int target;
    logic [19:0] new_base;

    setup_engine(OP_IADD);
    load_groups_int(0, 1024);

    // egr_ready low for 600 cycles under changing updates
    egress_ready_percent = 0;
    for (int beat = 0; beat < 500; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = random32() | 32'd1;
      push_group_updates(fresh_group(), values);
    end
    accepted_before = accepted_beats;
    wait_core(600);
    $display("INFO backpressure: %0d of 500 beats accepted while egr_ready was low for 600 cycles", accepted_beats - accepted_before);
    expect_true(accepted_beats - accepted_before < 500, "ingress did not stop while egr_ready was held low");
    egress_ready_percent = 100;
    wait_ingress_idle(40000);
    wait_changes(20000);

    // random egr_ready and gaps on ingress, with fences
    egress_ready_percent = 35;
    ingress_idle_percent = 20;
    target = model.replies_received;
    for (int round = 0; round < 8; round++) begin
      push_stream(100);
      push_config(REG_CHANGED, 1'b0, 32'd0);
      target++;
    end
    wait_replies(target, 100000);
    egress_ready_percent = 80;
    push_stream(300);
    wait_ingress_idle(40000);

    // VERTEX_BASE changes while the IDs of earlier updates are held
    egress_ready_percent = 0;
    ingress_idle_percent = 0;
    for (int beat = 0; beat < 30; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = random32() | 32'd1;
      push_group_updates(fresh_group(), values);
    end
    wait_core(50);
    new_base = model.vertex_base ^ 20'h5_0A0F;
    target = model.replies_received + 1;
    push_config(REG_VERTEX_BASE, 1'b1, {12'd0, new_base});
    wait_core(300);
    expect_true(model.replies_received < target, "reply of a VERTEX_BASE write sent while egr_ready was low");
    egress_ready_percent = 100;
    wait_replies(target, 20000);
    push_stream(20);
    for (int beat = 0; beat < 10; beat++)
      push_updates({{new_base ^ 20'h1, 12'(random32())}, {new_base ^ 20'h1, 12'(random32())},
                    {new_base ^ 20'h1, 12'(random32())}, {new_base ^ 20'h1, 12'(random32())}}, '0, 4'hF);
    read_register(REG_DROPPED, value);

    // long hold with a fence waiting behind it
    egress_ready_percent = 0;
    push_stream(60);
    push_config(REG_UPDATES, 1'b0, 32'd0);
    push_stream(20);
    wait_core(400);
    egress_ready_percent = 100;
    wait_ingress_idle(40000);
  endtask

  // FABRIC ACCESSES WITH UPDATES
  task test_fabric();
    logic [3:0][31:0] values;
    logic [127:0] data;
    int group;
    int first;

    setup_engine(OP_IADD);
    load_groups_int(0, 64);
    for (int group_index = 64; group_index < 1024; group_index++)
      reserved_group[group_index] = 1'b1;
    fabric_idle_percent = 30;
    response_ready_percent = 60;
    ingress_idle_percent = 20;
    egress_ready_percent = 80;

    for (int round = 0; round < 120; round++) begin
      if (round == 60)
        write_register(REG_OP, {30'd0, OP_FADD});

      // updates and drains on the same groups
      for (int beat = 0; beat < 12; beat++) begin
        group = int'(random_below(64));
        if (!group_known(group))
          continue;
        for (int slot = 0; slot < 4; slot++)
          values[slot] = contribution_for_op();
        push_group_updates(group, values);
        if (random_chance(40))
          push_access(1'b0, int'(random_below(64)), 128'd0);
        if (random_chance(20))
          push_access(1'b0, group, 128'd0);
      end

      // a load phase: fence, load, drain behind the load, collect (no drain
      // hold)
      if (round % 4 == 3) begin
        wait_ingress_idle(40000);
        fence();
        first = int'(random_below(56));
        for (int group_index = first; group_index < first + 8; group_index++) begin
          for (int slot = 0; slot < 4; slot++)
            data[32*slot +: 32] = (model.op == OP_FADD) ? random_fp32(-10, 0, 10) : random32();
          push_access(1'b1, group_index, data);
          if (random_chance(50))
            push_access(1'b0, group_index, 128'd0);
        end
      end
      wait_core(int'(random_below(40)));
    end
    wait_ingress_idle(40000);
    wait_fabric_idle(40000);
    calm_flow();

    // directed cases on groups that the random part leaves alone
    write_register(REG_OP, {30'd0, OP_IADD});
    load_groups_int(100, 16);
    updates_behind_drains(100);
    loads_beside_updates(104);
    accesses_beside_chains(110, 112);
  endtask

  // Each offset moves a burst of drains of one group against two updates of
  // every vertex of the group. Where the drains arrive first, the first
  // update waits at the head of its lane's buffer while they pass and the
  // second goes stale on it. Its wake must come from the first update, not
  // from the last drain, which went down the pipeline beside it.
  task updates_behind_drains(int group);
    for (int offset = 0; offset < 24; offset++) begin
      for (int drain = 0; drain < 8; drain++)
        push_access(1'b0, group, 128'd0);
      wait_core(offset);
      push_group_updates(group, {integer_contribution() | 32'd1, integer_contribution() | 32'd1,
                                 integer_contribution() | 32'd1, integer_contribution() | 32'd1});
      push_group_updates(group, {integer_contribution() | 32'd1, integer_contribution() | 32'd1,
                                 integer_contribution() | 32'd1, integer_contribution() | 32'd1});
      wait_ingress_idle(4000);
      wait_fabric_idle(4000);
      wait_changes(4000);
    end
  endtask

  // Loads of a group while updates of the other group of the same lines are
  // in flight, the load arriving at each distance from them, and a drain
  // right behind every load (no access hold, no drain hold).
  task loads_beside_updates(int group);
    logic [3:0][31:0] values;
    for (int offset = 0; offset < 24; offset++) begin
      for (int beat = 0; beat < 3; beat++) begin
        for (int slot = 0; slot < 4; slot++)
          values[slot] = integer_contribution();
        push_group_updates(group ^ 1, values);
      end
      wait_core(offset);
      push_access(1'b1, group, {random32(), random32(), random32(), random32()});
      push_access(1'b0, group, 128'd0);
      push_access(1'b0, group ^ 1, 128'd0);
      wait_ingress_idle(4000);
      wait_fabric_idle(4000);
      wait_changes(4000);
    end
  endtask

  // Accesses of an idle group must be answered while every lane replays a
  // chain of one hot vertex, since no update of their lines is queued. Each
  // drain waits behind a load of its group first, so that it is held at the
  // head of the lane's access buffer. The chains are fed, and every queue
  // stays full, until the last response arrives.
  task accesses_beside_chains(int hot, int idle);
    logic [3:0][31:0] values;
    int cycles;

    for (int beat = 0; beat < 80; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        values[slot] = integer_contribution() | 32'd1;
      push_group_updates(hot, values);
    end
    while (ingress_queue.size() > 8)
      @(posedge vif.core_clk);
    for (int pair = 0; pair < 8; pair++) begin
      push_access(1'b1, idle, {random32(), random32(), random32(), random32()});
      push_access(1'b0, idle, 128'd0);
    end
    cycles = 0;
    while (fabric_queue.size() > 0 || fabric_presenting || model.accesses.size() > 0) begin
      if (ingress_queue.size() < 8) begin
        for (int slot = 0; slot < 4; slot++)
          values[slot] = integer_contribution() | 32'd1;
        push_group_updates(hot, values);
      end
      @(posedge vif.core_clk);
      if (++cycles == ACCESS_BESIDE_CHAIN_CYCLES) begin
        model.error($sformatf("accesses of idle group %03h not answered within %0d cycles beside chains of group %03h",
                              idle, cycles, hot));
        break;
      end
    end
    $display("INFO fabric: 16 accesses of an idle group answered in %0d core cycles beside hot chains", cycles);
    wait_ingress_idle(40000);
    wait_fabric_idle(40000);
    wait_changes(20000);
  endtask

  // SEQUENCE WRAPS
  task test_wrap();
    int special_at [int];
    int total;
    int number;
    int group;
    int window;
    int lane3_hot;
    int vertex;
    int partner;
    int start;
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    logic [3:0] mask;

    setup_engine(OP_IADD);
    load_groups_int(0, 1024);

    // Vertices left idle for a whole pass, then hit by a same-line pair
    // whose numbers straddle their old number. In the first variant the
    // second of the pair carries the number in the tag (number only, in the
    // pipeline).
    for (int special = 0; special < 24; special++) begin
      reserve(64 + 2 * special);
      vertex = group_vertex_in_lane(10'(64 + 2 * special), 2'(special % 4));
      partner = group_vertex_in_lane(10'(65 + 2 * special), 2'(special % 4));
      start = 200 + 120 * special;
      special_at[start] = vertex;
      case (special % 3)
        0: begin
          special_at[start + 4095] = vertex;
          special_at[start + 4096] = vertex;
        end
        1: begin
          special_at[start + 4095] = vertex;
          special_at[start + 4096] = partner;
        end
        default: begin
          special_at[start + 4094] = partner;
          special_at[start + 4096] = vertex;
        end
      endcase
      special_at[start + 8191] = vertex;
      special_at[start + 8192] = vertex;
    end

    // Lane 3 takes no number for 128 numbers, which covers a whole 64-number
    // word, while its own chain waits in the conflict queue around it.
    window = 4096 + 3200;
    reserve(120);
    lane3_hot = group_vertex_in_lane(10'd120, 2'd3);
    for (int step = 0; step < 8; step++)
      special_at[window - 40 + 4 * step] = lane3_hot;
    for (int step = 0; step < 6; step++)
      special_at[window + 128 + 4 * step] = lane3_hot;

    total = 11200;
    number = 0;
    while (number < total) begin
      group = fresh_group();
      mask = 4'hF;
      for (int slot = 0; slot < 4; slot++) begin
        vertex = 4 * group + slot;
        if (special_at.exists(number))
          vertex = special_at[number];
        else if (number >= window && number < window + 128 && lane_of(12'(vertex)) == 2'd3)
          mask[slot] = 1'b0;
        ids[slot] = vertex_id(vertex);
        values[slot] = integer_contribution();
        if (mask[slot])
          number++;
      end
      push_updates(ids, values, mask);
      if (number >= 5001 && number < 5005)
        push_config(REG_UPDATES, 1'b0, 32'd0);
    end
    wait_ingress_idle(100000);
    read_register(REG_UPDATES, ids[0]);
    tags_across_wrap();
  endtask

  // Updates of one lane only, packed four to a beat in the given order.
  task push_lane_updates(index_list_t indices);
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;
    logic [3:0] mask;
    int slot;

    slot = 0;
    mask = '0;
    foreach (indices[position]) begin
      ids[slot] = vertex_id(indices[position]);
      values[slot] = integer_contribution() | 32'd1;
      mask[slot] = 1'b1;
      slot++;
      if (slot == 4 || position == indices.size() - 1) begin
        push_updates(ids, values, mask);
        slot = 0;
        mask = '0;
      end
    end
  endtask

  // Vertices of one lane that fill its queue entries 0 to 7 with a chain of
  // stale updates on one line. The update of another line in the middle
  // shifts the chain against its own first replay, so that the next update
  // of the lane is written into entry 8 and the one after it follows in the
  // next cycle, with no replay between them.
  task chain_filling_queue(int group, int lane, output index_list_t indices);
    int chained;

    chained = group_vertex_in_lane(10'(group), 2'(lane));
    indices.delete();
    for (int step = 0; step < 12; step++) begin
      if (step == 5)
        indices.push_back(group_vertex_in_lane(10'(fresh_group()), 2'(lane)));
      else
        indices.push_back(chained);
    end
  endtask

  // TAGS ACROSS A WRAP
  // In every lane, update P leaves its number X in the tag of line F and its
  // payload in queue entry 8. One pass of numbers later the same chain on
  // line E writes its next update, numbered X again, into that entry, and an
  // update of F follows in the next cycle. X on E must not count as live for
  // F, or F waits for a number that never retires on its line (number only).
  // Readers of a line whose tag holds their own number from the last pass
  // follow, each with a second update of its line right behind (reader
  // counted).
  task tags_across_wrap();
    int chain_group [4];
    int tagged_group [4];
    int owner_group [4];
    int reader_group [4];
    index_list_t indices;
    int first;
    int number;
    int group;
    logic [3:0] mask;
    logic [3:0][31:0] ids;
    logic [3:0][31:0] values;

    for (int lane = 0; lane < 4; lane++) begin
      chain_group[lane] = 600 + 8 * lane;
      tagged_group[lane] = 602 + 8 * lane;
      owner_group[lane] = 604 + 8 * lane;
      reader_group[lane] = 606 + 8 * lane;
      reserve(chain_group[lane]);
      reserve(tagged_group[lane]);
      reserve(owner_group[lane]);
      reserve(reader_group[lane]);
    end
    fence();
    first = int'(model.count_updates);
    number = first;

    // P behind its chain, one lane at a time on an idle engine, and two
    // updates of the next lane so that both passes take the same numbers
    for (int lane = 0; lane < 4; lane++) begin
      chain_filling_queue(chain_group[lane], lane, indices);
      indices.push_back(group_vertex_in_lane(10'(tagged_group[lane]), 2'(lane)));
      number += indices.size() + 2;
      push_lane_updates(indices);
      indices.delete();
      indices.push_back(group_vertex_in_lane(10'(fresh_group()), 2'((lane + 1) % 4)));
      indices.push_back(group_vertex_in_lane(10'(fresh_group()), 2'((lane + 1) % 4)));
      push_lane_updates(indices);
      wait_ingress_idle(4000);
      wait_core(200);
    end

    // readers' tags
    for (int lane = 0; lane < 4; lane++)
      ids[lane] = vertex_id(group_vertex_in_lane(10'(reader_group[lane]), 2'(lane)));
    push_updates(ids, {integer_contribution(), integer_contribution(), integer_contribution(), integer_contribution()}, 4'hF);
    number += 4;

    // rest of the pass
    while (number < first + 4096) begin
      group = fresh_group();
      mask = 4'hF;
      if (first + 4096 - number < 4)
        mask = 4'((1 << (first + 4096 - number)) - 1);
      for (int slot = 0; slot < 4; slot++) begin
        ids[slot] = vertex_id(4 * group + slot);
        values[slot] = integer_contribution();
      end
      push_updates(ids, values, mask);
      number += $countones(mask);
    end
    wait_ingress_idle(40000);
    wait_core(200);

    // X again on line E, then two updates of F
    for (int lane = 0; lane < 4; lane++) begin
      chain_filling_queue(owner_group[lane], lane, indices);
      indices.push_back(group_vertex_in_lane(10'(owner_group[lane]), 2'(lane)));
      indices.push_back(group_vertex_in_lane(10'(tagged_group[lane]), 2'(lane)));
      indices.push_back(group_vertex_in_lane(10'(tagged_group[lane]), 2'(lane)));
      push_lane_updates(indices);
      wait_ingress_idle(4000);
      wait_core(200);
    end

    // readers, each with a second update of its line right behind
    for (int lane = 0; lane < 4; lane++)
      ids[lane] = vertex_id(group_vertex_in_lane(10'(reader_group[lane]), 2'(lane)));
    push_updates(ids, {integer_contribution(), integer_contribution(), integer_contribution(), integer_contribution()}, 4'hF);
    push_updates(ids, {integer_contribution(), integer_contribution(), integer_contribution(), integer_contribution()}, 4'hF);
    fence();
  endtask

  // RESETS
  task random_traffic(int beats);
    logic [3:0][31:0] values;
    int group;
    for (int beat = 0; beat < beats; beat++) begin
      group = fresh_known_group();
      if (group < 0)
        continue;
      for (int slot = 0; slot < 4; slot++)
        values[slot] = contribution_for_op();
      if (random_chance(15))
        push_group_with(group, 4 * 40 + int'(random_below(4)), 4'(random32()));
      else
        push_group_updates(group, values);
      if (random_chance(15))
        push_access(1'b0, int'(random_below(256)), 128'd0);
      if (random_chance(3))
        push_config(8'(random_below(9)), 1'b0, 32'd0);
    end
  endtask

  task randomize_flow();
    egress_ready_percent = 20 + random_below(81);
    response_ready_percent = 30 + random_below(71);
    ingress_idle_percent = random_below(30);
    fabric_idle_percent = random_below(50);
  endtask

  task calm_flow();
    egress_ready_percent = 100;
    response_ready_percent = 100;
    ingress_idle_percent = 0;
    fabric_idle_percent = 0;
  endtask

  // After a core reset the registers are at their reset values and every
  // vertex that had work in flight is drained before it is used again.
  task recover(bit core);
    calm_flow();
    wait_ingress_idle(40000);
    wait_fabric_idle(40000);
    if (core) begin
      read_all_registers();
      setup_engine(random_chance(50) ? OP_IADD : OP_FADD);
    end
    resolve_uncertain();
  endtask

  task reset_rounds(bit core, bit fabric, int rounds);
    for (int round = 0; round < rounds; round++) begin
      randomize_flow();
      random_traffic(100 + int'(random_below(200)));
      wait_core(20 + int'(random_below(300)));
      reset_off_edge(core, fabric);
      $display("INFO %s: reset %0d (core %0d, fabric %0d) at %0.3f ns, ports open after %0d core cycles / %0d fabric cycles",
               test_name, round, core, fabric, ($realtime / 1ns), core_ready_cycles, fabric_ready_edges);
      recover(core);
    end
  endtask

  // Assert the reset just after each successive edge of either clock while
  // one access crosses between the clocks and back.
  task sweep_resets(bit core, bit fabric, int first_group);
    logic [127:0] data;
    longint accepted;
    longint latency;
    int edges;
    int group;

    calm_flow();
    accepted = accesses_accepted;
    push_access(1'b0, first_group, 128'd0);
    wait_fabric_idle(4000);
    latency = last_response_fab - last_access_accept_fab;
    edges = int'(2 * latency + 6);
    $display("INFO %s: access round trip %0d fab_clk cycles, reset swept over %0d clock edges", test_name, latency, edges);

    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      group = first_group + edge_count % 8;
      wait_ingress_idle(40000);
      wait_fabric_idle(40000);
      accepted = accesses_accepted;
      if (edge_count % 2 == 0) begin
        data = {random32(), random32(), random32(), random32()};
        push_access(1'b1, group, data);
      end else begin
        push_access(1'b0, group, 128'd0);
      end
      while (accesses_accepted == accepted)
        @(posedge vif.fab_clk);
      repeat (edge_count)
        @(posedge vif.core_clk or posedge vif.fab_clk);
      #(0.1 * 1ns);
      apply_reset(core, fabric, RESET_LENGTH_NS, 1'b1);
      recover(core);
    end
  endtask

  task test_core_reset();
    setup_engine(OP_IADD);
    load_groups_int(0, 256);
    for (int group = 256; group < 1024; group++)
      reserved_group[group] = 1'b1;
    reset_rounds(1'b1, 1'b0, 10);
    sweep_resets(1'b1, 1'b0, 200);
    random_traffic(200);
  endtask

  task test_both_resets();
    setup_engine(OP_FADD);
    load_groups_fp(0, 256);
    for (int group = 256; group < 1024; group++)
      reserved_group[group] = 1'b1;
    reset_rounds(1'b1, 1'b1, 10);
    sweep_resets(1'b1, 1'b1, 200);
    random_traffic(200);
  endtask

  task test_fabric_reset();
    logic [127:0] data;
    longint accepted;
    int hot;
    int fresh;

    setup_engine(OP_IADD);
    load_groups_int(0, 1024);

    // fabric resets while ingress streams at full rate
    for (int round = 0; round < 5; round++) begin
      push_stream(300);
      for (int drain = 0; drain < 40; drain++)
        push_access(1'b0, int'(random_below(1024)), 128'd0);
      wait_core(100 + int'(random_below(150)));
      reset_off_edge(1'b0, 1'b1);
      $display("INFO %s: fabric reset %0d at %0.3f ns, %0d beats still queued, port open after %0d fabric cycles",
               test_name, round, ($realtime / 1ns), ingress_queue.size(), fabric_ready_edges);
      wait_ingress_idle(40000);
      resolve_uncertain();
    end

    sweep_resets(1'b0, 1'b1, 200);

    // Drains held behind chains in every lane are cut off by a fabric reset.
    // A later drain of another group must get its own data.
    reserve(300);
    reserve(310);
    hot = 300;
    fresh = 310;
    data = {32'hA5A5_0003, 32'hA5A5_0002, 32'hA5A5_0001, 32'hA5A5_0000};
    push_access(1'b1, fresh, data);
    push_access(1'b1, hot, {random32(), random32(), random32(), random32()});
    wait_fabric_idle(4000);
    for (int round = 0; round < 3; round++) begin
      for (int beat = 0; beat < 40; beat++)
        push_group_updates(hot, {integer_contribution(), integer_contribution(), integer_contribution(), integer_contribution()});
      wait_core(10 + 5 * round);
      accepted = accesses_accepted;
      for (int drain = 0; drain < 4; drain++)
        push_access(1'b0, hot, 128'd0);
      while (accesses_accepted < accepted + 2 + round % 2)
        @(posedge vif.fab_clk);
      #(0.2 * 1ns);
      reset_probe_group = fresh;
      apply_reset(1'b0, 1'b1, RESET_LENGTH_NS, 1'b1);
      for (int drain = 0; drain < 4; drain++)
        push_access(1'b0, fresh, 128'd0);
      wait_fabric_idle(4000);
      wait_ingress_idle(40000);
      resolve_uncertain();
    end
    reset_probe_group = 1023;
  endtask

  // RANDOM MIX
  task test_random();
    setup_engine(OP_FADD);
    load_groups_fp(0, 512);
    for (int group = 512; group < 1024; group++)
      reserved_group[group] = 1'b1;
    for (int episode = 0; episode < 40; episode++) begin
      randomize_flow();
      case (random_below(6))
        0: random_traffic(200);
        1: begin
          push_stream(150);
          write_register(REG_OP, {30'd0, 2'(random_below(3))});
        end
        2: begin
          for (int beat = 0; beat < 30; beat++)
            push_group_with(fresh_group(), 4 * 2 + int'(random_below(4)), 4'hF);
          random_traffic(50);
        end
        3: begin
          random_traffic(120);
          wait_core(int'(random_below(200)));
          reset_off_edge(1'b1, random_chance(50));
          recover(1'b1);
        end
        4: begin
          random_traffic(120);
          wait_core(int'(random_below(200)));
          reset_off_edge(1'b0, 1'b1);
          recover(1'b0);
        end
        default: begin
          wait_ingress_idle(40000);
          fence();
          load_groups_int(int'(random_below(500)), 8);
          random_traffic(80);
        end
      endcase
    end
    calm_flow();
    wait_ingress_idle(40000);
  endtask

  // MAIN
  task run();
    check_reference();
    start_run();
    case (test_name)
      "workload": test_workload();
      "conflicts": test_conflicts();
      "spill": test_spill();
      "operations": test_operations();
      "registers": test_registers();
      "backpressure": test_backpressure();
      "fabric": test_fabric();
      "wrap": test_wrap();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endclass
