// Configuration registers, event counters and the fence sequence.
module gue_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic        cfg_write,
  input  logic [15:0] cfg_tag,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        reply_valid,
  output logic [63:0] reply_data,
  input  logic        reply_load,

  input  logic        outstanding_zero,
  input  logic        lanes_idle,
  input  logic        ids_empty,
  output logic        fence_wait,

  input  logic [2:0]  updates_add,
  input  logic [2:0]  dropped_add,
  input  logic [2:0]  changed_add,
  input  logic        spilled_add,
  input  logic [3:0]  sts_stale,

  output logic [1:0]  op,
  output logic [19:0] vertex_base
);

  localparam logic [31:0] ENGINE_ID = 32'h4755_0001;
  localparam logic [5:0]  CQ_DEPTH = 6'd32;  // follows the gue_lane default

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_OP          = 8'h01;
  localparam logic [7:0] ADDR_VERTEX_BASE = 8'h02;
  localparam logic [7:0] ADDR_UPDATES     = 8'h03;
  localparam logic [7:0] ADDR_DROPPED     = 8'h04;
  localparam logic [7:0] ADDR_STALE       = 8'h05;
  localparam logic [7:0] ADDR_CHANGED     = 8'h06;
  localparam logic [7:0] ADDR_SPILLED     = 8'h07;
  localparam logic [7:0] ADDR_PARAMS      = 8'h08;

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_WAIT,
    FENCE_REPLY
  } fence_state_t;

  fence_state_t state;
  logic [3:0]   stale_q;
  logic         drained;
  logic         drained_q;
  logic         access;

  // COUNTERS
  logic [31:0] updates;
  logic [31:0] dropped;
  logic [31:0] stale_count;
  logic [31:0] changed;
  logic [31:0] spilled;
  logic [2:0]  stale_add;

  // Event counts are registered before they are added, which takes the
  // egress handshake and the ingress issue decision off the adders.
  logic [2:0] updates_q;
  logic [2:0] dropped_q;
  logic [2:0] changed_q;
  logic       spilled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= 4'd0;
      updates_q <= 3'd0;
      dropped_q <= 3'd0;
      changed_q <= 3'd0;
      spilled_q <= 1'b0;
    end else begin
      stale_q <= sts_stale;
      updates_q <= updates_add;
      dropped_q <= dropped_add;
      changed_q <= changed_add;
      spilled_q <= spilled_add;
    end
  end

  assign stale_add = {2'd0, stale_q[0]} + {2'd0, stale_q[1]} + {2'd0, stale_q[2]} + {2'd0, stale_q[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates <= 32'd0;
      dropped <= 32'd0;
      stale_count <= 32'd0;
      changed <= 32'd0;
      spilled <= 32'd0;
    end else begin
      updates <= updates + {29'd0, updates_q};
      dropped <= dropped + {29'd0, dropped_q};
      stale_count <= stale_count + {29'd0, stale_add};
      changed <= changed + {29'd0, changed_q};
      spilled <= spilled + {31'd0, spilled_q};
    end
  end

  // FENCE
  // The drain must hold in two cycles in a row. That covers the cycle by
  // which a lane's registered idle flag trails an ID leaving its buffer.
  assign drained = outstanding_zero && lanes_idle && ids_empty && (stale_q == 4'd0) && (changed_q == 3'd0);
  assign access = (state == FENCE_WAIT) && drained && drained_q;
  assign fence_wait = state == FENCE_WAIT;
  assign reply_valid = state == FENCE_REPLY;
  assign cfg_done = reply_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FENCE_IDLE;
      drained_q <= 1'b0;
    end else begin
      drained_q <= drained;
      case (state)
        FENCE_IDLE: begin
          if (cfg_valid) begin
            state <= FENCE_WAIT;
          end
        end
        FENCE_WAIT: begin
          if (access) begin
            state <= FENCE_REPLY;
          end
        end
        default: begin
          if (reply_load) begin
            state <= FENCE_IDLE;
          end
        end
      endcase
    end
  end

  // REGISTER ACCESS
  logic [31:0] read_value;
  logic        known;
  logic        read_only;
  logic        error;
  logic        op_write;
  logic        base_write;
  logic [31:0] value_after;

  always_comb begin
    known = 1'b1;
    read_only = 1'b1;
    read_value = 32'd0;
    case (cfg_addr)
      ADDR_ID: begin
        read_value = ENGINE_ID;
      end
      ADDR_OP: begin
        read_only = 1'b0;
        read_value = {30'd0, op};
      end
      ADDR_VERTEX_BASE: begin
        read_only = 1'b0;
        read_value = {12'd0, vertex_base};
      end
      ADDR_UPDATES: begin
        read_value = updates;
      end
      ADDR_DROPPED: begin
        read_value = dropped;
      end
      ADDR_STALE: begin
        read_value = stale_count;
      end
      ADDR_CHANGED: begin
        read_value = changed;
      end
      ADDR_SPILLED: begin
        read_value = spilled;
      end
      ADDR_PARAMS: begin
        read_value = {26'd0, CQ_DEPTH};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign error = !known
              || (cfg_write && read_only)
              || (cfg_write && (cfg_addr == ADDR_OP) && (cfg_wdata[1:0] == 2'd3));
  assign op_write = access && cfg_write && !error && (cfg_addr == ADDR_OP);
  assign base_write = access && cfg_write && !error && (cfg_addr == ADDR_VERTEX_BASE);

  always_comb begin
    if (error) begin
      value_after = 32'd0;
    end else if (cfg_write && (cfg_addr == ADDR_OP)) begin
      value_after = {30'd0, cfg_wdata[1:0]};
    end else if (cfg_write) begin
      value_after = {12'd0, cfg_wdata[19:0]};
    end else begin
      value_after = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= 2'd0;
      vertex_base <= 20'd0;
    end else begin
      if (op_write) begin
        op <= cfg_wdata[1:0];
      end
      if (base_write) begin
        vertex_base <= cfg_wdata[19:0];
      end
    end
  end

  logic reply_clk;

  gue_icg u_reply_icg (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= {value_after, cfg_tag, 6'd0, error, cfg_write, cfg_addr};
  end

endmodule
