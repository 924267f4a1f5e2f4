// Ingress buffer, beat decode, sequence numbering and the crossbar issue decision.
module gue_ingress (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 port_open,

  input  logic                 ing_valid,
  output logic                 ing_ready_q,
  input  logic                 ing_type,
  input  logic [3:0]           ing_mask,
  input  logic [255:0]         ing_data,

  input  logic [19:0]          vertex_base,
  output logic                 cfg_valid,
  output logic [7:0]           cfg_addr,
  output logic                 cfg_write,
  output logic [15:0]          cfg_tag,
  output logic [31:0]          cfg_wdata,
  input  logic                 cfg_done,
  input  logic                 reply_taken,

  input  logic [3:0][3:0]      skid_count,
  input  logic [3:0]           region_filling,
  input  logic [3:0]           region_draining,
  input  logic [3:0]           region_full,
  input  logic                 refill_request,
  input  logic                 window_open,

  output logic [11:0]          next_seq,
  output logic [2:0]           issue_numbered,
  output logic [2:0]           issue_dropped,
  output logic [3:0][55:0]     slot_record,
  output logic [3:0][3:0][1:0] skid_select,
  output logic                 skid_write_enable,
  output logic [3:0][2:0]      skid_write_count,
  output logic                 spill_write,
  output logic [1:0]           spill_lane,
  output logic [55:0]          spill_data
);

  localparam int BEAT_WIDTH = 261;

  // INPUT BUFFER
  // Two entries let ing_ready come from a flip-flop and still take a beat in
  // every cycle. The head always sits in the first entry, so the decode reads
  // it without a multiplexer.
  logic                  accept;
  logic                  buffer_pop;
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_count_next;
  logic                  fence_hold;
  logic                  fence_hold_next;
  logic                  head_write;
  logic                  second_write;
  logic                  head_clk;
  logic                  second_clk;
  logic [BEAT_WIDTH-1:0] head;
  logic [BEAT_WIDTH-1:0] second;

  assign accept = ing_valid && ing_ready_q && port_open;
  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, buffer_pop};
  assign fence_hold_next = (fence_hold && !reply_taken) || (accept && ing_type);
  assign head_write = (accept && (buffer_count == 2'd0)) || (buffer_pop && (accept || (buffer_count == 2'd2)));
  // The second entry takes every accepted beat. It is read only once the
  // count reaches two, which happens only in a cycle that writes it, so the
  // enable needs no term from the pop decision behind the skid buffers.
  assign second_write = accept;

  gue_icg u_head_icg (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (buffer_count == 2'd2) ? second : {ing_type, ing_mask, ing_data};
  end

  gue_icg u_second_icg (
    .clk         (clk),
    .enable      (second_write),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second <= {ing_type, ing_mask, ing_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      fence_hold <= 1'b0;
      ing_ready_q <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      fence_hold <= fence_hold_next;
      ing_ready_q <= (buffer_count_next != 2'd2) && !fence_hold_next;
    end
  end

  // DECODE
  logic                  head_type;
  logic [3:0]            head_mask;
  logic [3:0][31:0]      head_id;
  logic [3:0][11:0]      head_index;
  logic [3:0][31:0]      head_value;
  logic [3:0]            numbered;
  logic [3:0]            dropped;
  logic [3:0][1:0]       lane;
  logic [3:0][1:0]       rank;
  logic [2:0]            decode_total;
  logic [2:0]            decode_dropped;
  logic [3:0][2:0]       decode_lane_count;
  logic [3:0][3:0][1:0]  decode_select;
  logic [3:0][1:0]       decode_offset;
  logic [3:0][1:0]       decode_last;

  assign head_type = head[260];
  assign head_mask = head[259:256];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign head_id[k] = head[64*k +: 32];
    assign head_index[k] = head_id[k][11:0];
    assign head_value[k] = head[64*k+32 +: 32];
    assign numbered[k] = !head_type && head_mask[k] && (head_id[k][31:12] == vertex_base);
    assign dropped[k] = !head_type && head_mask[k] && (head_id[k][31:12] != vertex_base);
    assign lane[k] = head_id[k][1:0] ^ head_id[k][3:2] ^ head_id[k][5:4]
                   ^ head_id[k][7:6] ^ head_id[k][9:8] ^ head_id[k][11:10];
  end

  // Slot order gives the sequence offset of each slot and the rank of each
  // update among those for its lane. Every count is formed in parallel.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      decode_offset[k] = 2'd0;
      rank[k] = 2'd0;
      for (int j = 0; j < k; j++) begin
        decode_offset[k] = decode_offset[k] + {1'b0, numbered[j]};
        rank[k] = rank[k] + {1'b0, numbered[j] && (lane[j] == lane[k])};
      end
    end
  end

  always_comb begin
    decode_total = 3'd0;
    decode_dropped = 3'd0;
    for (int k = 0; k < 4; k++) begin
      decode_total = decode_total + {2'd0, numbered[k]};
      decode_dropped = decode_dropped + {2'd0, dropped[k]};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [3:0]      match;
    logic [2:0]      lane_count;
    logic [3:0][1:0] lane_select;
    logic [1:0]      lane_last;

    for (genvar k = 0; k < 4; k++) begin : g_match
      assign match[k] = numbered[k] && (lane[k] == 2'(l));
    end

    always_comb begin
      lane_count = 3'd0;
      lane_select = '0;
      for (int k = 0; k < 4; k++) begin
        lane_count = lane_count + {2'd0, match[k]};
        for (int r = 0; r < 4; r++) begin
          lane_select[r] = lane_select[r] | ((match[k] && (rank[k] == 2'(r))) ? 2'(k) : 2'd0);
        end
      end
    end

    // A lane spills at most one update of a beat, and it is always the lane's
    // last one, so its slot is known before the routing decision.
    always_comb begin
      lane_last = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (match[k]) begin
          lane_last = 2'(k);
        end
      end
    end

    assign decode_lane_count[l] = lane_count;
    assign decode_select[l] = lane_select;
    assign decode_last[l] = lane_last;
  end

  // DECODED BEAT
  logic                 beat_valid;
  logic                 beat_type;
  logic                 beat_load;
  logic                 beat_release;
  logic                 beat_clk;
  logic [3:0][11:0]     beat_index;
  logic [3:0][31:0]     beat_value;
  logic [15:0]          beat_tag;
  logic [2:0]           beat_total;
  logic [2:0]           beat_dropped;
  logic [3:0][2:0]      beat_lane_count;
  logic [3:0][3:0][1:0] beat_select;
  logic [3:0][1:0]      beat_offset;
  logic [3:0][1:0]      beat_last;
  logic                 issue;

  assign beat_release = issue || cfg_done;
  assign beat_load = (buffer_count != 2'd0) && (!beat_valid || beat_release);
  assign buffer_pop = beat_load;

  gue_icg u_beat_icg (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_type <= head_type;
    beat_index <= head_index;
    beat_value <= head_value;
    beat_tag <= head_id[0][31:16];
    beat_total <= decode_total;
    beat_dropped <= decode_dropped;
    beat_lane_count <= decode_lane_count;
    beat_select <= decode_select;
    beat_offset <= decode_offset;
    beat_last <= decode_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_release) begin
      beat_valid <= 1'b0;
    end
  end

  // CONFIGURATION PACKET
  assign cfg_valid = beat_valid && beat_type;
  assign cfg_addr = beat_index[0][7:0];
  assign cfg_write = beat_index[0][8];
  assign cfg_tag = beat_tag;
  assign cfg_wdata = beat_value[0];

  // LANE ROUTING
  // Updates for a lane go to its skid buffer while the region is empty, and
  // to its spill region once the skid is full. A draining region holds every
  // beat with an update for its lane, to keep the lane's order.
  logic [3:0]      lane_ok;
  logic [3:0]      lane_spill;
  logic [3:0][2:0] lane_direct;
  logic [3:0][3:0] skid_free;
  logic            spill_conflict;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      skid_free[l] = 4'd8 - skid_count[l];
      lane_ok[l] = 1'b1;
      lane_spill[l] = 1'b0;
      lane_direct[l] = 3'd0;
      if (beat_lane_count[l] != 3'd0) begin
        if (region_draining[l]) begin
          lane_ok[l] = 1'b0;
        end else if (region_filling[l]) begin
          lane_spill[l] = 1'b1;
          lane_ok[l] = (beat_lane_count[l] == 3'd1) && !region_full[l];
        end else if ({1'b0, beat_lane_count[l]} <= skid_free[l]) begin
          lane_direct[l] = beat_lane_count[l];
        end else begin
          lane_spill[l] = 1'b1;
          lane_direct[l] = 3'(skid_free[l]);
          lane_ok[l] = ({1'b0, beat_lane_count[l]} == skid_free[l] + 4'd1);
        end
      end
    end
  end

  // Spill writes take the single RAM port only when no refill read wants it.
  assign spill_conflict = (({2'd0, lane_spill[0]} + {2'd0, lane_spill[1]} + {2'd0, lane_spill[2]} + {2'd0, lane_spill[3]}) > 3'd1)
                       || ((lane_spill != 4'd0) && refill_request);

  assign issue = beat_valid && !beat_type && window_open && (&lane_ok) && !spill_conflict;

  // SEQUENCE NUMBERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= 12'd0;
    end else if (issue) begin
      next_seq <= next_seq + {9'd0, beat_total};
    end
  end

  assign issue_numbered = issue ? beat_total : 3'd0;
  assign issue_dropped = issue ? beat_dropped : 3'd0;

  // CROSSBAR
  // Each skid buffer picks its updates out of the four slot records itself,
  // by the slot that holds each rank for its lane.
  for (genvar k = 0; k < 4; k++) begin : g_record
    assign slot_record[k] = {next_seq + {10'd0, beat_offset[k]}, beat_value[k], beat_index[k]};
  end

  assign skid_write_enable = issue;
  assign skid_write_count = lane_direct;

  assign skid_select = beat_select;

  always_comb begin
    spill_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (lane_spill[l]) begin
        spill_lane = 2'(l);
      end
    end
  end

  assign spill_write = issue && (lane_spill != 4'd0);

  always_comb begin
    spill_data = 56'd0;
    for (int l = 0; l < 4; l++) begin
      if (lane_spill[l]) begin
        spill_data = spill_data | slot_record[beat_last[l]];
      end
    end
  end

endmodule
