// Lane partition that applies the updates of one quarter of the vertex slice.
module gue_lane #(
  parameter int CQ_DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        upd_valid,
  input  logic [11:0] upd_index,
  input  logic [31:0] upd_value,
  input  logic [11:0] upd_seq,
  output logic        upd_credit,

  input  logic        acc_valid,
  input  logic        acc_load,
  input  logic [9:0]  acc_group,
  input  logic [31:0] acc_data,
  output logic        acc_credit,
  output logic        acc_rsp_valid,
  output logic [31:0] acc_rsp_data,

  output logic        ret_valid,
  output logic [11:0] ret_seq,

  output logic        chg_valid,
  output logic [11:0] chg_index,
  input  logic        chg_credit,

  input  logic [1:0]  cfg_op,

  output logic        sts_stale,
  output logic        sts_idle,
  output logic        sts_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CHG_DEPTH = CQ_DEPTH + 16;
  localparam int UPD_DEPTH = 8;
  localparam int ACC_DEPTH = 4;
  localparam int CHG_CREDITS = 8;
  localparam int FREE_WIDTH = $clog2(CQ_DEPTH + 1);
  localparam int RESERVED_WIDTH = $clog2(CHG_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CHG_CREDITS + 1);

  logic clk;
  logic test_enable;

  assign clk = core_clk;
  assign test_enable = scan_en | test_mode;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // INPUT PIN REGISTERS
  // ---------------------------------------------------------------------------
  logic        rst_n;
  logic        in_upd_valid;
  logic [11:0] in_upd_index;
  logic [31:0] in_upd_value;
  logic [11:0] in_upd_seq;
  logic        in_acc_valid;
  logic        in_acc_load;
  logic [9:0]  in_acc_group;
  logic [31:0] in_acc_data;
  logic        in_chg_credit;
  logic [1:0]  op;
  logic        in_upd_clk;
  logic        in_acc_clk;

  // The reset is registered at the pin like every other input, so the lane
  // enters and leaves reset one edge after core_rst_n.
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_upd_valid <= 1'b0;
      in_acc_valid <= 1'b0;
      in_chg_credit <= 1'b0;
      op <= '0;
    end else begin
      in_upd_valid <= upd_valid;
      in_acc_valid <= acc_valid;
      in_chg_credit <= chg_credit;
      op <= cfg_op;
    end
  end

  gue_icg u_icg_in_upd (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (test_enable),
    .gated_clk   (in_upd_clk)
  );

  always_ff @(posedge in_upd_clk) begin
    in_upd_index <= upd_index;
    in_upd_value <= upd_value;
    in_upd_seq <= upd_seq;
  end

  gue_icg u_icg_in_acc (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (test_enable),
    .gated_clk   (in_acc_clk)
  );

  always_ff @(posedge in_acc_clk) begin
    in_acc_load <= acc_load;
    in_acc_group <= acc_group;
    in_acc_data <= acc_data;
  end

  // ---------------------------------------------------------------------------
  // OWNER-TAG INITIALISATION
  // ---------------------------------------------------------------------------
  logic [6:0] init_row;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 1'b1;
      init_done <= init_row == 7'd127;
    end
  end

  // ---------------------------------------------------------------------------
  // UPDATE AND ACCESS BUFFERS
  // ---------------------------------------------------------------------------
  logic        upd_empty;
  logic [11:0] upd_head_index;
  logic [31:0] upd_head_value;
  logic [11:0] upd_head_seq;
  logic        acc_empty;
  logic        acc_head_load;
  logic [9:0]  acc_head_group;
  logic [31:0] acc_head_data;
  logic [42:0] acc_next;
  logic        acc_head_change;
  logic        fresh_issue;
  logic        acc_issue;

  gue_lane_fifo #(
    .WIDTH (56),
    .DEPTH (UPD_DEPTH)
  ) u_upd_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (in_upd_valid),
    .push_data   ({in_upd_index, in_upd_value, in_upd_seq}),
    .pop         (fresh_issue),
    .head_data   ({upd_head_index, upd_head_value, upd_head_seq}),
    .next_data   (),
    .head_load   (),
    .empty       (upd_empty)
  );

  gue_lane_fifo #(
    .WIDTH (43),
    .DEPTH (ACC_DEPTH)
  ) u_acc_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (in_acc_valid),
    .push_data   ({in_acc_load, in_acc_group, in_acc_data}),
    .pop         (acc_issue),
    .head_data   ({acc_head_load, acc_head_group, acc_head_data}),
    .next_data   (acc_next),
    .head_load   (acc_head_change),
    .empty       (acc_empty)
  );

  // ---------------------------------------------------------------------------
  // PIPELINE STATE
  // ---------------------------------------------------------------------------
  // S1 holds a fresh update or an access. A replay in S1 is still held in its
  // queue entry. S7 is the cycle after the write-back.
  logic        s1_fresh;
  logic        s1_load;
  logic        s1_drain;
  logic        s1_access;
  logic [11:0] s1_index;      // fresh update
  logic [31:0] s1_value;
  logic [11:0] s1_seq;
  logic [9:0]  s1_group;      // access
  logic [31:0] s1_data;

  logic        s2_fresh;
  logic        s2_replay;
  logic        s2_load;
  logic        s2_drain;
  logic [11:0] s2_index;
  logic [31:0] s2_value;
  logic [11:0] s2_seq;

  logic [7:3]  pipe_update;
  logic [7:3]  pipe_load;
  logic [7:3]  pipe_drain;
  logic [11:0] pipe_index [3:7];
  logic [11:0] pipe_seq [3:7];
  logic [31:0] pipe_data [3:6];
  logic [7:6]  pipe_changed;

  logic        replay_next;
  logic        replay_valid;
  logic [11:0] replay_index;
  logic [31:0] replay_value;
  logic [11:0] replay_seq;
  logic        cq_access_hit;
  logic        cq_access_next_hit;
  logic        cq_look_hit;
  logic        cq_empty;

  logic [FREE_WIDTH-1:0]     cq_free;
  logic [RESERVED_WIDTH-1:0] chg_reserved;
  logic        stale;

  // ---------------------------------------------------------------------------
  // S0 SELECT
  // ---------------------------------------------------------------------------
  // A woken replay always takes the slot. An access waits while an update of
  // its line is anywhere from S1 to S7 or in the queue, since a replay reads
  // its line again. A drain also waits for a load of its line until the load
  // writes back in S6. A fresh update waits while an access of its line is in
  // S1 to S7 or waits at the head of the access buffer, so that access cannot
  // be starved by a stream of updates to its line.
  logic [8:0] acc_line;
  logic [8:0] acc_next_line;
  logic [8:0] fresh_line;
  logic       acc_blocked;
  logic       fresh_blocked;
  logic       acc_wants;
  logic [7:1] update_on_acc_line;
  logic [5:1] load_on_acc_line;
  logic [7:1] access_on_fresh_line;

  assign acc_line = acc_head_group[9:1];
  assign acc_next_line = acc_next[41:33];
  assign fresh_line = upd_head_index[11:3];

  assign update_on_acc_line[1] = s1_fresh & (s1_index[11:3] == acc_line);
  assign update_on_acc_line[2] = (s2_fresh | s2_replay) & (s2_index[11:3] == acc_line);
  assign load_on_acc_line[1] = s1_load & (s1_group[9:1] == acc_line);
  assign load_on_acc_line[2] = s2_load & (s2_index[11:3] == acc_line);
  assign access_on_fresh_line[1] = s1_access & (s1_group[9:1] == fresh_line);
  assign access_on_fresh_line[2] = (s2_load | s2_drain) & (s2_index[11:3] == fresh_line);

  for (genvar k = 3; k <= 7; k++) begin : g_hold
    assign update_on_acc_line[k] = pipe_update[k] & (pipe_index[k][11:3] == acc_line);
    if (k <= 5) begin : g_load
      assign load_on_acc_line[k] = pipe_load[k] & (pipe_index[k][11:3] == acc_line);
    end
    assign access_on_fresh_line[k] = (pipe_load[k] | pipe_drain[k]) & (pipe_index[k][11:3] == fresh_line);
  end

  // QUEUE HOLD
  // The queue compare for the access is registered, made one cycle ahead for
  // both lines that the head can have then. It takes the valid entries and
  // the update in S2, which by then is in S3 or in the queue. An entry freed
  // at that edge is a replay, which holds the access from S2 on its own.
  logic acc_head_changed;
  logic acc_queue_hit;
  logic acc_next_queue_hit;
  logic acc_queue_held;

  always_ff @(posedge clk) begin
    acc_head_changed <= acc_head_change;
    acc_queue_hit <= cq_access_hit | update_on_acc_line[2];
    acc_next_queue_hit <= cq_access_next_hit | ((s2_fresh | s2_replay) & (s2_index[11:3] == acc_next_line));
  end

  assign acc_queue_held = acc_head_changed ? acc_next_queue_hit : acc_queue_hit;

  assign acc_blocked = (|update_on_acc_line) | (~acc_head_load & (|load_on_acc_line)) | acc_queue_held;
  assign acc_wants = init_done & ~acc_empty & ~acc_blocked;
  assign acc_issue = acc_wants & ~replay_next;

  assign fresh_blocked = (|access_on_fresh_line) | (~acc_empty & (acc_line == fresh_line));
  assign fresh_issue = init_done
                     & ~upd_empty
                     & ~replay_next
                     & ~acc_wants
                     & ~fresh_blocked
                     & (cq_free != '0)
                     & (chg_reserved != RESERVED_WIDTH'(CHG_DEPTH));

  // ---------------------------------------------------------------------------
  // S1 ISSUE
  // ---------------------------------------------------------------------------
  logic s1_update_clk;
  logic s1_access_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_fresh <= 1'b0;
      s1_load <= 1'b0;
      s1_drain <= 1'b0;
    end else begin
      s1_fresh <= fresh_issue;
      s1_load <= acc_issue & acc_head_load;
      s1_drain <= acc_issue & ~acc_head_load;
    end
  end

  assign s1_access = s1_load | s1_drain;

  // Each buffer head is copied into its own S1 payload whenever the buffer has
  // an entry, issued or not, so the S0 decision reaches only the flags.
  gue_icg u_icg_s1_update (
    .clk         (clk),
    .enable      (init_done & ~upd_empty),
    .test_enable (test_enable),
    .gated_clk   (s1_update_clk)
  );

  always_ff @(posedge s1_update_clk) begin
    s1_index <= upd_head_index;
    s1_value <= upd_head_value;
    s1_seq <= upd_head_seq;
  end

  gue_icg u_icg_s1_access (
    .clk         (clk),
    .enable      (init_done & ~acc_empty),
    .test_enable (test_enable),
    .gated_clk   (s1_access_clk)
  );

  always_ff @(posedge s1_access_clk) begin
    s1_group <= acc_head_group;
    s1_data <= acc_head_data;
  end

  // S1 READS
  // Replays read the line from their queue entry. Loads read nothing. A
  // replay never shares S1 with a fresh update or an access, so the read line
  // is an AND-OR of the three.
  logic [8:0]  s1_line;
  logic [8:0]  read_line;
  logic        read_vertex;
  logic [63:0] tag_rd_data;
  logic [63:0] bank_rd_data [4];

  assign s1_line = s1_index[11:3];
  assign read_line = ({9{replay_valid}} & replay_index[11:3])
                   | ({9{s1_fresh}} & s1_line)
                   | ({9{s1_drain}} & s1_group[9:1]);
  assign read_vertex = replay_valid | s1_fresh | s1_drain;

  // ---------------------------------------------------------------------------
  // S2 DECIDE
  // ---------------------------------------------------------------------------
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_fresh <= 1'b0;
      s2_replay <= 1'b0;
      s2_load <= 1'b0;
      s2_drain <= 1'b0;
    end else begin
      s2_fresh <= s1_fresh;
      s2_replay <= replay_valid;
      s2_load <= s1_load;
      s2_drain <= s1_drain;
    end
  end

  gue_icg u_icg_s2 (
    .clk         (clk),
    .enable      (replay_valid | s1_fresh | s1_access),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  // Bank and tag field of the S2 line, decoded one cycle early for the read
  // data muxes.
  logic [3:0] s2_bank;

  always_ff @(posedge s2_clk) begin
    s2_bank <= 4'b0001 << read_line[1:0];
  end

  always_ff @(posedge s2_clk) begin
    s2_index <= ({12{replay_valid}} & replay_index)
              | ({12{s1_fresh}} & s1_index)
              | ({12{s1_access}} & {s1_group, 2'b00});
    s2_value <= ({32{replay_valid}} & replay_value)
              | ({32{s1_fresh}} & s1_value)
              | ({32{s1_access}} & s1_data);
    s2_seq <= replay_valid ? replay_seq : s1_seq;
  end

  // TAG SELECT AND CLAIM BYPASS
  // The claim written in the previous cycle was not visible to this update's
  // read, so a claim of the same line replaces the tag from the array.
  logic [8:0]  s2_line;
  logic        same_line;
  logic [15:0] tag_field;
  logic [11:0] tag_seq;
  logic [11:0] claim_seq;
  logic        claim_hit;

  assign s2_line = s2_index[11:3];
  assign same_line = s2_line == s1_line;
  always_comb begin
    tag_field = '0;
    for (int b = 0; b < 4; b++) begin
      tag_field = tag_field | ({16{s2_bank[b]}} & tag_rd_data[16*b +: 16]);
    end
  end

  assign tag_seq = claim_hit ? claim_seq : tag_field[11:0];

  // The line compare is made one cycle early against the update entering S2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_hit <= 1'b0;
    end else begin
      claim_hit <= s2_fresh & s1_fresh & same_line;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_fresh) begin
      claim_seq <= s2_seq;
    end
  end

  // LIVENESS
  // The tag owner is pending if it is in S3 to S7 or in the queue, a replay in
  // S1 included. Only older updates sit there, and both number and line must
  // match, so a reused number can at most cause a false wait.
  //
  // A claim owner was in S2 one cycle ago, so it is now in S3 or in the queue
  // and always pending. A claim hit thus makes the update stale on its own,
  // and the number compares take the tag from the array. The line compares
  // are registered one cycle early against the fresh update in S1.
  logic [7:3] live_line;
  logic [7:3] live_stage;
  logic       enq_ready;
  logic       enq_wake;

  always_ff @(posedge clk) begin
    live_line[3] <= same_line;
    for (int k = 4; k <= 7; k++) begin
      live_line[k] <= pipe_index[k-1][11:3] == s1_line;
    end
  end

  for (genvar k = 3; k <= 7; k++) begin : g_live
    assign live_stage[k] = pipe_update[k] & live_line[k] & (pipe_seq[k] == tag_field[11:0]);
  end

  assign stale = s2_fresh & (claim_hit | (tag_field[15] & ((|live_stage) | cq_look_hit)));

  // The queue matches the update in S5 against its entries. An owner in S6 or
  // S7 has already been matched, so the stale update enters ready, and an
  // owner in S5 is being matched now, so the entry comes with its wake.
  assign enq_ready = ~claim_hit & (live_stage[6] | live_stage[7]);
  assign enq_wake = ~claim_hit & live_stage[5];

  // STORED VALUE
  logic [63:0] stored_row;
  logic [31:0] stored;

  always_comb begin
    stored_row = '0;
    for (int b = 0; b < 4; b++) begin
      stored_row = stored_row | ({64{s2_bank[b]}} & bank_rd_data[b]);
    end
  end

  assign stored = s2_index[2] ? stored_row[63:32] : stored_row[31:0];

  // ---------------------------------------------------------------------------
  // CONFLICT QUEUE
  // ---------------------------------------------------------------------------
  logic [8:0] wake_line;

  assign wake_line = pipe_index[5][11:3];

  gue_conflict_queue #(
    .DEPTH (CQ_DEPTH)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .load_valid       (s2_fresh),
    .enq_valid        (stale),
    .enq_ready        (enq_ready),
    .enq_wake         (enq_wake),
    .enq_index        (s2_index),
    .enq_value        (s2_value),
    .enq_seq          (s2_seq),
    .enq_pred         (tag_seq),
    .wake_valid       (pipe_update[5]),
    .wake_seq         (pipe_seq[5]),
    .wake_line        (wake_line),
    .look_next        (s1_fresh),
    .look_line        (s1_line),
    .look_enq         (same_line),
    .look_seq         (tag_field[11:0]),
    .look_hit         (cq_look_hit),
    .access_line      (acc_line),
    .access_next_line (acc_next_line),
    .access_hit       (cq_access_hit),
    .access_next_hit  (cq_access_next_hit),
    .select_now       (replay_next),
    .replay_valid     (replay_valid),
    .replay_index     (replay_index),
    .replay_value     (replay_value),
    .replay_seq       (replay_seq),
    .empty            (cq_empty)
  );

  // ---------------------------------------------------------------------------
  // S3 TO S6 APPLY
  // ---------------------------------------------------------------------------
  logic        unit_valid;
  logic [31:0] result;

  gue_update_unit u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .in_valid     (s2_fresh | s2_replay),
    .op           (op),
    .stored       (stored),
    .contribution (s2_value),
    .out_valid    (unit_valid),
    .result       (result)
  );

  // Each stage loads from the one before it, S3 from the decision in S2.
  logic [7:3]  stage_in_update;
  logic [7:3]  stage_in_load;
  logic [7:3]  stage_in_drain;
  logic [7:3]  stage_in_any;
  logic [11:0] stage_in_index [3:7];
  logic [11:0] stage_in_seq [3:7];
  logic [31:0] stage_in_data [3:6];
  logic [7:6]  stage_in_changed;

  assign stage_in_update[3] = s2_replay | (s2_fresh & ~stale);
  assign stage_in_load[3] = s2_load;
  assign stage_in_drain[3] = s2_drain;
  assign stage_in_any[3] = s2_fresh | s2_replay | s2_load | s2_drain;
  assign stage_in_index[3] = s2_index;
  assign stage_in_seq[3] = s2_seq;
  assign stage_in_data[3] = s2_load ? s2_value : stored;

  for (genvar k = 4; k <= 7; k++) begin : g_stage_in
    assign stage_in_update[k] = pipe_update[k-1];
    assign stage_in_load[k] = pipe_load[k-1];
    assign stage_in_drain[k] = pipe_drain[k-1];
    assign stage_in_any[k] = pipe_update[k-1] | pipe_load[k-1] | pipe_drain[k-1];
    assign stage_in_index[k] = pipe_index[k-1];
    assign stage_in_seq[k] = pipe_seq[k-1];
    if (k <= 5) begin : g_data
      assign stage_in_data[k] = pipe_data[k-1];
    end
  end

  // The update unit gives its result in S5, three edges after S2. S6 then
  // holds the value to write back and whether it differs from the stored one.
  assign stage_in_data[6] = pipe_update[5] ? result : pipe_data[5];
  assign stage_in_changed[6] = result != pipe_data[5];
  assign stage_in_changed[7] = pipe_changed[6];

  for (genvar k = 3; k <= 7; k++) begin : g_stage
    logic        stage_clk;
    logic        update_q;
    logic        load_q;
    logic        drain_q;
    logic [11:0] index_q;
    logic [11:0] seq_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_q <= 1'b0;
        load_q <= 1'b0;
        drain_q <= 1'b0;
      end else begin
        update_q <= stage_in_update[k];
        load_q <= stage_in_load[k];
        drain_q <= stage_in_drain[k];
      end
    end

    gue_icg u_icg (
      .clk         (clk),
      .enable      (stage_in_any[k]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      index_q <= stage_in_index[k];
      seq_q <= stage_in_seq[k];
    end

    assign pipe_update[k] = update_q;
    assign pipe_load[k] = load_q;
    assign pipe_drain[k] = drain_q;
    assign pipe_index[k] = index_q;
    assign pipe_seq[k] = seq_q;

    if (k <= 6) begin : g_data
      logic [31:0] data_q;

      always_ff @(posedge stage_clk) begin
        data_q <= stage_in_data[k];
      end

      assign pipe_data[k] = data_q;
    end

    if (k >= 6) begin : g_change
      logic changed_q;

      always_ff @(posedge stage_clk) begin
        changed_q <= stage_in_changed[k];
      end

      assign pipe_changed[k] = changed_q;
    end
  end

  // ---------------------------------------------------------------------------
  // S6 WRITE-BACK
  // ---------------------------------------------------------------------------
  logic [31:0] write_value;
  logic        write_vertex;
  logic [63:0] write_mask;

  assign write_value = pipe_data[6];
  assign write_vertex = pipe_update[6] | pipe_load[6];
  assign write_mask = pipe_index[6][2] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // VERTEX STORE
  for (genvar b = 0; b < 4; b++) begin : g_bank
    gue_rf128x64 u_bank (
      .clk     (clk),
      .rd_en   (read_vertex & (read_line[1:0] == 2'(b))),
      .rd_addr (read_line[8:2]),
      .rd_data (bank_rd_data[b]),
      .wr_en   (write_vertex & (pipe_index[6][4:3] == 2'(b))),
      .wr_addr (pipe_index[6][11:5]),
      .wr_data ({write_value, write_value}),
      .wr_mask (write_mask)
    );
  end

  // OWNER TAGS
  // After reset every row is written invalid before the lane takes any work.
  logic        tag_wr_en;
  logic [6:0]  tag_wr_addr;
  logic [63:0] tag_wr_data;
  logic [63:0] tag_wr_mask;
  logic [15:0] claim_word;

  assign claim_word = {1'b1, 3'b000, s2_seq};
  assign tag_wr_en = ~init_done | s2_fresh;
  assign tag_wr_addr = init_done ? s2_index[11:5] : init_row;
  assign tag_wr_data = init_done ? {4{claim_word}} : '0;

  // The tag field is decoded field by field. A variable part-select here
  // comes out of Yosys as a select with a negative start, which Verilator
  // reads wrongly in the netlists that the sign-off simulations build.
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      tag_wr_mask[16*field +: 16] = {16{~init_done | (s2_index[4:3] == 2'(field))}};
    end
  end

  gue_rf128x64 u_tags (
    .clk     (clk),
    .rd_en   (s1_fresh),
    .rd_addr (s1_index[11:5]),
    .rd_data (tag_rd_data),
    .wr_en   (tag_wr_en),
    .wr_addr (tag_wr_addr),
    .wr_data (tag_wr_data),
    .wr_mask (tag_wr_mask)
  );

  // ---------------------------------------------------------------------------
  // CHANGED-ID BUFFER
  // ---------------------------------------------------------------------------
  // An entry is reserved at fresh issue and given back when the update retires
  // unchanged or its ID leaves for the top, so the buffer cannot overflow.
  logic        chg_empty;
  logic [11:0] chg_head;
  logic        chg_pop;
  logic [CREDIT_WIDTH-1:0] chg_credits;
  logic        chg_push;
  logic        chg_release;

  assign chg_push = pipe_update[7] & pipe_changed[7];
  assign chg_release = pipe_update[7] & ~pipe_changed[7];
  // A credit returned in this cycle is used at once.
  assign chg_pop = ~chg_empty & ((chg_credits != '0) | in_chg_credit);

  gue_lane_fifo #(
    .WIDTH (12),
    .DEPTH (CHG_DEPTH)
  ) u_chg_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (chg_push),
    .push_data   (pipe_index[7]),
    .pop         (chg_pop),
    .head_data   (chg_head),
    .next_data   (),
    .head_load   (),
    .empty       (chg_empty)
  );

  // ---------------------------------------------------------------------------
  // CREDITS
  // ---------------------------------------------------------------------------
  // A fresh update that applies gives its queue credit back one cycle after S2,
  // to keep the stale decision out of the credit adder.
  logic s3_fresh_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_fresh_applied <= 1'b0;
    end else begin
      s3_fresh_applied <= s2_fresh & ~stale;
    end
  end

  // Fresh issue is the late input, so it only selects between two sums.
  logic [FREE_WIDTH-1:0]     cq_free_base;
  logic [RESERVED_WIDTH-1:0] chg_reserved_base;

  assign cq_free_base = cq_free + FREE_WIDTH'(s3_fresh_applied) + FREE_WIDTH'(replay_valid);
  assign chg_reserved_base = chg_reserved - RESERVED_WIDTH'(chg_release) - RESERVED_WIDTH'(chg_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_free <= FREE_WIDTH'(CQ_DEPTH);
      chg_reserved <= '0;
      chg_credits <= CREDIT_WIDTH'(CHG_CREDITS);
    end else begin
      cq_free <= fresh_issue ? cq_free_base - 1'b1 : cq_free_base;
      chg_reserved <= fresh_issue ? chg_reserved_base + 1'b1 : chg_reserved_base;
      chg_credits <= chg_credits - CREDIT_WIDTH'(chg_pop) + CREDIT_WIDTH'(in_chg_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // OUTPUT PIN REGISTERS
  // ---------------------------------------------------------------------------
  logic idle_now;

  assign idle_now = ~in_upd_valid
                  & ~in_acc_valid
                  & upd_empty
                  & acc_empty
                  & ~s1_fresh
                  & ~s1_access
                  & ~s2_fresh
                  & ~s2_replay
                  & ~s2_load
                  & ~s2_drain
                  & ~(|pipe_update)
                  & ~(|pipe_load)
                  & ~(|pipe_drain)
                  & cq_empty
                  & (chg_reserved == '0)
                  & ~chg_valid
                  & ~ret_valid
                  & ~acc_rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_credit <= 1'b0;
      acc_credit <= 1'b0;
      acc_rsp_valid <= 1'b0;
      ret_valid <= 1'b0;
      chg_valid <= 1'b0;
      sts_stale <= 1'b0;
      sts_idle <= 1'b0;
      sts_ready <= 1'b0;
    end else begin
      upd_credit <= fresh_issue;
      acc_credit <= acc_issue;
      acc_rsp_valid <= pipe_load[6] | pipe_drain[6];
      ret_valid <= pipe_update[6];
      chg_valid <= chg_pop;
      sts_stale <= stale;
      sts_idle <= idle_now;
      sts_ready <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_load[6] | pipe_drain[6]) begin
      acc_rsp_data <= pipe_drain[6] ? pipe_data[6] : '0;
    end
    if (pipe_update[6]) begin
      ret_seq <= pipe_seq[6];
    end
    if (chg_pop) begin
      chg_index <= chg_head;
    end
  end

  // ---------------------------------------------------------------------------
  // INVARIANTS
  // ---------------------------------------------------------------------------
  // Two updates of one line never apply at the same time, and an access never
  // overlaps an update of its line.
  logic [7:2] apply_valid;
  logic [7:2] access_valid;
  logic [8:0] apply_line [2:7];

  assign apply_valid[2] = s2_replay | (s2_fresh & ~stale);
  assign access_valid[2] = s2_load | s2_drain;
  assign apply_line[2] = s2_line;

  for (genvar k = 3; k <= 7; k++) begin : g_apply
    assign apply_valid[k] = pipe_update[k];
    assign access_valid[k] = pipe_load[k] | pipe_drain[k];
    assign apply_line[k] = pipe_index[k][11:3];
  end

  for (genvar a = 2; a <= 7; a++) begin : g_pair
    for (genvar b = a + 1; b <= 7; b++) begin : g_other
      single_owner: assert property (@(posedge clk) disable iff (!rst_n)
        !(apply_valid[a] && apply_valid[b] && (apply_line[a] == apply_line[b])));
      update_access_apart: assert property (@(posedge clk) disable iff (!rst_n)
        !(((apply_valid[a] && access_valid[b]) || (access_valid[a] && apply_valid[b]))
          && (apply_line[a] == apply_line[b])));
    end
  end

  // A vertex read of the line written in the same cycle is only ever made by a
  // fresh update, which then must go stale.
  logic read_collides;
  logic s2_collided;

  assign read_collides = read_vertex & write_vertex & (read_line == pipe_index[6][11:3]);

  always_ff @(posedge clk) begin
    s2_collided <= read_collides;
  end

  // The registered compares stand for the direct ones.
  access_hold_covers: assert property (@(posedge clk) disable iff (!rst_n) acc_empty || !cq_access_hit || acc_queue_held);

  for (genvar k = 3; k <= 7; k++) begin : g_live_check
    live_line_exact: assert property (@(posedge clk) disable iff (!rst_n)
      !(s2_fresh && pipe_update[k]) || (live_line[k] == (pipe_index[k][11:3] == s2_line)));
  end

  collision_fresh: assert property (@(posedge clk) disable iff (!rst_n) !read_collides || s1_fresh);
  collision_stale: assert property (@(posedge clk) disable iff (!rst_n) !s2_collided || stale);
  queue_credit: assert property (@(posedge clk) disable iff (!rst_n) cq_free <= FREE_WIDTH'(CQ_DEPTH));
  chg_reserve_limit: assert property (@(posedge clk) disable iff (!rst_n) chg_reserved <= RESERVED_WIDTH'(CHG_DEPTH));
  chg_credit_limit: assert property (@(posedge clk) disable iff (!rst_n) chg_credits <= CREDIT_WIDTH'(CHG_CREDITS));
  unit_in_step: assert property (@(posedge clk) disable iff (!rst_n) !(pipe_update[5] && !unit_valid));

endmodule
