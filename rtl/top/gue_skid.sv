// Skid buffer of one lane between the crossbar and the lane's update port.
module gue_skid (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             write_enable,
  input  logic [2:0]       write_count,
  input  logic [3:0][55:0] slot_record,
  input  logic [3:0][1:0]  select,
  input  logic             refill_valid,
  input  logic [55:0]      refill_data,
  output logic [3:0]       count,

  output logic             upd_valid,
  output logic [11:0]      upd_index,
  output logic [31:0]      upd_value,
  output logic [11:0]      upd_seq,
  input  logic             upd_credit
);

  logic [55:0] entry [8];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  credit;
  logic [2:0]  written;
  logic        pop;
  logic        out_clk;

  assign written = refill_valid ? 3'd1 : (write_enable ? write_count : 3'd0);
  assign pop = (count != 4'd0) && (credit != 4'd0);

  // COLUMNS
  // Entries e and e+4 share column e mod 4. A write of rank r lands in
  // column (write_ptr + r) mod 4, so each column needs one selector for the
  // whole buffer. A refill never meets a crossbar write in the same cycle,
  // because beats for a lane wait while its spill region drains.
  logic [3:0][55:0] column;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0] column_rank;

    assign column_rank = 2'(c) - write_ptr[1:0];
    assign column[c] = refill_valid ? refill_data : slot_record[select[column_rank]];
  end

  // ENTRIES
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [2:0]  rank;
    logic        entry_write;
    logic        entry_clk;
    logic [55:0] entry_data;

    assign rank = 3'(e) - write_ptr;
    assign entry_write = refill_valid ? (rank == 3'd0) : (write_enable && ({1'b0, rank} < {1'b0, write_count}));

    gue_icg u_icg (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= column[e % 4];
    end

    assign entry[e] = entry_data;
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      credit <= 4'd8;
      upd_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + written;
      read_ptr <= read_ptr + {2'd0, pop};
      count <= count + {1'b0, written} - {3'd0, pop};
      credit <= credit - {3'd0, pop} + {3'd0, upd_credit};
      upd_valid <= pop;
    end
  end

  // LANE PORT REGISTER
  gue_icg u_out_icg (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {upd_seq, upd_value, upd_index} <= entry[read_ptr];
  end

  // INVARIANTS
  refill_alone: assert property (@(posedge clk) disable iff (!rst_n) !refill_valid || !write_enable || (write_count == 3'd0));
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, count} + {2'd0, written}) <= 5'd8);
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, credit} + {4'd0, upd_credit}) <= 5'd8 + {4'd0, pop});

endmodule
