// Top of the graph-update engine with its four lane partitions.
module gue_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_type,
  input  logic [3:0]   ing_mask,
  input  logic [255:0] ing_data,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic         egr_type,
  output logic [3:0]   egr_mask,
  output logic [127:0] egr_data,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic         fab_req_load,
  input  logic [9:0]   fab_req_group,
  input  logic [127:0] fab_req_data,
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic         fab_rsp_load,
  output logic [127:0] fab_rsp_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // LANE SIGNALS
  logic [3:0]       upd_valid;
  logic [3:0][11:0] upd_index;
  logic [3:0][31:0] upd_value;
  logic [3:0][11:0] upd_seq;
  logic [3:0]       upd_credit;
  logic             acc_valid;
  logic             acc_load;
  logic [9:0]       acc_group;
  logic [3:0][31:0] acc_data;
  logic [3:0]       acc_credit;
  logic [3:0]       acc_rsp_valid;
  logic [3:0][31:0] acc_rsp_data;
  logic [3:0]       ret_valid;
  logic [3:0][11:0] ret_seq;
  logic [3:0]       chg_valid;
  logic [3:0][11:0] chg_index;
  logic [3:0]       chg_credit;
  logic [1:0]       op;
  logic [3:0]       sts_stale;
  logic [3:0]       sts_idle;
  logic [3:0]       sts_ready;
  logic [3:0][7:0]  lane_scan_in;
  logic [3:0][7:0]  lane_scan_out;

  assign lane_scan_in[0] = scan_in;
  assign lane_scan_in[1] = lane_scan_out[0];
  assign lane_scan_in[2] = lane_scan_out[1];
  assign lane_scan_in[3] = lane_scan_out[2];

  // Chains are stitched by the flow and end on the last lane. scan_out is
  // held low outside shift, since the chains' last flops have no reset.
  assign scan_out = lane_scan_out[3] & {8{scan_en}};

  // RESETS
  logic core_rst_n_sync;
  logic fab_rst_n_sync;
  logic core_port_open;
  logic fab_port_open;
  logic core_init_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_init_done <= 1'b0;
    end else begin
      core_init_done <= &sts_ready;
    end
  end

  gue_reset_ctrl u_reset (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .test_mode       (test_mode),
    .core_init_done  (core_init_done),
    .core_rst_n_sync (core_rst_n_sync),
    .fab_rst_n_sync  (fab_rst_n_sync),
    .core_port_open  (core_port_open),
    .fab_port_open   (fab_port_open)
  );

  // INGRESS
  logic                  ing_ready_q;
  logic [19:0]           vertex_base;
  logic                  cfg_valid;
  logic [7:0]            cfg_addr;
  logic                  cfg_write;
  logic [15:0]           cfg_tag;
  logic [31:0]           cfg_wdata;
  logic                  cfg_done;
  logic                  reply_taken;
  logic [3:0][3:0]       skid_count;
  logic [3:0]            region_filling;
  logic [3:0]            region_draining;
  logic [3:0]            region_full;
  logic                  refill_request;
  logic                  window_open;
  logic [11:0]           next_seq;
  logic [2:0]            issue_numbered;
  logic [2:0]            issue_dropped;
  logic [3:0][55:0]      slot_record;
  logic [3:0][3:0][1:0]  skid_select;
  logic                  skid_write_enable;
  logic [3:0][2:0]       skid_write_count;
  logic                  spill_write;
  logic [1:0]            spill_lane;
  logic [55:0]           spill_data;

  assign ing_ready = ing_ready_q & core_port_open;

  gue_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .test_enable       (test_enable),
    .port_open         (core_port_open),
    .ing_valid         (ing_valid),
    .ing_ready_q       (ing_ready_q),
    .ing_type          (ing_type),
    .ing_mask          (ing_mask),
    .ing_data          (ing_data),
    .vertex_base       (vertex_base),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_write         (cfg_write),
    .cfg_tag           (cfg_tag),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .reply_taken       (reply_taken),
    .skid_count        (skid_count),
    .region_filling    (region_filling),
    .region_draining   (region_draining),
    .region_full       (region_full),
    .refill_request    (refill_request),
    .window_open       (window_open),
    .next_seq          (next_seq),
    .issue_numbered    (issue_numbered),
    .issue_dropped     (issue_dropped),
    .slot_record       (slot_record),
    .skid_select       (skid_select),
    .skid_write_enable (skid_write_enable),
    .skid_write_count  (skid_write_count),
    .spill_write       (spill_write),
    .spill_lane        (spill_lane),
    .spill_data        (spill_data)
  );

  // SKID BUFFERS AND SPILL
  logic [3:0]  refill_valid;
  logic [55:0] refill_data;

  for (genvar k = 0; k < 4; k++) begin : g_skid
    gue_skid u_skid (
      .clk          (core_clk),
      .rst_n        (core_rst_n_sync),
      .test_enable  (test_enable),
      .write_enable (skid_write_enable),
      .write_count  (skid_write_count[k]),
      .slot_record  (slot_record),
      .select       (skid_select[k]),
      .refill_valid (refill_valid[k]),
      .refill_data  (refill_data),
      .count        (skid_count[k]),
      .upd_valid    (upd_valid[k]),
      .upd_index    (upd_index[k]),
      .upd_value    (upd_value[k]),
      .upd_seq      (upd_seq[k]),
      .upd_credit   (upd_credit[k])
    );
  end

  gue_spill_ctrl u_spill (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .test_enable     (test_enable),
    .skid_count      (skid_count),
    .spill_write     (spill_write),
    .spill_lane      (spill_lane),
    .spill_data      (spill_data),
    .region_filling  (region_filling),
    .region_draining (region_draining),
    .region_full     (region_full),
    .refill_request  (refill_request),
    .refill_valid    (refill_valid),
    .refill_data     (refill_data)
  );

  // RETIRE BITMAP
  logic outstanding_zero;

  gue_retire_map u_retire (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .ret_valid        (ret_valid),
    .ret_seq          (ret_seq),
    .issue_numbered   (issue_numbered),
    .next_seq         (next_seq),
    .window_open      (window_open),
    .outstanding_zero (outstanding_zero)
  );

  // EGRESS
  logic        egr_valid_q;
  logic        reply_valid;
  logic [63:0] reply_data;
  logic        reply_load;
  logic        ids_empty;
  logic [2:0]  ids_sent;

  assign egr_valid = egr_valid_q & core_port_open;

  gue_egress u_egress (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_enable (test_enable),
    .port_open   (core_port_open),
    .vertex_base (vertex_base),
    .chg_valid   (chg_valid),
    .chg_index   (chg_index),
    .chg_credit  (chg_credit),
    .egr_ready   (egr_ready),
    .egr_valid_q (egr_valid_q),
    .egr_type_q  (egr_type),
    .egr_mask_q  (egr_mask),
    .egr_data_q  (egr_data),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .reply_load  (reply_load),
    .reply_taken (reply_taken),
    .ids_empty   (ids_empty),
    .ids_sent    (ids_sent)
  );

  // CONFIGURATION
  logic fence_wait;

  gue_config u_config (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .test_enable      (test_enable),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_write        (cfg_write),
    .cfg_tag          (cfg_tag),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_load       (reply_load),
    .outstanding_zero (outstanding_zero),
    .lanes_idle       (&sts_idle),
    .ids_empty        (ids_empty),
    .fence_wait       (fence_wait),
    .updates_add      (issue_numbered),
    .dropped_add      (issue_dropped),
    .changed_add      (ids_sent),
    .spilled_add      (spill_write),
    .sts_stale        (sts_stale),
    .op               (op),
    .vertex_base      (vertex_base)
  );

  // FABRIC PORT
  logic            core_link;
  logic            fab_open;
  logic [3:0]      req_write_gray;
  logic [3:0]      req_read_gray;
  logic [3:0]      rsp_write_gray;
  logic [3:0]      rsp_read_gray;
  logic [1111:0]   req_storage;
  logic [1047:0]   rsp_storage;
  logic            req_ready_q;
  logic            rsp_valid_q;

  assign fab_req_ready = req_ready_q & fab_port_open;
  assign fab_rsp_valid = rsp_valid_q & fab_port_open;

  gue_fab_port u_fab_port (
    .clk                  (fab_clk),
    .rst_n                (fab_rst_n_sync),
    .test_enable          (test_enable),
    .port_open            (fab_port_open),
    .fab_req_valid        (fab_req_valid),
    .req_ready_q          (req_ready_q),
    .fab_req_load         (fab_req_load),
    .fab_req_group        (fab_req_group),
    .fab_req_data         (fab_req_data),
    .rsp_valid_q          (rsp_valid_q),
    .fab_rsp_ready        (fab_rsp_ready),
    .rsp_load_q           (fab_rsp_load),
    .rsp_data_q           (fab_rsp_data),
    .core_ready_async     (core_port_open),
    .core_link_async      (core_link),
    .req_read_gray_async  (req_read_gray),
    .rsp_write_gray_async (rsp_write_gray),
    .rsp_storage          (rsp_storage),
    .fab_open_q           (fab_open),
    .req_write_gray       (req_write_gray),
    .rsp_read_gray        (rsp_read_gray),
    .req_storage          (req_storage)
  );

  gue_fab_access u_fab_access (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .test_enable          (test_enable),
    .core_ready           (core_port_open),
    .fence_wait           (fence_wait),
    .fab_up_async         (fab_rst_n_sync),
    .fab_open_async       (fab_open),
    .req_write_gray_async (req_write_gray),
    .rsp_read_gray_async  (rsp_read_gray),
    .req_storage          (req_storage),
    .core_link_q          (core_link),
    .req_read_gray        (req_read_gray),
    .rsp_write_gray       (rsp_write_gray),
    .rsp_storage          (rsp_storage),
    .acc_valid_q          (acc_valid),
    .acc_load_q           (acc_load),
    .acc_group_q          (acc_group),
    .acc_data_q           (acc_data),
    .acc_credit           (acc_credit),
    .acc_rsp_valid        (acc_rsp_valid),
    .acc_rsp_data         (acc_rsp_data)
  );

  // LANES

  gue_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .upd_valid     (upd_valid[0]),
    .upd_index     (upd_index[0]),
    .upd_value     (upd_value[0]),
    .upd_seq       (upd_seq[0]),
    .upd_credit    (upd_credit[0]),
    .acc_valid     (acc_valid),
    .acc_load      (acc_load),
    .acc_group     (acc_group),
    .acc_data      (acc_data[0]),
    .acc_credit    (acc_credit[0]),
    .acc_rsp_valid (acc_rsp_valid[0]),
    .acc_rsp_data  (acc_rsp_data[0]),
    .ret_valid     (ret_valid[0]),
    .ret_seq       (ret_seq[0]),
    .chg_valid     (chg_valid[0]),
    .chg_index     (chg_index[0]),
    .chg_credit    (chg_credit[0]),
    .cfg_op        (op),
    .sts_stale     (sts_stale[0]),
    .sts_idle      (sts_idle[0]),
    .sts_ready     (sts_ready[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[0]),
    .scan_out      (lane_scan_out[0])
  );

  gue_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .upd_valid     (upd_valid[1]),
    .upd_index     (upd_index[1]),
    .upd_value     (upd_value[1]),
    .upd_seq       (upd_seq[1]),
    .upd_credit    (upd_credit[1]),
    .acc_valid     (acc_valid),
    .acc_load      (acc_load),
    .acc_group     (acc_group),
    .acc_data      (acc_data[1]),
    .acc_credit    (acc_credit[1]),
    .acc_rsp_valid (acc_rsp_valid[1]),
    .acc_rsp_data  (acc_rsp_data[1]),
    .ret_valid     (ret_valid[1]),
    .ret_seq       (ret_seq[1]),
    .chg_valid     (chg_valid[1]),
    .chg_index     (chg_index[1]),
    .chg_credit    (chg_credit[1]),
    .cfg_op        (op),
    .sts_stale     (sts_stale[1]),
    .sts_idle      (sts_idle[1]),
    .sts_ready     (sts_ready[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[1]),
    .scan_out      (lane_scan_out[1])
  );

  gue_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .upd_valid     (upd_valid[2]),
    .upd_index     (upd_index[2]),
    .upd_value     (upd_value[2]),
    .upd_seq       (upd_seq[2]),
    .upd_credit    (upd_credit[2]),
    .acc_valid     (acc_valid),
    .acc_load      (acc_load),
    .acc_group     (acc_group),
    .acc_data      (acc_data[2]),
    .acc_credit    (acc_credit[2]),
    .acc_rsp_valid (acc_rsp_valid[2]),
    .acc_rsp_data  (acc_rsp_data[2]),
    .ret_valid     (ret_valid[2]),
    .ret_seq       (ret_seq[2]),
    .chg_valid     (chg_valid[2]),
    .chg_index     (chg_index[2]),
    .chg_credit    (chg_credit[2]),
    .cfg_op        (op),
    .sts_stale     (sts_stale[2]),
    .sts_idle      (sts_idle[2]),
    .sts_ready     (sts_ready[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[2]),
    .scan_out      (lane_scan_out[2])
  );

  gue_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .upd_valid     (upd_valid[3]),
    .upd_index     (upd_index[3]),
    .upd_value     (upd_value[3]),
    .upd_seq       (upd_seq[3]),
    .upd_credit    (upd_credit[3]),
    .acc_valid     (acc_valid),
    .acc_load      (acc_load),
    .acc_group     (acc_group),
    .acc_data      (acc_data[3]),
    .acc_credit    (acc_credit[3]),
    .acc_rsp_valid (acc_rsp_valid[3]),
    .acc_rsp_data  (acc_rsp_data[3]),
    .ret_valid     (ret_valid[3]),
    .ret_seq       (ret_seq[3]),
    .chg_valid     (chg_valid[3]),
    .chg_index     (chg_index[3]),
    .chg_credit    (chg_credit[3]),
    .cfg_op        (op),
    .sts_stale     (sts_stale[3]),
    .sts_idle      (sts_idle[3]),
    .sts_ready     (sts_ready[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[3]),
    .scan_out      (lane_scan_out[3])
  );

endmodule
