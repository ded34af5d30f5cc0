// Round-robin arbiter of one bank, flat over one-hot requests.
module srm_xbar_arbiter
  import srm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [TILES-1:0] request,
  output logic [TILES-1:0] grant
);

  logic             any_request;
  logic             priority_clk;
  logic [TILES-1:0] first;          // one-hot, the source after the last one granted

  assign any_request = |request;

  // A source wins when it requests and no source from the first position up to it does.
  always_comb begin
    for (int source = 0; source < TILES; source++) begin
      logic reach;
      logic idle;
      reach = 1'b0;
      idle = 1'b1;
      for (int distance = 0; distance < TILES; distance++) begin
        reach = reach | (first[(source - distance + TILES) % TILES] & idle);
        idle = idle & ~request[(source - distance - 1 + TILES) % TILES];
      end
      grant[source] = request[source] & reach;
    end
  end

  // POINTER
  srm_clock_gate u_priority_gate (
    .clk       (clk),
    .enable    (any_request),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (priority_clk)
  );

  always_ff @(posedge priority_clk) begin
    if (reset) begin
      first <= TILES'(1);
    end else begin
      first <= {grant[TILES-2:0], grant[TILES-1]};
    end
  end

endmodule
