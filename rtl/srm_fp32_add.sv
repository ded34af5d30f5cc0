// FP32 addition over two stages, round to nearest even, with subnormals flushed to zero.
module srm_fp32_add #(
  parameter bit MIDDLE_STAGE = 1'b0   // one more register inside stage 2, for an add outside a loop
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,

  output logic [31:0] out_sum  // one cycle after the last internal register
);

  // OPERANDS
  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [22:0] b_fraction;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign {a_sign, a_exponent, a_fraction} = in_a;
  assign {b_sign, b_exponent, b_fraction} = in_b;
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_inf = (a_exponent == 8'hFF) & (a_fraction == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) & (b_fraction == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) & (a_fraction != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (b_fraction != 23'd0);
  assign a_mantissa = {1'b1, a_fraction};
  assign b_mantissa = {1'b1, b_fraction};

  // SPECIAL OPERANDS
  logic        special;
  logic [31:0] special_value;

  assign special = a_nan | b_nan | a_inf | b_inf | a_zero | b_zero;

  always_comb begin
    if (a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign))) begin
      special_value = 32'h7FC0_0000;
    end else if (a_inf) begin
      special_value = {a_sign, 8'hFF, 23'd0};
    end else if (b_inf) begin
      special_value = {b_sign, 8'hFF, 23'd0};
    end else if (a_zero & b_zero) begin
      special_value = {a_sign & b_sign, 31'd0};
    end else if (a_zero) begin
      special_value = in_b;
    end else begin
      special_value = in_a;
    end
  end

  // EXPONENT ORDER
  logic        subtract;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic        a_larger;
  logic [7:0]  distance;
  logic [7:0]  large_exponent;
  logic        large_sign;
  logic [23:0] large_mantissa;
  logic [23:0] small_mantissa;

  assign subtract = a_sign ^ b_sign;

  srm_fp_prefix_add #(.WIDTH(9)) u_a_minus_b (
    .a         ({1'b0, a_exponent}),
    .b         ({1'b1, ~b_exponent}),
    .carry_in  (1'b1),
    .sum       (a_minus_b)
  );

  srm_fp_prefix_add #(.WIDTH(9)) u_b_minus_a (
    .a         ({1'b0, b_exponent}),
    .b         ({1'b1, ~a_exponent}),
    .carry_in  (1'b1),
    .sum       (b_minus_a)
  );

  assign a_larger = ~a_minus_b[8];
  assign distance = a_larger ? a_minus_b[7:0] : b_minus_a[7:0];
  assign large_exponent = a_larger ? a_exponent : b_exponent;
  assign large_sign = a_larger ? a_sign : b_sign;
  assign large_mantissa = a_larger ? a_mantissa : b_mantissa;
  assign small_mantissa = a_larger ? b_mantissa : a_mantissa;

  // Exponent candidates for the far path, so that stage 2 only selects.
  logic [9:0] exponent_candidate [4];   // large exponent -1, +0, +1, +2
  logic [3:0] candidate_huge;
  logic [3:0] candidate_zero;

  for (genvar index = 0; index < 4; index++) begin : g_candidate
    assign exponent_candidate[index] = {2'b00, large_exponent} + 10'(index) - 10'd1;
    assign candidate_huge[index] = exponent_candidate[index] >= 10'd255;
    assign candidate_zero[index] = exponent_candidate[index] == 10'd0;
  end

  // FAR PATH ALIGNMENT
  logic [4:0]  shift;
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic [26:0] aligned;        // 24 bits, guard, round, sticky

  assign shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign shifted = {small_mantissa, 2'd0} >> shift;

  // Sticky comes from a mask on the unshifted mantissa so that it does not wait for the shifter.
  for (genvar index = 0; index < 24; index++) begin : g_sticky
    assign sticky_mask[index] = shift > 5'(index + 2);
  end

  assign aligned = {shifted, |(small_mantissa & sticky_mask)};

  // NEAR PATH
  // Exponents within one and unlike signs: the difference is exact, in units of half the larger LSB.
  logic        equal_exponent;
  logic        a_next;
  logic        b_next;
  logic [24:0] a_sub_b;
  logic [23:0] b_sub_a;
  logic [24:0] a2_sub_b;
  logic [24:0] b2_sub_a;
  logic [24:0] near_value;
  logic        near_sign;
  logic        use_near;

  assign equal_exponent = a_exponent == b_exponent;
  assign a_next = a_minus_b == 9'd1;
  assign b_next = b_minus_a == 9'd1;

  srm_fp_prefix_add #(.WIDTH(25)) u_a_sub_b (
    .a         ({1'b0, a_mantissa}),
    .b         ({1'b1, ~b_mantissa}),
    .carry_in  (1'b1),
    .sum       (a_sub_b)
  );

  srm_fp_prefix_add #(.WIDTH(24)) u_b_sub_a (
    .a         (b_mantissa),
    .b         (~a_mantissa),
    .carry_in  (1'b1),
    .sum       (b_sub_a)
  );

  srm_fp_prefix_add #(.WIDTH(25)) u_a2_sub_b (
    .a         ({a_mantissa, 1'b0}),
    .b         ({1'b1, ~b_mantissa}),
    .carry_in  (1'b1),
    .sum       (a2_sub_b)
  );

  srm_fp_prefix_add #(.WIDTH(25)) u_b2_sub_a (
    .a         ({b_mantissa, 1'b0}),
    .b         ({1'b1, ~a_mantissa}),
    .carry_in  (1'b1),
    .sum       (b2_sub_a)
  );

  always_comb begin
    if (equal_exponent) begin
      near_value = a_sub_b[24] ? {b_sub_a, 1'b0} : {a_sub_b[23:0], 1'b0};
      near_sign = a_sub_b[24] ? b_sign : a_sign;
    end else if (a_next) begin
      near_value = a2_sub_b;
      near_sign = a_sign;
    end else begin
      near_value = b2_sub_a;
      near_sign = b_sign;
    end
  end

  // A difference of 2^24 or more still has 25 bits and is left to the far path, which rounds it.
  assign use_near = subtract & (equal_exponent | ((a_next | b_next) & ~near_value[24]));

  // STAGE REGISTER
  logic        stage_special;
  logic [31:0] stage_special_value;
  logic        stage_use_near;
  logic [23:0] stage_near_value;
  logic        stage_near_sign;
  logic        stage_subtract;
  logic [7:0]  stage_exponent;
  logic        stage_sign;
  logic [23:0] stage_large;
  logic [26:0] stage_small;      // inverted for a subtraction
  logic [7:0]  stage_candidate [4];
  logic [3:0]  stage_huge;
  logic [3:0]  stage_zero;

  srm_merge_reg #(.WIDTH(1 + 32 + 1 + 24 + 1 + 1 + 8 + 1 + 24 + 27 + 32 + 4 + 4)) u_stage (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({special, special_value, use_near, near_value[23:0], near_sign, subtract,
               large_exponent, large_sign, large_mantissa, aligned ^ {27{subtract}},
               exponent_candidate[3][7:0], exponent_candidate[2][7:0], exponent_candidate[1][7:0],
               exponent_candidate[0][7:0], candidate_huge, candidate_zero}),
    .q       ({stage_special, stage_special_value, stage_use_near, stage_near_value, stage_near_sign,
               stage_subtract, stage_exponent, stage_sign, stage_large, stage_small,
               stage_candidate[3], stage_candidate[2], stage_candidate[1], stage_candidate[0],
               stage_huge, stage_zero})
  );

  // FAR PATH SUM
  logic [27:0] far_sum;

  srm_fp_prefix_add #(.WIDTH(28)) u_far_sum (
    .a         ({1'b0, stage_large, 3'd0}),
    .b         ({stage_subtract, stage_small}),
    .carry_in  (stage_subtract),
    .sum       (far_sum)
  );

  // NEAR PATH LEADING ZEROS
  logic [4:0]  leading_zeros;

  always_comb begin
    leading_zeros = 5'd24;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (stage_near_value[bit_index]) begin
        leading_zeros = 5'(23 - bit_index);
      end
    end
  end

  // MIDDLE REGISTER
  logic        late_special;
  logic [31:0] late_special_value;
  logic        late_use_near;
  logic [23:0] late_near_value;
  logic        late_near_sign;
  logic [4:0]  late_leading_zeros;
  logic [7:0]  late_exponent;
  logic        late_sign;
  logic [27:0] late_sum;
  logic [7:0]  late_candidate [4];
  logic [3:0]  late_huge;
  logic [3:0]  late_zero;

  if (MIDDLE_STAGE) begin : g_middle
    logic stage_valid;

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= in_valid;
      end
    end

    srm_merge_reg #(.WIDTH(1 + 32 + 1 + 24 + 1 + 5 + 8 + 1 + 28 + 32 + 4 + 4)) u_middle (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (stage_valid),
      .d       ({stage_special, stage_special_value, stage_use_near, stage_near_value, stage_near_sign,
                 leading_zeros, stage_exponent, stage_sign, far_sum, stage_candidate[3], stage_candidate[2],
                 stage_candidate[1], stage_candidate[0], stage_huge, stage_zero}),
      .q       ({late_special, late_special_value, late_use_near, late_near_value, late_near_sign,
                 late_leading_zeros, late_exponent, late_sign, late_sum, late_candidate[3], late_candidate[2],
                 late_candidate[1], late_candidate[0], late_huge, late_zero})
    );
  end else begin : g_direct
    assign late_special = stage_special;
    assign late_special_value = stage_special_value;
    assign late_use_near = stage_use_near;
    assign late_near_value = stage_near_value;
    assign late_near_sign = stage_near_sign;
    assign late_leading_zeros = leading_zeros;
    assign late_exponent = stage_exponent;
    assign late_sign = stage_sign;
    assign late_sum = far_sum;
    assign late_candidate = stage_candidate;
    assign late_huge = stage_huge;
    assign late_zero = stage_zero;
  end

  // FAR PATH ROUNDING
  // All three normalizations are rounded at once and the sum's top bits pick one.
  logic [23:0] far_mantissa [3];   // shifted right, kept, shifted left
  logic [2:0]  far_guard;
  logic [2:0]  far_sticky;
  logic [2:0]  far_round;
  logic [23:0] far_increment [3];
  logic [2:0]  far_carry;

  assign far_mantissa[0] = late_sum[27:4];
  assign far_guard[0] = late_sum[3];
  assign far_sticky[0] = |late_sum[2:0];
  assign far_mantissa[1] = late_sum[26:3];
  assign far_guard[1] = late_sum[2];
  assign far_sticky[1] = |late_sum[1:0];
  assign far_mantissa[2] = late_sum[25:2];
  assign far_guard[2] = late_sum[1];
  assign far_sticky[2] = late_sum[0];

  for (genvar index = 0; index < 3; index++) begin : g_round
    assign far_round[index] = far_guard[index] & (far_sticky[index] | far_mantissa[index][0]);
    assign far_carry[index] = &far_mantissa[index];
    assign far_increment[index][0] = ~far_mantissa[index][0];
    for (genvar position = 1; position < 24; position++) begin : g_bit
      assign far_increment[index][position] = far_mantissa[index][position] ^ (&far_mantissa[index][position-1:0]);
    end
  end

  // Each normalization gets its own finished value, and the top bits of the sum pick one at the end.
  logic [31:0] far_candidate [3];

  for (genvar index = 0; index < 3; index++) begin : g_far_value
    localparam int BASE = 2 - index;   // exponent candidate: +1 for a right shift, -1 for a left shift
    logic        over;
    logic        huge;
    logic        zero;
    logic [7:0]  exponent;
    logic [22:0] fraction;

    assign over = far_round[index] & far_carry[index];
    assign huge = over ? late_huge[BASE + 1] : late_huge[BASE];
    assign zero = over ? late_zero[BASE + 1] : late_zero[BASE];
    assign exponent = over ? late_candidate[BASE + 1] : late_candidate[BASE];
    assign fraction = far_round[index] ? far_increment[index][22:0] : far_mantissa[index][22:0];

    always_comb begin
      if (huge) begin
        far_candidate[index] = {late_sign, 8'hFF, 23'd0};
      end else if (zero) begin
        far_candidate[index] = {late_sign, 31'd0};
      end else begin
        far_candidate[index] = {late_sign, exponent, fraction};
      end
    end
  end

  logic [31:0] far_value;

  always_comb begin
    if (late_sum[27]) begin
      far_value = far_candidate[0];
    end else if (late_sum[26]) begin
      far_value = far_candidate[1];
    end else begin
      far_value = far_candidate[2];
    end
  end

  // NEAR PATH RESULT
  logic [23:0] normalized;
  logic [9:0]  near_exponent;
  logic [31:0] near_result;

  assign normalized = late_near_value << late_leading_zeros;
  assign near_exponent = {2'b00, late_exponent} - 10'd1 - {5'd0, late_leading_zeros};

  always_comb begin
    if (late_near_value == 24'd0) begin
      near_result = 32'd0;
    end else if (near_exponent[9] | (near_exponent == 10'd0)) begin
      near_result = {late_near_sign, 31'd0};
    end else begin
      near_result = {late_near_sign, near_exponent[7:0], normalized[22:0]};
    end
  end

  // RESULT
  always_comb begin
    if (late_special) begin
      out_sum = late_special_value;
    end else if (late_use_near) begin
      out_sum = near_result;
    end else begin
      out_sum = far_value;
    end
  end

endmodule
