// Port-level reference model and scoreboard of the graph-update engine.
class gue_ref_model;

  typedef struct packed {
    logic [31:0] id;
    int          prefix;                 // vertex prefix once the update has applied
  } change_t;

  typedef enum logic [1:0] {
    REPLY_EXACT,
    REPLY_STALE,
    REPLY_SPILLED,
    REPLY_PARAMS
  } reply_kind_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  address;
    logic        write;
    logic        error;
    logic [31:0] value;
    reply_kind_t kind;
  } reply_t;

  typedef struct packed {
    logic             load;
    logic [9:0]       group;
    logic [127:0]     data;
    longint           accept_time;
    logic [3:0][31:0] low;               // lowest prefix a drain may return
    logic [3:0][31:0] limit;             // prefix of a later load, or all ones
    logic [3:0][31:0] event_prefix;      // prefix a load creates
  } access_t;

  typedef enum logic [1:0] {
    START_VALUE,                         // prefix 0 holds one known value
    START_ANY,                           // never loaded, any value
    START_SET                            // one of the start candidates
  } start_kind_t;

  string name;
  longint now_ps;

  // REGISTERS
  logic [1:0]  op;
  logic [19:0] vertex_base;
  logic [31:0] count_updates;
  logic [31:0] count_dropped;
  logic [31:0] count_changed;
  logic [31:0] last_stale;
  logic [31:0] last_spilled;
  logic [31:0] params;
  bit          params_seen;

  // VERTICES
  logic [31:0] history [4096][$];        // value after each prefix of a vertex's events
  longint      event_time [4096][$];     // acceptance of event p at index p-1
  start_kind_t start_kind [4096];
  logic [31:0] start_set [4096][$];
  bit          determined [4096];        // a value is known from some prefix on
  int          applied [4096];           // prefix known to have taken effect
  int          update_prefix [4096];     // prefix after the last update
  int          floor_prefix [4096];      // prefix after the last accepted load
  int          loads_pending [4096];

  // EGRESS
  change_t     expected_changes [4096][$];
  int          changes_pending;
  reply_t      expected_replies [$];
  bit          fence_open;
  int          replies_received;
  int          changes_received;

  // FABRIC
  access_t     accesses [$];
  int          responses_received;
  int          drains_checked;

  // ERRORS
  int          errors;
  string       first_error;

  function new(string name);
    this.name = name;
    errors = 0;
    changes_pending = 0;
    fence_open = 0;
    replies_received = 0;
    changes_received = 0;
    responses_received = 0;
    drains_checked = 0;
    params = 0;
    params_seen = 0;
    for (int index = 0; index < 4096; index++)
      restart(index, START_ANY, 32'd0);
    reset_registers();
  endfunction

  function void error(string text);
    string line;
    errors++;
    line = $sformatf("[%s] t=%0.3f ns: %s", name, real'(now_ps) / 1000.0, text);
    if (errors == 1)
      first_error = line;
    if (errors <= 20)
      $display("MISMATCH %s", line);
  endfunction

  // VERTEX STATE
  function void restart(int index, start_kind_t kind, logic [31:0] value);
    history[index].delete();
    history[index].push_back(value);
    event_time[index].delete();
    start_kind[index] = kind;
    if (kind != START_SET)
      start_set[index].delete();
    determined[index] = (kind == START_VALUE);
    applied[index] = 0;
    update_prefix[index] = 0;
    floor_prefix[index] = 0;
    loads_pending[index] = 0;
  endfunction

  function int last_prefix(int index);
    return history[index].size() - 1;
  endfunction

  function bit value_matches(int index, int prefix, logic [31:0] value);
    if (prefix > 0)
      return history[index][prefix] == value;
    case (start_kind[index])
      START_VALUE: return history[index][0] == value;
      START_ANY: return 1'b1;
      default: begin
        foreach (start_set[index][position])
          if (start_set[index][position] == value)
            return 1'b1;
        return 1'b0;
      end
    endcase
  endfunction

  function string prefix_text(int index, int prefix);
    if (prefix > 0 || start_kind[index] == START_VALUE)
      return $sformatf("%08h", history[index][prefix]);
    if (start_kind[index] == START_ANY)
      return "any";
    return $sformatf("one of %p", start_set[index]);
  endfunction

  // Replace a vertex whose last events may or may not have taken effect by
  // the set of values it can hold now.
  function void unsettle(int index);
    logic [31:0] values [$];
    bit any_value;
    if (applied[index] >= last_prefix(index)) begin
      if (determined[index] && last_prefix(index) > 0)
        restart(index, START_VALUE, history[index][last_prefix(index)]);
      return;
    end
    any_value = 0;
    for (int prefix = applied[index]; prefix <= last_prefix(index); prefix++) begin
      if (prefix == 0 && start_kind[index] == START_ANY)
        any_value = 1;
      else if (prefix == 0 && start_kind[index] == START_SET)
        foreach (start_set[index][position])
          values.push_back(start_set[index][position]);
      else
        values.push_back(history[index][prefix]);
    end
    if (any_value) begin
      restart(index, START_ANY, 32'd0);
    end else begin
      values = values.unique();
      if (values.size() == 1) begin
        restart(index, START_VALUE, values[0]);
      end else begin
        start_set[index] = values;
        restart(index, START_SET, 32'd0);
      end
    end
  endfunction

  function bit vertex_known(int index);
    return determined[index] && loads_pending[index] == 0;
  endfunction

  function bit vertex_settled(int index);
    return applied[index] >= last_prefix(index) && loads_pending[index] == 0;
  endfunction

  function logic [31:0] vertex_value(int index);
    return history[index][last_prefix(index)];
  endfunction

  // REGISTERS
  function void reset_registers();
    op = gue_ref_pkg::OP_FADD;
    vertex_base = 20'd0;
    count_updates = 0;
    count_dropped = 0;
    count_changed = 0;
    last_stale = 0;
    last_spilled = 0;
  endfunction

  // INGRESS
  function void accept_beat(logic beat_type, logic [3:0] mask, logic [255:0] data, longint now);
    logic [31:0] vertex;
    logic [31:0] contribution;
    now_ps = now;
    if (fence_open)
      error("ingress beat accepted while a fence reply was still pending");
    if (beat_type) begin
      accept_config(data[63:0]);
      return;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (!mask[slot])
        continue;
      vertex = data[64*slot +: 32];
      contribution = data[64*slot+32 +: 32];
      if (vertex[31:12] != vertex_base) begin
        count_dropped++;
      end else begin
        count_updates++;
        apply_update(int'(vertex[11:0]), contribution);
      end
    end
  endfunction

  function void apply_update(int index, logic [31:0] contribution);
    logic [31:0] stored;
    logic [31:0] result;
    if (!vertex_known(index)) begin
      error($sformatf("bench fault: update to vertex %03h whose value is not known", index));
      return;
    end
    stored = vertex_value(index);
    result = gue_ref_pkg::apply_op(op, stored, contribution);
    history[index].push_back(result);
    event_time[index].push_back(now_ps);
    update_prefix[index] = last_prefix(index);
    if (result != stored) begin
      expected_changes[index].push_back('{id: {vertex_base, 12'(index)}, prefix: last_prefix(index)});
      changes_pending++;
    end
  endfunction

  function void accept_config(logic [63:0] packet);
    logic [7:0]  address;
    logic        write;
    logic [15:0] tag;
    logic [31:0] data;
    reply_t      reply;

    address = packet[7:0];
    write = packet[8];
    tag = packet[31:16];
    data = packet[63:32];

    // The packet is taken at the handshake; its register access waits for
    // every earlier update and changed ID. The updates before it are counted
    // as applied once its reply arrives, which no beat can pass, and the
    // reply itself is checked to follow every earlier changed ID.
    reply = '{tag: tag, address: address, write: write, error: 1'b0, value: 32'd0, kind: REPLY_EXACT};
    case (address)
      gue_ref_pkg::REG_ID: reply.value = gue_ref_pkg::ENGINE_ID;
      gue_ref_pkg::REG_OP: begin
        if (write && data[1:0] == 2'd3)
          reply.error = 1'b1;
        else if (write)
          op = data[1:0];
        reply.value = {30'd0, op};
      end
      gue_ref_pkg::REG_VERTEX_BASE: begin
        if (write)
          vertex_base = data[19:0];
        reply.value = {12'd0, vertex_base};
      end
      gue_ref_pkg::REG_UPDATES: reply.value = count_updates;
      gue_ref_pkg::REG_DROPPED: reply.value = count_dropped;
      gue_ref_pkg::REG_STALE: reply.kind = REPLY_STALE;
      gue_ref_pkg::REG_CHANGED: reply.value = count_changed;
      gue_ref_pkg::REG_SPILLED: reply.kind = REPLY_SPILLED;
      gue_ref_pkg::REG_PARAMS: reply.kind = REPLY_PARAMS;
      default: reply.error = 1'b1;
    endcase
    if (write && address != gue_ref_pkg::REG_OP && address != gue_ref_pkg::REG_VERTEX_BASE)
      reply.error = 1'b1;
    if (reply.error) begin
      reply.value = 32'd0;
      reply.kind = REPLY_EXACT;
    end
    expected_replies.push_back(reply);
    fence_open = 1;
  endfunction

  // EGRESS
  function void take_egress(logic beat_type, logic [3:0] mask, logic [127:0] data, longint now);
    now_ps = now;
    if (!beat_type) begin
      if (mask == 4'd0)
        error("ID beat with an empty mask");
      for (int slot = 0; slot < 4; slot++) begin
        if (mask[slot])
          take_change(slot, data[32*slot +: 32]);
        else if (data[32*slot +: 32] != 0)
          error($sformatf("unused ID slot %0d is %08h, not zero", slot, data[32*slot +: 32]));
      end
    end else begin
      if (mask != 4'b0001)
        error($sformatf("reply beat with mask %04b", mask));
      if (data[127:64] != 0 || data[15:10] != 0)
        error($sformatf("reply beat has unused bits set: %032h", data));
      take_reply(data[63:0]);
    end
  endfunction

  function void take_change(int slot, logic [31:0] id);
    int index;
    change_t expected;
    index = int'(id[11:0]);
    count_changed++;
    changes_received++;
    if (gue_ref_pkg::lane_of(id[11:0]) != 2'(slot))
      error($sformatf("ID %08h in slot %0d belongs to lane %0d", id, slot, gue_ref_pkg::lane_of(id[11:0])));
    if (expected_changes[index].size() == 0) begin
      error($sformatf("ID %08h sent with no update that changed vertex %03h", id, index));
      return;
    end
    expected = expected_changes[index].pop_front();
    changes_pending--;
    if (expected.id != id)
      error($sformatf("ID %08h sent, expected %08h for that update of vertex %03h", id, expected.id, index));
    if (applied[index] < expected.prefix)
      applied[index] = expected.prefix;
  endfunction

  function void take_reply(logic [63:0] data);
    reply_t expected;
    logic [31:0] value;
    replies_received++;
    if (expected_replies.size() == 0) begin
      error($sformatf("reply %016h with no configuration packet", data));
      return;
    end
    expected = expected_replies.pop_front();
    fence_open = 0;
    for (int index = 0; index < 4096; index++)
      if (applied[index] < update_prefix[index])
        applied[index] = update_prefix[index];
    value = data[63:32];
    if (changes_pending != 0)
      error($sformatf("reply (tag %04h) sent ahead of %0d changed IDs of earlier updates", expected.tag, changes_pending));
    if (data[7:0] != expected.address || data[8] != expected.write || data[31:16] != expected.tag)
      error($sformatf("reply address %02h write %0d tag %04h, expected %02h %0d %04h",
                      data[7:0], data[8], data[31:16], expected.address, expected.write, expected.tag));
    if (data[9] != expected.error)
      error($sformatf("reply to address %02h write %0d has error %0d, expected %0d",
                      expected.address, expected.write, data[9], expected.error));
    case (expected.kind)
      REPLY_STALE: begin
        if (value < last_stale || value > count_updates)
          error($sformatf("STALE reads %0d, outside %0d to %0d", value, last_stale, count_updates));
        last_stale = value;
      end
      REPLY_SPILLED: begin
        if (value < last_spilled || value > count_updates)
          error($sformatf("SPILLED reads %0d, outside %0d to %0d", value, last_spilled, count_updates));
        last_spilled = value;
      end
      REPLY_PARAMS: begin
        if (value[31:6] != 0 || value[5:0] == 0)
          error($sformatf("PARAMS reads %08h", value));
        if (params_seen && value != params)
          error($sformatf("PARAMS reads %08h, earlier %08h", value, params));
        params = value;
        params_seen = 1;
      end
      default: begin
        if (expected.address == gue_ref_pkg::REG_CHANGED && !expected.error)
          expected.value = count_changed;
        if (value != expected.value)
          error($sformatf("register %02h (write %0d, tag %04h) reads %08h, expected %08h",
                          expected.address, expected.write, expected.tag, value, expected.value));
      end
    endcase
  endfunction

  // FABRIC
  function void accept_access(logic load, logic [9:0] group, logic [127:0] data, longint now);
    access_t access;
    int index;
    now_ps = now;
    access.load = load;
    access.group = group;
    access.data = data;
    access.accept_time = now;
    for (int slot = 0; slot < 4; slot++) begin
      index = 4 * int'(group) + slot;
      access.low[slot] = (applied[index] > floor_prefix[index]) ? applied[index] : floor_prefix[index];
      access.limit[slot] = '1;
      access.event_prefix[slot] = 0;
      if (!load)
        continue;
      if (applied[index] < update_prefix[index])
        error($sformatf("bench fault: load of vertex %03h with updates in flight", index));
      foreach (accesses[position])
        if (accesses[position].group == group && accesses[position].limit[slot] == '1)
          accesses[position].limit[slot] = last_prefix(index);
      history[index].push_back(data[32*slot +: 32]);
      event_time[index].push_back(now);
      floor_prefix[index] = last_prefix(index);
      access.event_prefix[slot] = last_prefix(index);
      determined[index] = 1;
      loads_pending[index]++;
    end
    accesses.push_back(access);
  endfunction

  function void access_response(logic load, logic [127:0] data, longint now);
    access_t access;
    int index;
    int high;
    bit found;
    logic [31:0] value;
    string allowed;
    now_ps = now;
    responses_received++;
    if (accesses.size() == 0) begin
      error($sformatf("fabric response (load %0d, data %032h) with no access outstanding", load, data));
      return;
    end
    access = accesses.pop_front();
    if (load != access.load)
      error($sformatf("fabric response load flag %0d for a %s of group %03h", load, access.load ? "load" : "drain", access.group));
    for (int slot = 0; slot < 4; slot++) begin
      index = 4 * int'(access.group) + slot;
      value = data[32*slot +: 32];
      if (access.load) begin
        if (value != 0)
          error($sformatf("load response of group %03h carries data %032h", access.group, data));
        loads_pending[index]--;
        if (applied[index] < int'(access.event_prefix[slot]))
          applied[index] = int'(access.event_prefix[slot]);
        continue;
      end
      high = last_prefix(index);
      while (high > 0 && event_time[index][high-1] > now)
        high--;
      if (access.limit[slot] != '1 && high > int'(access.limit[slot]))
        high = int'(access.limit[slot]);
      if (high < int'(access.low[slot]))
        high = int'(access.low[slot]);
      found = 0;
      for (int prefix = int'(access.low[slot]); prefix <= high; prefix++)
        if (value_matches(index, prefix, value))
          found = 1;
      drains_checked++;
      if (!found) begin
        allowed = "";
        for (int prefix = int'(access.low[slot]); prefix <= high && prefix < int'(access.low[slot]) + 6; prefix++)
          allowed = {allowed, " ", prefix_text(index, prefix)};
        error($sformatf("drain of vertex %03h (group %03h, accepted at %0.3f ns) returned %08h, expected the value after %0d to %0d of its events:%s%s",
                        index, access.group, real'(access.accept_time) / 1000.0, value,
                        access.low[slot], high, allowed, (high - int'(access.low[slot]) >= 6) ? " ..." : ""));
      end else if (start_kind[index] == START_SET && last_prefix(index) == 0 && !access_outstanding(index)) begin
        restart(index, START_VALUE, value);
      end
    end
  endfunction

  function bit access_outstanding(int index);
    foreach (accesses[position])
      if (accesses[position].group == 10'(index / 4))
        return 1'b1;
    return 1'b0;
  endfunction

  // RESETS
  // Core side of a core reset: registers, counters, fences and IDs.
  function void core_reset(longint now);
    now_ps = now;
    reset_registers();
    for (int index = 0; index < 4096; index++)
      expected_changes[index].delete();
    changes_pending = 0;
    expected_replies.delete();
    fence_open = 0;
  endfunction

  // Accesses that will get no response. Loads among them may or may not have
  // been written, so their vertices become uncertain.
  function void drop_accesses(longint now);
    int index;
    now_ps = now;
    foreach (accesses[position]) begin
      if (!accesses[position].load)
        continue;
      for (int slot = 0; slot < 4; slot++) begin
        index = 4 * int'(accesses[position].group) + slot;
        loads_pending[index]--;
      end
    end
    for (int position = 0; position < accesses.size(); position++) begin
      if (!accesses[position].load)
        continue;
      for (int slot = 0; slot < 4; slot++)
        unsettle(4 * int'(accesses[position].group) + slot);
    end
    accesses.delete();
  endfunction

  // Updates in flight at a core reset are lost or applied, in order.
  function void unsettle_all();
    for (int index = 0; index < 4096; index++)
      unsettle(index);
  endfunction

  // BOOKKEEPING
  function int pending_changes();
    return changes_pending;
  endfunction

  function bit idle();
    return changes_pending == 0 && expected_replies.size() == 0 && accesses.size() == 0;
  endfunction

endclass
