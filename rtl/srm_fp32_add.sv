// FP32 addition over two stages, round to nearest even, with subnormals flushed to zero.
module srm_fp32_add (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,

  output logic [31:0] out_sum  // one cycle after the stage register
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
  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_larger = ~a_minus_b[8];
  assign distance = a_larger ? a_minus_b[7:0] : b_minus_a[7:0];
  assign large_exponent = a_larger ? a_exponent : b_exponent;
  assign large_sign = a_larger ? a_sign : b_sign;
  assign large_mantissa = a_larger ? a_mantissa : b_mantissa;
  assign small_mantissa = a_larger ? b_mantissa : a_mantissa;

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
  assign a_sub_b = {1'b0, a_mantissa} - {1'b0, b_mantissa};
  assign b_sub_a = b_mantissa - a_mantissa;
  assign a2_sub_b = {a_mantissa, 1'b0} - {1'b0, b_mantissa};
  assign b2_sub_a = {b_mantissa, 1'b0} - {1'b0, a_mantissa};

  always_comb begin
    if (equal_exponent) begin
      near_value = a_sub_b[24] ? {b_sub_a[23:0], 1'b0} : {a_sub_b[23:0], 1'b0};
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
  logic [26:0] stage_small;

  srm_merge_reg #(.WIDTH(1 + 32 + 1 + 24 + 1 + 1 + 8 + 1 + 24 + 27)) u_stage (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({special, special_value, use_near, near_value[23:0], near_sign, subtract,
               large_exponent, large_sign, large_mantissa, aligned}),
    .q       ({stage_special, stage_special_value, stage_use_near, stage_near_value, stage_near_sign,
               stage_subtract, stage_exponent, stage_sign, stage_large, stage_small})
  );

  // FAR PATH SUM
  logic [27:0] far_sum;
  logic [23:0] far_mantissa;
  logic        far_guard;
  logic        far_sticky;
  logic [9:0]  far_exponent;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  far_final_exponent;
  logic [31:0] far_value;

  assign far_sum = stage_subtract ? {1'b0, stage_large, 3'd0} - {1'b0, stage_small}
                                  : {1'b0, stage_large, 3'd0} + {1'b0, stage_small};

  always_comb begin
    if (far_sum[27]) begin
      far_mantissa = far_sum[27:4];
      far_guard = far_sum[3];
      far_sticky = |far_sum[2:0];
      far_exponent = {2'b00, stage_exponent} + 10'd1;
    end else if (far_sum[26]) begin
      far_mantissa = far_sum[26:3];
      far_guard = far_sum[2];
      far_sticky = |far_sum[1:0];
      far_exponent = {2'b00, stage_exponent};
    end else begin
      far_mantissa = far_sum[25:2];
      far_guard = far_sum[1];
      far_sticky = far_sum[0];
      far_exponent = {2'b00, stage_exponent} - 10'd1;
    end
  end

  assign round_up = far_guard & (far_sticky | far_mantissa[0]);
  assign rounded = {1'b0, far_mantissa} + {24'd0, round_up};
  assign far_final_exponent = far_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (far_final_exponent >= 10'd255) begin
      far_value = {stage_sign, 8'hFF, 23'd0};
    end else if (far_final_exponent == 10'd0) begin
      far_value = {stage_sign, 31'd0};
    end else if (rounded[24]) begin
      far_value = {stage_sign, far_final_exponent[7:0], 23'd0};
    end else begin
      far_value = {stage_sign, far_final_exponent[7:0], rounded[22:0]};
    end
  end

  // NEAR PATH NORMALIZATION
  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic [9:0]  near_exponent;
  logic [31:0] near_result;

  always_comb begin
    leading_zeros = 5'd24;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (stage_near_value[bit_index]) begin
        leading_zeros = 5'(23 - bit_index);
      end
    end
  end

  assign normalized = stage_near_value << leading_zeros;
  assign near_exponent = {2'b00, stage_exponent} - 10'd1 - {5'd0, leading_zeros};

  always_comb begin
    if (stage_near_value == 24'd0) begin
      near_result = 32'd0;
    end else if (near_exponent[9] | (near_exponent == 10'd0)) begin
      near_result = {stage_near_sign, 31'd0};
    end else begin
      near_result = {stage_near_sign, near_exponent[7:0], normalized[22:0]};
    end
  end

  // RESULT
  always_comb begin
    if (stage_special) begin
      out_sum = stage_special_value;
    end else if (stage_use_near) begin
      out_sum = near_result;
    end else begin
      out_sum = far_value;
    end
  end

endmodule
