// Retire bitmap, head pointer, sequence window and outstanding-update count.
module gue_retire_map (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       ret_valid,
  input  logic [3:0][11:0] ret_seq,
  input  logic [2:0]       issue_numbered,
  input  logic [11:0]      next_seq,

  output logic             window_open,
  output logic             outstanding_zero
);

  // The window closes 8 numbers early because it is registered and judged
  // against a count that a beat can raise by 4 in each of the two cycles.
  localparam logic [11:0] WINDOW_LIMIT = 12'd4023;

  logic [3:0]       retire_valid;
  logic [3:0][11:0] retire_seq;
  logic [3:0][63:0] written;
  logic [5:0]       head;
  logic             head_advance;
  logic [5:0]       read_word;
  logic             read_clean;
  logic [3:0]       head_written;
  logic [3:0]       read_written;
  logic [3:0][63:0] bank_data;
  logic [63:0]      merged;
  logic [3:0]       collide;
  logic [11:0]      outstanding;
  logic [2:0]       retired;
  logic [2:0]       numbered;

  // LANE PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 4'd0;
    end else begin
      retire_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_seq <= ret_seq;
  end

  // BANKS
  // A word whose WRITTEN flag is clear reads as zero. Its first write in a
  // pass writes the whole word, so bits left from the previous pass are gone.
  for (genvar l = 0; l < 4; l++) begin : g_bank
    logic [5:0]  word;
    logic [63:0] bit_onehot;
    logic        first;

    assign word = retire_seq[l][11:6];
    assign bit_onehot = 64'd1 << retire_seq[l][5:0];
    assign first = !written[l][word];
    assign head_written[l] = written[l][head];
    assign collide[l] = retire_valid[l] && (word == head);

    gue_rf64x64 u_bank (
      .clk     (clk),
      .rd_en   (1'b1),
      .rd_addr (head),
      .rd_data (bank_data[l]),
      .wr_en   (retire_valid[l]),
      .wr_addr (word),
      .wr_data (bit_onehot),
      .wr_mask (first ? {64{1'b1}} : bit_onehot)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[l] <= 64'd0;
      end else begin
        for (int w = 0; w < 64; w++) begin
          if (head_advance && (head == 6'(w))) begin
            written[l][w] <= 1'b0;
          end else if (retire_valid[l] && (word == 6'(w))) begin
            written[l][w] <= 1'b1;
          end
        end
      end
    end
  end

  // HEAD
  // The head word is read in every cycle. A read that met a write to the
  // same word returns unknown bits, so its result is not used.
  always_comb begin
    merged = 64'd0;
    for (int l = 0; l < 4; l++) begin
      if (read_written[l]) begin
        merged = merged | bank_data[l];
      end
    end
  end

  assign head_advance = read_clean && (read_word == head) && (&merged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 6'd0;
      read_word <= 6'd0;
      read_clean <= 1'b0;
      read_written <= 4'd0;
    end else begin
      head <= head + {5'd0, head_advance};
      read_word <= head;
      read_clean <= collide == 4'd0;
      read_written <= head_written;
    end
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b1;
    end else begin
      window_open <= (next_seq - {head, 6'd0}) <= WINDOW_LIMIT;
    end
  end

  // OUTSTANDING COUNT
  assign retired = {2'd0, retire_valid[0]} + {2'd0, retire_valid[1]}
                 + {2'd0, retire_valid[2]} + {2'd0, retire_valid[3]};

  // The issue count is registered first, to keep the adder off the issue
  // decision. A retire comes several cycles after its issue, so the count
  // never goes below zero, and a fence looks at it no earlier than two
  // cycles after the last issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numbered <= 3'd0;
      outstanding <= 12'd0;
    end else begin
      numbered <= issue_numbered;
      outstanding <= outstanding + {9'd0, numbered} - {9'd0, retired};
    end
  end

  assign outstanding_zero = outstanding == 12'd0;

  // INVARIANTS
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, outstanding} + {10'd0, numbered}) >= {10'd0, retired});
  head_quiet: assert property (@(posedge clk) disable iff (!rst_n) !head_advance || (collide == 4'd0));

endmodule
