// First-in first-out buffer with a registered head and a clock gate on each entry.
module gue_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] next_data,       // head after a pop
  output logic             head_load,
  output logic             empty
);

  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [PTR_WIDTH-1:0] LAST = PTR_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [PTR_WIDTH-1:0]   write_ptr;
  logic [PTR_WIDTH-1:0]   read_ptr;
  logic [PTR_WIDTH-1:0]   second_ptr;      // entry behind the head
  logic [COUNT_WIDTH-1:0] count;

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    gue_icg u_icg (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_WIDTH'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[i] = entry_data;
  end

  // HEAD REGISTER
  // The head is a copy of the oldest entry, so the reader sees a register and
  // not a pointer mux. The next head is prepared without the pop, which only
  // opens the gate.
  logic head_clk;

  assign next_data = (count > COUNT_WIDTH'(1)) ? entry[second_ptr] : push_data;
  assign head_load = pop | empty;

  gue_icg u_icg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_data;
  end

  assign empty = count == '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      second_ptr <= PTR_WIDTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= second_ptr;
        second_ptr <= (second_ptr == LAST) ? '0 : second_ptr + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // INVARIANTS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || pop || (count != COUNT_WIDTH'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || !empty);
  head_copy: assert property (@(posedge clk) disable iff (!rst_n) empty || (head_data == entry[read_ptr]));

endmodule
