// Core side of the load/drain port: access issue to the lanes and response assembly.
module gue_fab_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             core_ready,
  input  logic             fence_wait,

  input  logic             fab_up_async,
  input  logic             fab_open_async,
  input  logic [3:0]       req_write_gray_async,
  input  logic [3:0]       rsp_read_gray_async,
  input  logic [1111:0]    req_storage,
  output logic             core_link_q,
  output logic [3:0]       req_read_gray,
  output logic [3:0]       rsp_write_gray,
  output logic [1047:0]    rsp_storage,

  output logic             acc_valid_q,
  output logic             acc_load_q,
  output logic [9:0]       acc_group_q,
  output logic [3:0][31:0] acc_data_q,
  input  logic [3:0]       acc_credit,
  input  logic [3:0]       acc_rsp_valid,
  input  logic [3:0][31:0] acc_rsp_data
);

  // CROSSINGS
  // Pointers take one stage more than the link flags, so a fabric reset is
  // seen here before any pointer that it clears.
  logic       fab_up;
  logic       fab_open;
  logic       fab_closed_q;
  logic [7:0] pointer_meta;
  logic [3:0] req_write_gray_sync;
  logic [3:0] rsp_read_gray_sync;
  logic [3:0] req_write;
  logic [3:0] rsp_read;

  gue_sync #(
    .WIDTH (2)
  ) u_link_sync (
    .clk (clk),
    .d   ({fab_up_async, fab_open_async}),
    .q   ({fab_up, fab_open})
  );

  gue_sync #(
    .WIDTH (8)
  ) u_pointer_sync (
    .clk (clk),
    .d   ({req_write_gray_async, rsp_read_gray_async}),
    .q   (pointer_meta)
  );

  always_ff @(posedge clk) begin
    {req_write_gray_sync, rsp_read_gray_sync} <= pointer_meta;
  end

  assign req_write = req_write_gray_sync ^ (req_write_gray_sync >> 1) ^ (req_write_gray_sync >> 2) ^ (req_write_gray_sync >> 3);
  assign rsp_read = rsp_read_gray_sync ^ (rsp_read_gray_sync >> 1) ^ (rsp_read_gray_sync >> 2) ^ (rsp_read_gray_sync >> 3);

  // LINK
  // The link drops while the fabric side is in reset. It rises again once
  // that side has been seen closed for two cycles, which lets its cleared
  // pointers through their longer synchronizer, and once every access in
  // the lanes has answered.
  logic [3:0][3:0] in_flight;
  logic            lanes_quiet;
  logic            link_next;

  assign lanes_quiet = in_flight == '0;
  assign link_next = fab_up && (core_link_q || (core_ready && !fab_open && fab_closed_q && lanes_quiet));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_link_q <= 1'b0;
      fab_closed_q <= 1'b0;
    end else begin
      core_link_q <= link_next;
      fab_closed_q <= !fab_open;
    end
  end

  // HEAD REGISTER
  // The oldest request is copied out of the FIFO with its lane fold before it
  // issues. The FIFO read and the fold-driven slot select would not fit in
  // one cycle together.
  logic [3:0]   req_read;
  logic [138:0] req_entry;
  logic [9:0]   entry_group;
  logic         head_valid;
  logic         head_take;
  logic         head_load;
  logic [1:0]   head_fold;
  logic [138:0] head;
  logic         head_clk;
  logic         issue;

  // A one-hot copy of the read pointer drives the entry select, which keeps
  // the fanout of each select bit to one entry.
  logic [7:0] read_onehot;

  always_comb begin
    req_entry = '0;
    for (int e = 0; e < 8; e++) begin
      req_entry = req_entry | (req_storage[139*e +: 139] & {139{read_onehot[e]}});
    end
  end
  assign entry_group = req_entry[137:128];
  assign head_take = core_link_q && fab_up && (req_write != req_read) && (!head_valid || issue);

  gue_icg u_head_icg (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= req_entry;
    head_fold <= entry_group[1:0] ^ entry_group[3:2] ^ entry_group[5:4] ^ entry_group[7:6] ^ entry_group[9:8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= link_next && (head_take || (head_valid && !issue));
    end
  end

  assign head_load = head[138];

  // ISSUE
  logic [3:0]      issue_ptr;
  logic [3:0][2:0] credit;
  logic            acc_clk;

  // Accesses in flight never exceed the free response entries, so a lane
  // response always has a place. Issue pauses while a fence waits, because
  // the fence needs every lane idle and a steady access stream would keep
  // one busy.
  assign issue = core_link_q && fab_up && head_valid && !fence_wait
              && (credit[0] != 3'd0) && (credit[1] != 3'd0) && (credit[2] != 3'd0) && (credit[3] != 3'd0)
              && ((issue_ptr - rsp_read) != 4'd8);

  gue_icg u_acc_icg (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_load_q <= head_load;
    acc_group_q <= head[137:128];
    acc_data_q[0] <= head[{1'b0, head_fold ^ 2'd0, 5'd0} +: 32];
    acc_data_q[1] <= head[{1'b0, head_fold ^ 2'd1, 5'd0} +: 32];
    acc_data_q[2] <= head[{1'b0, head_fold ^ 2'd2, 5'd0} +: 32];
    acc_data_q[3] <= head[{1'b0, head_fold ^ 2'd3, 5'd0} +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
      req_read <= 4'd0;
      read_onehot <= 8'd1;
      req_read_gray <= 4'd0;
      issue_ptr <= 4'd0;
      credit <= {4{3'd4}};
      in_flight <= '0;
    end else begin
      acc_valid_q <= issue;
      req_read <= link_next ? req_read + {3'd0, head_take} : 4'd0;
      if (!link_next) begin
        read_onehot <= 8'd1;
      end else if (head_take) begin
        read_onehot <= {read_onehot[6:0], read_onehot[7]};
      end
      req_read_gray <= link_next ? (req_read + {3'd0, head_take}) ^ ((req_read + {3'd0, head_take}) >> 1) : 4'd0;
      issue_ptr <= link_next ? issue_ptr + {3'd0, issue} : 4'd0;
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k] - {2'd0, issue} + {2'd0, acc_credit[k]};
        in_flight[k] <= in_flight[k] + {3'd0, issue} - {3'd0, acc_rsp_valid[k]};
      end
    end
  end

  // RESPONSE ASSEMBLY
  // Each lane writes its own 32-bit column of the entry reserved at issue,
  // in its own access order. An entry is passed to the fabric side once all
  // four columns are in.
  logic [3:0][3:0] lane_ptr;
  logic [3:0]      rsp_write;
  logic            publish;

  for (genvar e = 0; e < 8; e++) begin : g_rsp_entry
    logic [2:0] meta;

    always_ff @(posedge clk) begin
      if (issue && (issue_ptr[2:0] == 3'(e))) begin
        meta <= {head_load, head_fold};
      end
    end

    assign rsp_storage[131*e+128 +: 3] = meta;

    for (genvar k = 0; k < 4; k++) begin : g_column
      logic        column_clk;
      logic [31:0] column;

      gue_icg u_icg (
        .clk         (clk),
        .enable      (acc_rsp_valid[k] && core_link_q && (lane_ptr[k][2:0] == 3'(e))),
        .test_enable (test_enable),
        .gated_clk   (column_clk)
      );

      always_ff @(posedge column_clk) begin
        column <= acc_rsp_data[k];
      end

      assign rsp_storage[131*e+32*k +: 32] = column;
    end
  end

  assign publish = core_link_q
                && (lane_ptr[0] != rsp_write) && (lane_ptr[1] != rsp_write)
                && (lane_ptr[2] != rsp_write) && (lane_ptr[3] != rsp_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ptr <= '0;
      rsp_write <= 4'd0;
      rsp_write_gray <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lane_ptr[k] <= link_next ? lane_ptr[k] + {3'd0, acc_rsp_valid[k] && core_link_q} : 4'd0;
      end
      rsp_write <= link_next ? rsp_write + {3'd0, publish} : 4'd0;
      rsp_write_gray <= link_next ? (rsp_write + {3'd0, publish}) ^ ((rsp_write + {3'd0, publish}) >> 1) : 4'd0;
    end
  end

  // INVARIANTS
  read_select: assert property (@(posedge clk) disable iff (!rst_n) read_onehot == (8'd1 << req_read[2:0]));
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) (credit[0] <= 3'd4) && (credit[1] <= 3'd4)
                                                                    && (credit[2] <= 3'd4) && (credit[3] <= 3'd4));
  response_expected: assert property (@(posedge clk) disable iff (!rst_n)
    ((acc_rsp_valid & {in_flight[3] == 4'd0, in_flight[2] == 4'd0, in_flight[1] == 4'd0, in_flight[0] == 4'd0}) == 4'd0));

endmodule
