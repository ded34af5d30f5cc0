// Parallel-prefix (Sklansky) adder with a carry in.
module srm_fp_prefix_add #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Position 0 holds the carry in, bit i of the operands sits at position i + 1. The carry out of
  // the top bit is not needed, so the top operand bit only adds to the sum.
  localparam int NODES = WIDTH;
  localparam int LEVELS = $clog2(NODES);

  logic [NODES-1:0] generate_bit [LEVELS + 1];
  logic [NODES-1:0] propagate_bit [LEVELS + 1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bit[0] = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
  assign propagate_bit[0] = {half_sum[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (((node >> level) & 1) == 1) begin : g_combine
        localparam int SOURCE = ((node >> level) << level) - 1;
        assign generate_bit[level + 1][node] = generate_bit[level][node]
                                               | (propagate_bit[level][node] & generate_bit[level][SOURCE]);
        assign propagate_bit[level + 1][node] = propagate_bit[level][node] & propagate_bit[level][SOURCE];
      end else begin : g_keep
        assign generate_bit[level + 1][node] = generate_bit[level][node];
        assign propagate_bit[level + 1][node] = propagate_bit[level][node];
      end
    end
  end

  assign sum = half_sum ^ generate_bit[LEVELS];

endmodule
