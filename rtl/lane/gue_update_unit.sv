// Three-stage update unit that applies the configured operation to a stored value and a contribution.
module gue_update_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [1:0]  op,
  input  logic [31:0] stored,
  input  logic [31:0] contribution,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [1:0] OP_FLOAT_ADD = 2'd0;
  localparam logic [1:0] OP_INT_ADD = 2'd1;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // VALID PIPELINE
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s3_valid <= in_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  assign out_valid = s5_valid;

  // STAGE CLOCK GATES
  logic s3_clk;
  logic s4_clk;
  logic s5_clk;

  gue_icg u_icg_s3 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  gue_icg u_icg_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  gue_icg u_icg_s5 (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  // S3: UNPACK, COMPARE, ALIGN
  logic        stored_sign;
  logic        contribution_sign;
  logic [7:0]  stored_exp;
  logic [7:0]  contribution_exp;
  logic        stored_special;
  logic        contribution_special;
  logic        stored_nan;
  logic        contribution_nan;
  logic [30:0] stored_magnitude;
  logic [30:0] contribution_magnitude;
  logic [23:0] stored_significand;
  logic [23:0] contribution_significand;
  logic [26:0] stored_aligned;
  logic [26:0] contribution_aligned;
  logic        swap;
  logic        larger_sign;
  logic [7:0]  larger_exp;
  logic [23:0] larger_significand;
  logic [26:0] smaller_aligned;
  logic        any_nan;
  logic        any_inf;
  logic        opposite_inf;

  // Shift a significand right by an exponent difference, keeping guard and
  // round bits and a sticky bit for everything below them.
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [7:0] difference);
    logic [49:0] shifted;
    shifted = {significand, 26'd0} >> difference[4:0];
    if (difference[7:5] != 3'd0) begin
      align = {26'd0, significand != 24'd0};
    end else begin
      align = {shifted[49:24], shifted[23:0] != 24'd0};
    end
  endfunction

  assign stored_sign = stored[31];
  assign contribution_sign = contribution[31];
  assign stored_exp = stored[30:23];
  assign contribution_exp = contribution[30:23];
  assign stored_special = stored_exp == 8'hFF;
  assign contribution_special = contribution_exp == 8'hFF;
  assign stored_nan = stored_special && stored[22:0] != 23'd0;
  assign contribution_nan = contribution_special && contribution[22:0] != 23'd0;

  // Subnormal inputs are flushed here, so the rest of the datapath sees only
  // normal numbers, zeros and specials.
  assign stored_magnitude = stored_exp == 8'd0 ? 31'd0 : stored[30:0];
  assign contribution_magnitude = contribution_exp == 8'd0 ? 31'd0 : contribution[30:0];
  assign stored_significand = {stored_exp != 8'd0, stored_magnitude[22:0]};
  assign contribution_significand = {contribution_exp != 8'd0, contribution_magnitude[22:0]};

  // Each operand is aligned to the other in parallel with the magnitude
  // compare, which then picks the smaller. The difference for the larger
  // operand wraps to a large shift, but that result is never selected.
  assign stored_aligned = align(stored_significand, contribution_exp - stored_exp);
  assign contribution_aligned = align(contribution_significand, stored_exp - contribution_exp);

  // The compare takes the raw magnitudes, to keep the subnormal flush off the
  // read data path. They order differently only when both operands flush to
  // zero, and then the sum is zero and the larger operand is not used.
  assign swap = contribution[30:0] > stored[30:0];
  assign larger_sign = swap ? contribution_sign : stored_sign;
  assign larger_exp = swap ? contribution_magnitude[30:23] : stored_magnitude[30:23];
  assign larger_significand = swap ? contribution_significand : stored_significand;

  // An AND-OR select keeps synthesis from sharing one shifter between the two
  // operands, which would put the shift behind the compare.
  assign smaller_aligned = ({27{swap}} & stored_aligned) | ({27{!swap}} & contribution_aligned);

  assign any_inf = stored_special || contribution_special;
  assign opposite_inf = stored_special && contribution_special && stored_sign != contribution_sign;
  assign any_nan = stored_nan || contribution_nan || opposite_inf;

  logic        s3_float;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_sign;
  logic        s3_zero_sign;
  logic        s3_subtract;
  logic [7:0]  s3_exp;
  logic [23:0] s3_larger_significand;
  logic [26:0] s3_smaller_aligned;
  logic        s3_int_add;
  logic [31:0] s3_stored;
  logic [31:0] s3_contribution;

  always_ff @(posedge s3_clk) begin
    s3_float <= op == OP_FLOAT_ADD;
    s3_nan <= any_nan;
    s3_inf <= any_inf;
    s3_sign <= larger_sign;
    s3_zero_sign <= stored_sign & contribution_sign;
    s3_subtract <= stored_sign ^ contribution_sign;
    s3_exp <= larger_exp;
    s3_larger_significand <= larger_significand;
    s3_smaller_aligned <= smaller_aligned;
    s3_int_add <= op == OP_INT_ADD;
    s3_stored <= stored;
    s3_contribution <= contribution;
  end

  // S4: ADD, LEADING ZERO COUNT, FAR NORMALIZATION
  // A sum that needs a left shift of two or more comes from a subtraction of
  // operands at most one place apart. Its guard, round and sticky bits end up
  // inside the significand or zero, so it is exact and skips the rounder.
  // Every other sum moves at most one place, which is done here so that the
  // rounder in S5 starts straight from the register.
  logic [27:0] significand_sum;
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [31:0] int_sum;
  logic [31:0] int_min;
  logic [31:0] int_result;

  // The smaller magnitude never exceeds the larger, so the difference is never negative.
  always_comb begin
    if (s3_subtract) begin
      significand_sum = {1'b0, s3_larger_significand, 3'd0} - {1'b0, s3_smaller_aligned};
    end else begin
      significand_sum = {1'b0, s3_larger_significand, 3'd0} + {1'b0, s3_smaller_aligned};
    end
  end

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (significand_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  always_comb begin
    if (significand_sum[27]) begin
      normalized = {significand_sum[27:2], significand_sum[1:0] != 2'd0};
    end else if (significand_sum[26]) begin
      normalized = significand_sum[26:0];
    end else begin
      normalized = {significand_sum[25:0], 1'b0};
    end
  end

  // Integer operations start from the S3 register, since the stored value
  // arrives late in S2.
  assign int_sum = s3_stored + s3_contribution;
  assign int_min = s3_contribution < s3_stored ? s3_contribution : s3_stored;
  assign int_result = s3_int_add ? int_sum : int_min;

  logic        s4_float;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_sign;
  logic        s4_zero_sign;
  logic        s4_zero;
  logic        s4_carry;
  logic        s4_shifted_left;
  logic        s4_cancelled;
  logic [7:0]  s4_exp;
  logic [26:0] s4_normalized;
  logic [4:0]  s4_leading_zeros;
  logic [31:0] s4_int_result;

  always_ff @(posedge s4_clk) begin
    s4_float <= s3_float;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_zero <= significand_sum == 28'd0;
    s4_carry <= significand_sum[27];
    s4_shifted_left <= significand_sum[27:26] == 2'd0;
    s4_cancelled <= significand_sum[27:25] == 3'd0;
    s4_exp <= s3_exp;
    s4_normalized <= normalized;
    s4_leading_zeros <= leading_zeros;
    s4_int_result <= int_result;
  end

  // S5: ROUND, NEAR NORMALIZATION, PACK
  // Bit i of the result is set when bits i down to 0 are all ones. The
  // rounding increment uses this log-depth prefix, because a plain increment
  // maps to a ripple chain.
  function automatic logic [23:0] all_ones_prefix(input logic [23:0] bits);
    logic [23:0] prefix;
    prefix = bits;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 23; i >= span; i--) begin
        prefix[i] = prefix[i] & prefix[i - span];
      end
    end
    all_ones_prefix = prefix;
  endfunction

  logic [9:0]  far_exp;
  logic        round_up;
  logic [23:0] ones_below;
  logic [22:0] rounded;
  logic        round_carry;
  logic [9:0]  rounded_exp;
  logic [26:0] near_shifted;
  logic [9:0]  near_exp;
  logic        near_underflow;
  logic        far_underflow;
  logic        overflow;
  logic [31:0] float_result;

  always_comb begin
    if (s4_carry) begin
      far_exp = {2'd0, s4_exp} + 10'd1;
    end else if (s4_shifted_left) begin
      far_exp = {2'd0, s4_exp} - 10'd1;
    end else begin
      far_exp = {2'd0, s4_exp};
    end
  end

  // round to nearest, ties to even
  assign round_up = s4_normalized[2] && (s4_normalized[3] || s4_normalized[1] || s4_normalized[0]);
  assign ones_below = all_ones_prefix(s4_normalized[26:3]);
  assign rounded[0] = s4_normalized[3] ^ round_up;
  assign rounded[22:1] = s4_normalized[25:4] ^ ({22{round_up}} & ones_below[21:0]);
  assign round_carry = round_up & ones_below[23];
  assign rounded_exp = far_exp + {9'd0, round_carry};

  // A cancelled sum was already moved one place left, so its significand is
  // found one place higher after the shift.
  assign near_shifted = s4_normalized << s4_leading_zeros;
  assign near_exp = {2'd0, s4_exp} - {5'd0, s4_leading_zeros};

  // Results below the smallest normal are exact, so the exponent before
  // rounding decides the flush to zero. A rounding carry into exponent 255
  // leaves a zero significand and already packs as infinity, so the overflow
  // test also takes the exponent before rounding and stays off the carry.
  assign near_underflow = near_exp[9] || near_exp == 10'd0;
  assign far_underflow = far_exp == 10'd0;
  assign overflow = far_exp >= 10'd255;

  always_comb begin
    if (s4_nan) begin
      float_result = QUIET_NAN;
    end else if (s4_inf) begin
      float_result = {s4_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      float_result = {s4_zero_sign, 31'd0};
    end else if (s4_cancelled) begin
      float_result = near_underflow ? {s4_sign, 31'd0} : {s4_sign, near_exp[7:0], near_shifted[26:4]};
    end else if (far_underflow) begin
      float_result = {s4_sign, 31'd0};
    end else if (overflow) begin
      float_result = {s4_sign, 8'hFF, 23'd0};
    end else begin
      float_result = {s4_sign, rounded_exp[7:0], rounded};
    end
  end

  always_ff @(posedge s5_clk) begin
    result <= s4_float ? float_result : s4_int_result;
  end

endmodule
