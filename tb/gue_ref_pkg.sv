// Reference arithmetic, address map and random source of the engine testbench.
package gue_ref_pkg;

  // REGISTER MAP
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_OP          = 8'h01;
  localparam logic [7:0] REG_VERTEX_BASE = 8'h02;
  localparam logic [7:0] REG_UPDATES     = 8'h03;
  localparam logic [7:0] REG_DROPPED     = 8'h04;
  localparam logic [7:0] REG_STALE       = 8'h05;
  localparam logic [7:0] REG_CHANGED     = 8'h06;
  localparam logic [7:0] REG_SPILLED     = 8'h07;
  localparam logic [7:0] REG_PARAMS      = 8'h08;

  localparam logic [31:0] ENGINE_ID = 32'h4755_0001;

  localparam logic [1:0] OP_FADD = 2'd0;
  localparam logic [1:0] OP_IADD = 2'd1;
  localparam logic [1:0] OP_UMIN = 2'd2;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ADDRESS MAP
  function automatic logic [1:0] lane_of(logic [11:0] index);
    return index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8] ^ index[11:10];
  endfunction

  function automatic logic [8:0] line_of(logic [11:0] index);
    return index[11:3];
  endfunction

  // Vertex of group g that falls in the given lane.
  function automatic logic [11:0] group_vertex_in_lane(logic [9:0] group, logic [1:0] lane);
    logic [11:0] index;
    for (int k = 0; k < 4; k++) begin
      index = {group, 2'(k)};
      if (lane_of(index) == lane)
        return index;
    end
    return 12'h000;
  endfunction

  // FP32 ADD
  // Integer arithmetic only. The larger operand is scaled by 2^41 and the
  // smaller one is aligned under it with a sticky bit in bit 0, so every sum
  // is exact up to an exponent gap of 40 and correctly rounded beyond it.
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic        sign_a, sign_b, sign_big, sign_small;
    logic [7:0]  exp_a, exp_b, exp_big, exp_small;
    logic [22:0] frac_a, frac_b;
    logic [23:0] sig_a, sig_b, sig_big, sig_small;
    logic [127:0] larger, smaller, mag, lost, remainder, half;
    int          gap, lead, shift, exponent;
    logic [24:0] rounded;

    sign_a = a[31];
    exp_a  = a[30:23];
    frac_a = a[22:0];
    sign_b = b[31];
    exp_b  = b[30:23];
    frac_b = b[22:0];

    // specials
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
      return CANONICAL_NAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a != sign_b) ? CANONICAL_NAN : a;
    if (exp_a == 8'hFF)
      return a;
    if (exp_b == 8'hFF)
      return b;

    // zeros, with subnormal inputs taken as zeros of their sign
    if (exp_a == 0 && exp_b == 0)
      return {sign_a & sign_b, 31'd0};
    if (exp_a == 0)
      return b;
    if (exp_b == 0)
      return a;

    // order by magnitude
    sig_a = {1'b1, frac_a};
    sig_b = {1'b1, frac_b};
    if ({exp_a, frac_a} >= {exp_b, frac_b}) begin
      sign_big = sign_a;
      exp_big = exp_a;
      sig_big = sig_a;
      sign_small = sign_b;
      exp_small = exp_b;
      sig_small = sig_b;
    end else begin
      sign_big = sign_b;
      exp_big = exp_b;
      sig_big = sig_b;
      sign_small = sign_a;
      exp_small = exp_a;
      sig_small = sig_a;
    end

    // align, with bit 0 kept free for the sticky bit
    gap = int'(exp_big) - int'(exp_small);
    larger = 128'(sig_big) << 41;
    if (gap > 64) begin
      smaller = 128'd1;
    end else begin
      smaller = ((128'(sig_small) << 40) >> gap) << 1;
      lost = (128'(sig_small) << 40) & ((128'd1 << gap) - 128'd1);
      if (lost != 0)
        smaller = smaller | 128'd1;
    end

    // add or cancel
    if (sign_big == sign_small)
      mag = larger + smaller;
    else
      mag = larger - smaller;
    if (mag == 0)
      return 32'h0000_0000;

    // normalize
    lead = 0;
    for (int bit_index = 127; bit_index >= 0; bit_index--) begin
      if (mag[bit_index]) begin
        lead = bit_index;
        break;
      end
    end
    exponent = lead + int'(exp_big) - 64;

    // Results below 2^-126 are flushed before rounding, as the exact
    // magnitude decides.
    if (exponent < 1)
      return {sign_big, 31'd0};

    // round to nearest even
    shift = lead - 23;
    rounded = 25'(mag >> shift);
    if (shift > 0) begin
      remainder = mag & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (remainder > half || (remainder == half && rounded[0]))
        rounded = rounded + 25'd1;
    end
    if (rounded[24]) begin
      rounded = rounded >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255)
      return {sign_big, 8'hFF, 23'd0};
    return {sign_big, 8'(exponent), rounded[22:0]};
  endfunction

  // OPERATIONS
  function automatic logic [31:0] apply_op(logic [1:0] op, logic [31:0] stored, logic [31:0] contribution);
    case (op)
      OP_FADD: return fp32_add(stored, contribution);
      OP_IADD: return stored + contribution;
      default: return (contribution < stored) ? contribution : stored;
    endcase
  endfunction

  // RANDOM SOURCE
  // A private xorshift generator keeps the stimulus the same on every
  // simulator and on gate netlists, which reseed $urandom.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    logic [31:0] discard;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 64'd1;
    for (int step = 0; step < 8; step++)
      discard = random32();
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : (random32() % limit);
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // FP32 VALUES
  function automatic logic [31:0] fp32_compose(logic sign, int exponent, logic [22:0] fraction);
    return {sign, 8'(exponent + 127), fraction};
  endfunction

  // Finite normal value of random sign with an unbiased exponent in [low, high].
  function automatic logic [31:0] random_fp32(int low, int high, int unsigned negative_percent);
    return fp32_compose(random_chance(negative_percent), low + int'(random_below(high - low + 1)), 23'(random32()));
  endfunction

endpackage
