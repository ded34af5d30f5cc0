// Integrated clock gate, held open in reset and in scan shift.
module srm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,     // synchronous reset of the domain, active high
  input  logic scan_en,
  output logic gated_clk
);

  // A register behind a closed gate never sees its synchronous reset, so reset opens the gate.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
