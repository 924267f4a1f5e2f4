// Changed-ID buffers of the lanes and the egress merge with configuration replies.
module gue_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             port_open,
  input  logic [19:0]      vertex_base,

  input  logic [3:0]       chg_valid,
  input  logic [3:0][11:0] chg_index,
  output logic [3:0]       chg_credit,

  input  logic             egr_ready,
  output logic             egr_valid_q,
  output logic             egr_type_q,
  output logic [3:0]       egr_mask_q,
  output logic [127:0]     egr_data_q,

  input  logic             reply_valid,
  input  logic [63:0]      reply_data,
  output logic             reply_load,
  output logic             reply_taken,
  output logic             ids_empty,
  output logic [2:0]       ids_sent
);

  logic [3:0]       waiting;
  logic [3:0][11:0] head_index;
  logic             taken;
  logic             load;
  logic             id_load;
  logic [3:0]       pop;
  logic             data_clk;
  logic [127:0]     id_data;

  // PER-LANE BUFFERS
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [11:0] entry [8];
    logic [2:0]  write_ptr;
    logic [2:0]  read_ptr;
    logic [3:0]  count;

    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        entry_clk;
      logic [11:0] entry_data;

      gue_icg u_icg (
        .clk         (clk),
        .enable      (chg_valid[k] && (write_ptr == 3'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= chg_index[k];
      end

      assign entry[e] = entry_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= 3'd0;
        read_ptr <= 3'd0;
        count <= 4'd0;
      end else begin
        write_ptr <= write_ptr + {2'd0, chg_valid[k]};
        read_ptr <= read_ptr + {2'd0, pop[k]};
        count <= count + {3'd0, chg_valid[k]} - {3'd0, pop[k]};
      end
    end

    assign waiting[k] = count != 4'd0;
    assign head_index[k] = entry[read_ptr];
    assign id_data[32*k +: 32] = waiting[k] ? {vertex_base, head_index[k]} : 32'd0;

    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !chg_valid[k] || (count != 4'd8) || pop[k]);
  end

  // MERGE
  // IDs go ahead of a reply. A fence only asks for its reply once every ID
  // before it has left, so the reply still follows those IDs.
  assign taken = egr_valid_q && port_open && egr_ready;
  assign load = !egr_valid_q || taken;
  assign id_load = load && (waiting != 4'd0);
  assign reply_load = load && (waiting == 4'd0) && reply_valid;
  assign pop = id_load ? waiting : 4'd0;
  assign reply_taken = taken && egr_type_q;
  assign ids_sent = (taken && !egr_type_q)
                  ? ({2'd0, egr_mask_q[0]} + {2'd0, egr_mask_q[1]} + {2'd0, egr_mask_q[2]} + {2'd0, egr_mask_q[3]})
                  : 3'd0;
  assign ids_empty = (waiting == 4'd0) && (chg_valid == 4'd0) && !egr_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid_q <= 1'b0;
      egr_type_q <= 1'b0;
      egr_mask_q <= 4'd0;
      chg_credit <= 4'd0;
    end else begin
      chg_credit <= pop;
      if (load) begin
        egr_valid_q <= id_load || reply_load;
        egr_type_q <= !id_load;
        egr_mask_q <= id_load ? waiting : 4'b0001;
      end
    end
  end

  // The data clock runs only for id_load or reply_load, which waiting tells
  // apart, so egr_ready reaches the gate's enable and not the data select.
  gue_icg u_data_icg (
    .clk         (clk),
    .enable      (id_load || reply_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    egr_data_q <= (waiting != 4'd0) ? id_data : {64'd0, reply_data};
  end

endmodule
