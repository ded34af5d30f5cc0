// Exact BF16 product in FP32 over two stages, with a bypass for FP32 values.
module srm_bf16_mul (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_bypass,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
  input  logic [31:0] in_value,

  output logic [31:0] out_value  // one cycle after the stage register
);

  // OPERANDS
  logic       a_sign;
  logic [7:0] a_exponent;
  logic [6:0] a_fraction;
  logic       b_sign;
  logic [7:0] b_exponent;
  logic [6:0] b_fraction;
  logic       a_zero;
  logic       a_inf;
  logic       a_nan;
  logic       b_zero;
  logic       b_inf;
  logic       b_nan;

  assign {a_sign, a_exponent, a_fraction} = in_a;
  assign {b_sign, b_exponent, b_fraction} = in_b;

  // Subnormal inputs read as zero.
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_inf = (a_exponent == 8'hFF) & (a_fraction == 7'd0);
  assign b_inf = (b_exponent == 8'hFF) & (b_fraction == 7'd0);
  assign a_nan = (a_exponent == 8'hFF) & (a_fraction != 7'd0);
  assign b_nan = (b_exponent == 8'hFF) & (b_fraction != 7'd0);

  // STAGE 1
  logic        nan;
  logic        inf;
  logic        zero;
  logic [15:0] significand;
  logic [9:0]  exponent;      // biased exponent for a product below 2.0, two's complement
  logic        low_tiny;
  logic        low_huge;
  logic        high_tiny;
  logic        high_huge;

  assign nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign inf = a_inf | b_inf;
  assign zero = a_zero | b_zero;
  assign significand = {1'b1, a_fraction} * {1'b1, b_fraction};
  assign exponent = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
  assign low_tiny = exponent[9] | (exponent == 10'd0);
  assign low_huge = ~exponent[9] & (exponent >= 10'd255);
  assign high_tiny = exponent[9];
  assign high_huge = ~exponent[9] & (exponent >= 10'd254);

  logic        stage_bypass;
  logic        stage_sign;
  logic        stage_nan;
  logic        stage_inf;
  logic        stage_zero;
  logic [15:0] stage_significand;
  logic [7:0]  stage_exponent;
  logic [3:0]  stage_range;
  logic [31:0] stage_value;

  srm_merge_reg #(.WIDTH(1 + 1 + 3 + 16 + 8 + 4 + 32)) u_stage (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({in_bypass, a_sign ^ b_sign, nan, inf, zero, significand, exponent[7:0],
               low_tiny, low_huge, high_tiny, high_huge, in_value}),
    .q       ({stage_bypass, stage_sign, stage_nan, stage_inf, stage_zero, stage_significand,
               stage_exponent, stage_range, stage_value})
  );

  // STAGE 2
  logic        high;
  logic        tiny;
  logic        huge;
  logic [7:0]  product_exponent;
  logic [22:0] product_fraction;
  logic [31:0] product;

  assign high = stage_significand[15];
  assign tiny = high ? stage_range[1] : stage_range[3];
  assign huge = high ? stage_range[0] : stage_range[2];
  assign product_exponent = stage_exponent + {7'd0, high};
  assign product_fraction = high ? {stage_significand[14:0], 8'd0} : {stage_significand[13:0], 9'd0};

  always_comb begin
    if (stage_nan) begin
      product = 32'h7FC0_0000;
    end else if (stage_inf) begin
      product = {stage_sign, 8'hFF, 23'd0};
    end else if (stage_zero | tiny) begin
      product = {stage_sign, 31'd0};
    end else if (huge) begin
      product = {stage_sign, 8'hFF, 23'd0};
    end else begin
      product = {stage_sign, product_exponent, product_fraction};
    end
  end

  assign out_value = stage_bypass ? stage_value : product;

endmodule
