// Column order check of one tile's result rows.
module srm_collector_order
  import srm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             entry_valid,   // an entry arrives from the tile
  input  logic [RES_W-1:0] entry,
  output logic             unsorted       // this entry or an earlier one of its row is out of order
);

  // The registers load through enables rather than a clock gate, so that they
  // can hang on the collector's existing clock tree.
  logic [15:0] last_column;
  logic        have_column;
  logic        descent_seen;
  logic        descent;

  // The fields are read from the bus in place. A one-bit name for one of them would
  // rename a west lane's arrival register in synthesis, and the released netlist's
  // register names must stand.
  assign descent = entry[RES_VALID] & have_column & (entry[15:0] <= last_column);
  assign unsorted = descent_seen | descent;

  always_ff @(posedge clk) begin
    if (reset) begin
      have_column <= 1'b0;
      descent_seen <= 1'b0;
    end else if (entry_valid) begin
      have_column <= ~entry[RES_LAST] & (have_column | entry[RES_VALID]);
      descent_seen <= ~entry[RES_LAST] & unsorted;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid & entry[RES_VALID]) begin
      last_column <= entry[15:0];
    end
  end

endmodule
