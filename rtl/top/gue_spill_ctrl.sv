// Spill buffer control with one 64-entry region per lane on a single-port RAM.
module gue_spill_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic [3:0][3:0] skid_count,
  input  logic            spill_write,
  input  logic [1:0]      spill_lane,
  input  logic [55:0]     spill_data,

  output logic [3:0]      region_filling,
  output logic [3:0]      region_draining,
  output logic [3:0]      region_full,
  output logic            refill_request,
  output logic [3:0]      refill_valid,
  output logic [55:0]     refill_data
);

  logic [3:0][6:0] region_count;
  logic [3:0][5:0] region_read_ptr;
  logic [3:0][5:0] region_write_ptr;
  logic [3:0]      draining;
  logic [3:0]      candidate;
  logic            read;
  logic [1:0]      read_lane;
  logic            pending;
  logic [1:0]      pending_lane;
  logic            write_q;
  logic [7:0]      write_addr_q;
  logic [55:0]     write_data_q;
  logic            write_clk;
  logic [127:0]    ram_wr_data;
  logic [127:0]    ram_rd_data;

  // REFILL SELECT
  // A region refills while its skid has a free entry, counting the refill
  // whose data arrives in this cycle.
  for (genvar l = 0; l < 4; l++) begin : g_candidate
    assign candidate[l] = (region_count[l] != 7'd0)
                       && ((skid_count[l] < 4'd7) || ((skid_count[l] == 4'd7) && !refill_valid[l]));
    assign refill_valid[l] = pending && (pending_lane == 2'(l));
    assign region_filling[l] = (region_count[l] != 7'd0) && !draining[l];
    assign region_draining[l] = draining[l];
    assign region_full[l] = region_count[l] == 7'd64;
  end

  assign refill_request = candidate != 4'd0;

  // The write granted in the previous cycle has the port, so a refill read
  // waits one cycle behind it. Writes are granted only without a request.
  assign read = refill_request && !write_q;

  always_comb begin
    read_lane = 2'd0;
    for (int l = 3; l >= 0; l--) begin
      if (candidate[l]) begin
        read_lane = 2'(l);
      end
    end
  end

  // RAM
  // Index and contribution go to the low macro, the sequence number to the
  // high one. Unused bits of both words are written as zero.
  assign ram_wr_data = {52'd0, write_data_q[55:44], 20'd0, write_data_q[43:0]};

  gue_spill_ram u_ram (
    .clk     (clk),
    .en      (read || write_q),
    .we      (!read),
    .addr    (read ? {read_lane, region_read_ptr[read_lane]} : write_addr_q),
    .wr_data (ram_wr_data),
    .rd_data (ram_rd_data)
  );

  assign refill_data = {ram_rd_data[75:64], ram_rd_data[43:0]};

  // WRITE REGISTER
  gue_icg u_write_icg (
    .clk         (clk),
    .enable      (spill_write),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= {spill_lane, region_write_ptr[spill_lane]};
    write_data_q <= spill_data;
  end

  // REGIONS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_count <= '0;
      region_read_ptr <= '0;
      region_write_ptr <= '0;
      draining <= '0;
      pending <= 1'b0;
      pending_lane <= 2'd0;
      write_q <= 1'b0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        logic grow;
        logic shrink;
        logic [6:0] count_next;
        grow = spill_write && (spill_lane == 2'(l));
        shrink = read && (read_lane == 2'(l));
        count_next = region_count[l] + {6'd0, grow} - {6'd0, shrink};
        region_count[l] <= count_next;
        region_write_ptr[l] <= region_write_ptr[l] + {5'd0, grow};
        region_read_ptr[l] <= region_read_ptr[l] + {5'd0, shrink};
        // The region stays draining until its last refill has reached the skid.
        draining[l] <= (draining[l] || shrink) && ((count_next != 7'd0) || shrink);
      end
      pending <= read;
      pending_lane <= read_lane;
      write_q <= spill_write;
    end
  end

  // INVARIANTS
  write_granted: assert property (@(posedge clk) disable iff (!rst_n) !spill_write || !refill_request);
  write_room: assert property (@(posedge clk) disable iff (!rst_n) !spill_write || !region_full[spill_lane]);

endmodule
