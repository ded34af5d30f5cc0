// FP32 to BF16 conversion, round to nearest even.
module srm_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic round_up;

  // Subnormals never arrive, and a carry out of the mantissa turns the largest finite value into infinity.
  assign nan = (&value[30:23]) & (|value[22:0]);
  assign round_up = value[15] & (value[16] | (|value[14:0]));
  assign rounded = nan ? 16'h7FC0 : value[31:16] + {15'd0, round_up};

endmodule
