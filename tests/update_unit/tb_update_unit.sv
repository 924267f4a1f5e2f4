// Testbench that streams vectors through the update unit with random gaps and checks result and latency.
module tb_update_unit;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  op = 2'd0;
  logic [31:0] stored = 32'd0;
  logic [31:0] contribution = 32'd0;
  logic        out_valid;
  logic [31:0] result;

  gue_update_unit dut (.*);

  always #5 clk = ~clk;

  // EXPECTED RESULTS AND LATENCY
  logic [31:0] expected_queue[$];
  logic [65:0] vector_queue[$];
  logic [2:0]  valid_history = 3'd0;
  logic        started = 1'b0;
  int          checked = 0;
  int          misses = 0;

  // The synchronous reset clears the stages at the same edge as the history.
  always @(posedge clk) begin
    started <= started || !rst_n;
    valid_history <= rst_n ? {valid_history[1:0], in_valid} : 3'd0;
    if (started && out_valid !== valid_history[2]) begin
      misses++;
      $display("MISS latency: out_valid %b where %b was due at %0t", out_valid, valid_history[2], $time);
    end
    if (out_valid === 1'b1) begin
      if (expected_queue.size() == 0) begin
        misses++;
        $display("MISS out_valid with nothing expected at %0t", $time);
      end else begin
        logic [31:0] expected;
        logic [65:0] vector;
        expected = expected_queue.pop_front();
        vector = vector_queue.pop_front();
        checked++;
        if (result !== expected) begin
          misses++;
          if (misses <= 20) begin
            $display("MISS op %0d stored %08x contribution %08x: result %08x expected %08x",
                     vector[65:64], vector[63:32], vector[31:0], result, expected);
          end
        end
      end
    end
  end

  // STIMULUS
  // Inputs change at the falling edge so that no simulator can order them
  // against the rising edge that samples them.
  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    loaded;
    int    gap_percent;
    int    lines;
    int    unsigned vector_op;
    logic [31:0] vector_stored;
    logic [31:0] vector_contribution;
    logic [31:0] vector_result;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE given");
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    loaded = 0;
    lines = 0;

    while ($fgets(line, file) != 0) begin
      lines++;
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%h %h %h %h", vector_op, vector_stored, vector_contribution, vector_result);
      if (fields != 4 || vector_op > 3) $fatal(1, "%s line %0d not understood: %s", path, lines, line);

      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid <= 1'b0;
        stored <= $urandom;
        contribution <= $urandom;
        op <= 2'($urandom);
      end

      // scan mode holds every stage clock on for a stretch of the run
      @(negedge clk);
      test_enable <= (loaded / 4096) % 4 == 3;
      in_valid <= 1'b1;
      op <= 2'(vector_op);
      stored <= vector_stored;
      contribution <= vector_contribution;
      expected_queue.push_back(vector_result);
      vector_queue.push_back({2'(vector_op), vector_stored, vector_contribution});
      loaded++;
    end
    $fclose(file);

    @(negedge clk);
    in_valid <= 1'b0;
    repeat (5) @(negedge clk);

    // synchronous reset drops work in flight
    in_valid <= 1'b1;
    @(negedge clk);
    in_valid <= 1'b0;
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);
    if (out_valid !== 1'b0) begin
      misses++;
      $display("MISS out_valid %b after reset", out_valid);
    end
    expected_queue.delete();

    if (loaded == 0) $fatal(1, "no vectors in %s", path);
    if (checked != loaded) begin
      misses++;
      $display("MISS %0d vectors sent, %0d results seen", loaded, checked);
    end
    $display("update unit: %0d vectors, %0d checked, %0d misses", loaded, checked, misses);
    if (misses != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
