// Fabric side of the load/drain port: request FIFO writes and response FIFO reads.
module gue_fab_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,
  input  logic          port_open,

  input  logic          fab_req_valid,
  output logic          req_ready_q,
  input  logic          fab_req_load,
  input  logic [9:0]    fab_req_group,
  input  logic [127:0]  fab_req_data,
  output logic          rsp_valid_q,
  input  logic          fab_rsp_ready,
  output logic          rsp_load_q,
  output logic [127:0]  rsp_data_q,

  input  logic          core_ready_async,
  input  logic          core_link_async,
  input  logic [3:0]    req_read_gray_async,
  input  logic [3:0]    rsp_write_gray_async,
  input  logic [1047:0] rsp_storage,
  output logic          fab_open_q,
  output logic [3:0]    req_write_gray,
  output logic [3:0]    rsp_read_gray,
  output logic [1111:0] req_storage
);

  // CROSSINGS
  // Pointers take one stage more than the link flags, so the core side's
  // reset is seen here before any pointer that it clears.
  logic       core_ready;
  logic       core_link;
  logic [7:0] pointer_meta;
  logic [3:0] req_read_gray_sync;
  logic [3:0] rsp_write_gray_sync;
  logic [3:0] req_read;
  logic [3:0] rsp_write;

  gue_sync #(
    .WIDTH (2)
  ) u_link_sync (
    .clk (clk),
    .d   ({core_ready_async, core_link_async}),
    .q   ({core_ready, core_link})
  );

  gue_sync #(
    .WIDTH (8)
  ) u_pointer_sync (
    .clk (clk),
    .d   ({req_read_gray_async, rsp_write_gray_async}),
    .q   (pointer_meta)
  );

  always_ff @(posedge clk) begin
    {req_read_gray_sync, rsp_write_gray_sync} <= pointer_meta;
  end

  assign req_read = req_read_gray_sync ^ (req_read_gray_sync >> 1) ^ (req_read_gray_sync >> 2) ^ (req_read_gray_sync >> 3);
  assign rsp_write = rsp_write_gray_sync ^ (rsp_write_gray_sync >> 1) ^ (rsp_write_gray_sync >> 2) ^ (rsp_write_gray_sync >> 3);

  // LINK
  // After its own reset the port opens only on a link that the core side
  // raised after seeing this side closed.
  logic armed;
  logic open_next;

  assign open_next = core_ready && core_link && (fab_open_q || armed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_open_q <= 1'b0;
      armed <= 1'b0;
    end else begin
      fab_open_q <= open_next;
      armed <= !open_next && (armed || !core_link);
    end
  end

  // REQUEST FIFO
  logic       accept;
  logic [3:0] req_write;
  logic [3:0] req_write_next;

  assign accept = fab_req_valid && req_ready_q && port_open;
  assign req_write_next = open_next ? req_write + {3'd0, accept} : 4'd0;

  for (genvar e = 0; e < 8; e++) begin : g_req_entry
    logic         entry_clk;
    logic [138:0] entry_data;

    gue_icg u_icg (
      .clk         (clk),
      .enable      (accept && (req_write[2:0] == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {fab_req_load, fab_req_group, fab_req_data};
    end

    assign req_storage[139*e +: 139] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_write <= 4'd0;
      req_write_gray <= 4'd0;
      req_ready_q <= 1'b0;
    end else begin
      req_write <= req_write_next;
      req_write_gray <= req_write_next ^ (req_write_next >> 1);
      req_ready_q <= open_next && ((req_write_next - req_read) != 4'd8);
    end
  end

  // RESPONSE FIFO
  logic         taken;
  logic         rsp_load;
  logic [3:0]   rsp_read;
  logic [3:0]   rsp_read_next;
  logic [130:0] rsp_head;
  logic [1:0]   rsp_fold;
  logic         rsp_clk;

  assign taken = rsp_valid_q && port_open && fab_rsp_ready;
  assign rsp_load = fab_open_q && (!rsp_valid_q || taken) && (rsp_write != rsp_read);
  assign rsp_read_next = open_next ? rsp_read + {3'd0, rsp_load} : 4'd0;
  assign rsp_head = rsp_storage[131*rsp_read[2:0] +: 131];
  assign rsp_fold = rsp_head[129:128];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_read <= 4'd0;
      rsp_read_gray <= 4'd0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_read <= rsp_read_next;
      rsp_read_gray <= rsp_read_next ^ (rsp_read_next >> 1);
      rsp_valid_q <= open_next && (rsp_load || (rsp_valid_q && !taken));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_load_q <= 1'b0;
    end else if (rsp_load) begin
      rsp_load_q <= rsp_head[130];
    end
  end

  gue_icg u_rsp_icg (
    .clk         (clk),
    .enable      (rsp_load),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  // Lane columns go back to vertex order: slot j of group g came from lane
  // j ^ fold(g).
  always_ff @(posedge rsp_clk) begin
    rsp_data_q[31:0] <= rsp_head[{1'b0, rsp_fold ^ 2'd0, 5'd0} +: 32];
    rsp_data_q[63:32] <= rsp_head[{1'b0, rsp_fold ^ 2'd1, 5'd0} +: 32];
    rsp_data_q[95:64] <= rsp_head[{1'b0, rsp_fold ^ 2'd2, 5'd0} +: 32];
    rsp_data_q[127:96] <= rsp_head[{1'b0, rsp_fold ^ 2'd3, 5'd0} +: 32];
  end

endmodule
