// Shift bench that passes a pseudo-random pattern through every scan chain of a netlist.
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 256;
  localparam int WARMUP_CYCLES = 4;
  localparam int PRINT_LIMIT = 4;

  // STIMULUS
  // Both clocks run in phase at 100 MHz. Inputs change and outputs are
  // sampled in the middle of the low phase, away from either edge. The
  // resets stay released. With test_mode high they pass the synchronizers
  // directly, and no scan path depends on them.
  logic             clock = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic             reset_n = 1'b1;
  logic [7:0]       scan_in = 8'd0;
  wire  [7:0]       scan_out;

  int               length [CHAINS];
  bit               inverted [CHAINS];
  bit               pattern [CHAINS][2 * MAX_LENGTH + EXTRA_BITS];
  bit               captured [CHAINS][2 * MAX_LENGTH + EXTRA_BITS];

`ifdef LEVEL_TOP
  gue_top dut (
    .core_clk      (clock),
    .core_rst_n    (reset_n),
    .fab_clk       (clock),
    .fab_rst_n     (reset_n),
    .ing_valid     (1'b0),
    .ing_ready     (),
    .ing_type      (1'b0),
    .ing_mask      (4'd0),
    .ing_data      (256'd0),
    .egr_valid     (),
    .egr_ready     (1'b0),
    .egr_type      (),
    .egr_mask      (),
    .egr_data      (),
    .fab_req_valid (1'b0),
    .fab_req_ready (),
    .fab_req_load  (1'b0),
    .fab_req_group (10'd0),
    .fab_req_data  (128'd0),
    .fab_rsp_valid (),
    .fab_rsp_ready (1'b0),
    .fab_rsp_load  (),
    .fab_rsp_data  (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  gue_lane dut (
    .core_clk      (clock),
    .core_rst_n    (reset_n),
    .upd_valid     (1'b0),
    .upd_index     (12'd0),
    .upd_value     (32'd0),
    .upd_seq       (12'd0),
    .upd_credit    (),
    .acc_valid     (1'b0),
    .acc_load      (1'b0),
    .acc_group     (10'd0),
    .acc_data      (32'd0),
    .acc_credit    (),
    .acc_rsp_valid (),
    .acc_rsp_data  (),
    .ret_valid     (),
    .ret_seq       (),
    .chg_valid     (),
    .chg_index     (),
    .chg_credit    (1'b0),
    .cfg_op        (2'd0),
    .sts_stale     (),
    .sts_idle      (),
    .sts_ready     (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  function automatic string polarity(bit invert);
    if (invert) return "inverted";
    return "true";
  endfunction

  // The pattern enters before shift 0 and leaves length shifts later.
  function automatic bit expected(int chain, int shift, int delay, bit invert);
    return pattern[chain][shift - delay] ^ invert;
  endfunction

  function automatic bit returns_pattern(int chain, int delay, bit invert, int bits);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (captured[chain][bit_index + delay] != expected(chain, bit_index + delay, delay, invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int pattern_bits;
    int shifts;
    int failures;
    int unsigned state;
    string capture_file;
    int capture;

    // CHAIN LENGTHS
    if (!$value$plusargs("capture=%s", capture_file)) begin
      $display("scan-shift: FAIL, no capture file given");
      $finish;
    end
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given_length;
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), invert)) begin
        $display("scan-shift: FAIL, no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan-shift: FAIL, chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        $finish;
      end
      inverted[chain] = invert[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // PATTERNS
    // One xorshift stream per chain, seeded by the chain index. Every
    // pattern is longer than the longest chain.
    pattern_bits = longest + EXTRA_BITS;
    shifts = pattern_bits + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int shift = 0; shift < pattern_bits; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][shift] = state[0];
      end
    end

    // SHIFT
    for (int cycle = -WARMUP_CYCLES; cycle < shifts; cycle++) begin
      if (cycle >= 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          captured[chain][cycle] = scan_out[chain];
          scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
        end
      end
      #2.5 clock = 1'b1;
      #5.0 clock = 1'b0;
      #2.5;
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int shift = length[chain]; shift < length[chain] + pattern_bits; shift++) begin
        if (captured[chain][shift] != expected(chain, shift, length[chain], inverted[chain])) begin
          if (wrong < PRINT_LIMIT) $display("scan-shift: chain %0d shift %0d gives %b, expected %b", chain, shift,
                                            captured[chain][shift], expected(chain, shift, length[chain], inverted[chain]));
          wrong++;
        end
      end

      if (wrong == 0) begin
        $display("scan-shift: chain %0d returns %0d bits after %0d shifts, %s", chain, pattern_bits, length[chain],
                 polarity(inverted[chain]));
      end else begin
        int found;
        failures++;
        $display("scan-shift: chain %0d FAIL, %0d of %0d bits wrong after %0d shifts", chain, wrong, pattern_bits,
                 length[chain]);

        // The delay that the chain shows, for the message only.
        found = 0;
        for (int delay = 1; delay <= shifts - pattern_bits && !found; delay++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (returns_pattern(chain, delay, invert[0], pattern_bits)) begin
              $display("scan-shift: chain %0d returns the pattern after %0d shifts, %s, against %0d flops in the netlist",
                       chain, delay, polarity(invert[0]), length[chain]);
              found = 1;
            end
          end
        end
        if (!found) $display("scan-shift: chain %0d returns the pattern after no delay up to %0d shifts", chain,
                             shifts - pattern_bits);
      end
    end

    // CAPTURE
    // Bits after the flush, one line per chain, to compare runs from other
    // initial states.
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $display("scan-shift: FAIL, cannot write %s", capture_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = length[chain]; shift < length[chain] + pattern_bits; shift++) begin
        $fwrite(capture, "%b", captured[chain][shift]);
      end
      $fwrite(capture, "\n");
    end
    $fclose(capture);

    if (failures == 0) $display("scan-shift: PASS");
    else $display("scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
