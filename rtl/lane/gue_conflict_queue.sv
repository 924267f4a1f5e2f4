// Conflict queue holding stale updates until their predecessor retires.
module gue_conflict_queue #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // entry write from S2
  input  logic        load_valid,
  input  logic        enq_valid,
  input  logic        enq_ready,
  input  logic        enq_wake,
  input  logic [11:0] enq_index,
  input  logic [31:0] enq_value,
  input  logic [11:0] enq_seq,
  input  logic [11:0] enq_pred,

  // update in S5, which retires in the next cycle
  input  logic        wake_valid,
  input  logic [11:0] wake_seq,
  input  logic [8:0]  wake_line,

  // liveness lookup, line from S1 and number from S2
  input  logic        look_next,
  input  logic [8:0]  look_line,
  input  logic        look_enq,
  input  logic [11:0] look_seq,
  output logic        look_hit,

  // access hold lookup for the next cycle, present head and head after a pop
  input  logic [8:0]  access_line,
  input  logic [8:0]  access_next_line,
  output logic        access_hit,
  output logic        access_next_hit,

  // replay
  output logic        select_now,
  output logic        replay_valid,
  output logic [11:0] replay_index,
  output logic [31:0] replay_value,
  output logic [11:0] replay_seq,

  output logic        empty
);

  // ENTRY STATE
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] selected;      // replay in S1, entry freed at the next edge
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] wake;
  logic [DEPTH-1:0] wake_next;
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] grant;
  logic [DEPTH-1:0] look_line_equal;
  logic [DEPTH-1:0] look_match;
  logic [DEPTH-1:0] access_match;
  logic [DEPTH-1:0] access_next_match;

  logic [11:0] entry_index [DEPTH];
  logic [31:0] entry_value [DEPTH];
  logic [11:0] entry_seq [DEPTH];
  logic [11:0] entry_pred [DEPTH];

  // FREE ENTRY
  always_comb begin
    free_onehot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
      end
    end
  end

  // ENTRY PAYLOAD
  // Every fresh update in S2 is written into the free entry, and the late
  // stale decision only sets the valid flag. This keeps the tag compare off
  // the clock-gate enables of the payload.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [11:0] index_q;
    logic [31:0] value_q;
    logic [11:0] seq_q;
    logic [11:0] pred_q;

    gue_icg u_icg (
      .clk         (clk),
      .enable      (load_valid & free_onehot[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index_q <= enq_index;
      value_q <= enq_value;
      seq_q <= enq_seq;
      pred_q <= enq_pred;
    end

    assign entry_index[i] = index_q;
    assign entry_value[i] = value_q;
    assign entry_seq[i] = seq_q;
    assign entry_pred[i] = pred_q;
  end

  // WAKE AND SELECT
  // The wake match runs one cycle ahead against the update in S5, which has no
  // way to stall, and is registered. In the retire cycle only the registered
  // match, the flags and the age matrix are left before the select. A stale
  // update whose predecessor is in S5 as it enters comes with enq_wake.
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    logic pred_equal;
    logic line_equal;

    assign pred_equal = entry_pred[i] == wake_seq;
    assign line_equal = entry_index[i][11:3] == wake_line;
    assign wake_next[i] = wake_valid & valid[i] & ~ready[i] & pred_equal & line_equal;
    assign request[i] = valid[i] & ~selected[i] & (ready[i] | wake[i]);
    assign look_match[i] = valid[i] & look_line_equal[i] & (entry_seq[i] == look_seq);
    assign access_match[i] = valid[i] & (entry_index[i][11:3] == access_line);
    assign access_next_match[i] = valid[i] & (entry_index[i][11:3] == access_next_line);
  end

  // LIVENESS LINE COMPARE
  // The lines are compared one cycle ahead against the fresh update in S1, so
  // that only the number compare follows the tag read. An entry written at the
  // same edge takes the line compare of the update in S2.
  logic look_clk;

  gue_icg u_icg_look (
    .clk         (clk),
    .enable      (look_next),
    .test_enable (test_enable),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load_valid && free_onehot[i]) begin
        look_line_equal[i] <= look_enq;
      end else begin
        look_line_equal[i] <= entry_index[i][11:3] == look_line;
      end
    end
  end

  // AGE ORDER
  // The free entry is made the youngest whenever a payload is written into it.
  // A free entry never requests, so this is safe and keeps the stale decision
  // off the order bits.
  gue_age_matrix #(
    .DEPTH (DEPTH)
  ) u_age (
    .clk        (clk),
    .enq_valid  (load_valid),
    .enq_onehot (free_onehot),
    .request    (request),
    .grant      (grant)
  );

  assign select_now = |request;
  assign look_hit = |look_match;
  assign access_hit = |access_match;
  assign access_next_hit = |access_next_match;
  assign empty = ~(|valid);

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
      wake <= '0;
      selected <= '0;
    end else begin
      // The flags of a free entry are written with every payload, so only
      // the valid flag waits for the stale decision.
      for (int i = 0; i < DEPTH; i++) begin
        if (load_valid && free_onehot[i]) begin
          valid[i] <= enq_valid;
          ready[i] <= enq_ready;
          wake[i] <= enq_wake;
        end else if (selected[i]) begin
          valid[i] <= 1'b0;
          ready[i] <= 1'b0;
          wake[i] <= 1'b0;
        end else begin
          ready[i] <= ready[i] | wake[i];
          wake[i] <= wake_next[i];
        end
      end
      selected <= grant;
    end
  end

  // REPLAY MUX
  // The entry mux runs from the registered grant in the cycle the replay is
  // in S1, so the wake match and the age matrix alone form the select loop.
  always_comb begin
    replay_index = '0;
    replay_value = '0;
    replay_seq = '0;
    for (int i = 0; i < DEPTH; i++) begin
      replay_index = replay_index | ({12{selected[i]}} & entry_index[i]);
      replay_value = replay_value | ({32{selected[i]}} & entry_value[i]);
      replay_seq = replay_seq | ({12{selected[i]}} & entry_seq[i]);
    end
  end

  assign replay_valid = |selected;

  // INVARIANTS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !load_valid || (free_onehot != '0));
  single_wake: assert property (@(posedge clk) disable iff (!rst_n) (wake & (wake - 1'b1)) == '0);
  single_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);
  oldest_found: assert property (@(posedge clk) disable iff (!rst_n) (request == '0) || (grant != '0));
  single_replay: assert property (@(posedge clk) disable iff (!rst_n) (selected & (selected - 1'b1)) == '0);
  replay_held: assert property (@(posedge clk) disable iff (!rst_n) (selected & ~valid) == '0);

endmodule
