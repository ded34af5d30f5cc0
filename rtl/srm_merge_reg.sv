// Data register group of the merger behind its own clock gate.
module srm_merge_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  srm_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Payload only, so no reset value is needed.
  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
