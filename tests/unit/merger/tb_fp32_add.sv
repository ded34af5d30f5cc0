// Unit testbench of srm_fp32_add against pairs from merger_vectors.py.
`timescale 1ns/1ps

module tb_fp32_add;

  localparam int PAIRS = 100000;

  logic clk = 1'b0;
  logic reset;
  logic valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] middle_sum;
  logic [31:0] previous;
  logic [95:0] vector [PAIRS];

  always #0.5333 clk = ~clk;

  srm_fp32_add dut (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .in_valid (valid),
    .in_a     (a),
    .in_b     (b),
    .out_sum  (sum)
  );

  srm_fp32_add #(.MIDDLE_STAGE(1'b1)) dut_middle (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (1'b0),
    .in_valid (valid),
    .in_a     (a),
    .in_b     (b),
    .out_sum  (middle_sum)
  );

  initial begin
    string directory;
    int errors;

    errors = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "missing +vectors=DIRECTORY");
    end
    $readmemh({directory, "/adds.hex"}, vector);
    reset = 1'b1;
    valid = 1'b0;
    a = '0;
    b = '0;
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;
    for (int index = 0; index < PAIRS; index++) begin
      a = vector[index][95:64];
      b = vector[index][63:32];
      valid = 1'b1;
      @(posedge clk);
      #0.1;
      if (index > 0 && middle_sum !== previous) begin
        errors++;
        if (errors <= 10) begin
          $display("pair %0d with the middle register: got %08x, expected %08x", index - 1, middle_sum, previous);
        end
      end
      previous = vector[index][31:0];
      if (sum !== vector[index][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("%08x + %08x: got %08x, expected %08x", vector[index][95:64], vector[index][63:32], sum,
                   vector[index][31:0]);
        end
      end
    end
    $display("%0d sums checked, %0d errors", PAIRS, errors);
    if (errors == 0) begin
      $display("PASS");
      $display("BENCH PASS");
    end else begin
      $display("FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
