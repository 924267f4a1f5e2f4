// Age matrix that grants the oldest requesting entry of a queue.
module gue_age_matrix #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             enq_valid,
  input  logic [DEPTH-1:0] enq_onehot,
  input  logic [DEPTH-1:0] request,
  output logic [DEPTH-1:0] grant
);

  // ORDER BITS
  // For i < j the bit (i, j) is set when entry i is older than entry j. An
  // entry that is enqueued becomes younger than every other entry, so its
  // column is set and its row cleared. The bits of a free entry are never
  // consulted, because a free entry never requests, so they have no reset.
  logic [DEPTH-1:0] older [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_col
      if (i < j) begin : g_bit
        logic order_bit;

        always_ff @(posedge clk) begin
          if (enq_valid && (enq_onehot[i] || enq_onehot[j])) begin
            order_bit <= enq_onehot[j];
          end
        end

        assign older[i][j] = order_bit;
      end else begin : g_none
        assign older[i][j] = 1'b0;
      end
    end
  end

  // OLDEST FIRST
  for (genvar i = 0; i < DEPTH; i++) begin : g_grant
    logic [DEPTH-1:0] older_request;

    for (genvar j = 0; j < DEPTH; j++) begin : g_other
      if (j < i) begin : g_lower
        assign older_request[j] = request[j] & older[j][i];
      end else if (j > i) begin : g_upper
        assign older_request[j] = request[j] & ~older[i][j];
      end else begin : g_self
        assign older_request[j] = 1'b0;
      end
    end

    assign grant[i] = request[i] & ~(|older_request);
  end

endmodule
