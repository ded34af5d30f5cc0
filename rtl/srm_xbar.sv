// 8x8 fetch crossbar between the tiles' fetchers and banks.
module srm_xbar
  import srm_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [TILES-1:0]            req_valid,
  input  logic [TILES-1:0][REQ_W-1:0] req_data,
  output logic [TILES-1:0]            req_credit,
  output logic [TILES-1:0]            bank_rd_valid,
  output logic [TILES-1:0][REQ_W-1:0] bank_rd_data,
  input  logic [TILES-1:0]            bank_rsp_valid,
  input  logic [TILES-1:0][RSP_W-1:0] bank_rsp_data,
  output logic [TILES-1:0]            rsp_valid,
  output logic [TILES-1:0][RSP_W-1:0] rsp_data,
  input  logic [TILES-1:0]            refill_bank,     // middle refill register, one-hot bank
  input  logic [3:0]                  refill_sram      // and the SRAM that it writes
);

  // REQUEST QUEUES
  logic [TILES-1:0][TILES-1:0] head_bank;
  logic [TILES-1:0][3:0]       head_sram;
  logic [TILES-1:0][13:0]      head_payload;
  logic [TILES-1:0]            pop;
  logic [TILES-1:0]            refill_conflict;

  for (genvar source = 0; source < TILES; source++) begin : g_source
    srm_xbar_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .push         (req_valid[source]),
      .push_data    (req_data[source][16:0]),
      .pop          (pop[source]),
      .head_bank    (head_bank[source]),
      .head_sram    (head_sram[source]),
      .head_payload (head_payload[source]),
      .credit       (req_credit[source])
    );

    assign refill_conflict[source] = |(head_sram[source] & refill_sram);
  end

  // ARBITRATION
  // A head that reads the SRAM written by the middle refill register waits one cycle, so that the read and the write never meet at the SRAM.
  logic [TILES-1:0][TILES-1:0] request;
  logic [TILES-1:0][TILES-1:0] grant;

  for (genvar bank = 0; bank < TILES; bank++) begin : g_bank
    for (genvar source = 0; source < TILES; source++) begin : g_request
      assign request[bank][source] = head_bank[source][bank] & ~(refill_bank[bank] & refill_conflict[source]);
    end

    srm_xbar_arbiter u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .request (request[bank]),
      .grant   (grant[bank])
    );

    assign bank_rd_valid[bank] = |request[bank];
  end

  // Rows of the grant matrix are copied out before a bit is picked, which Icarus needs for a packed 2-D select.
  logic [TILES-1:0] pop_grant;

  always_comb begin
    pop = '0;
    for (int bank = 0; bank < TILES; bank++) begin
      pop_grant = grant[bank];
      pop = pop | pop_grant;
    end
  end

  // REQUEST MULTIPLEXERS
  logic [TILES-1:0] mux_grant;
  logic [REQ_W-1:0] mux_data;

  always_comb begin
    for (int bank = 0; bank < TILES; bank++) begin
      mux_grant = grant[bank];
      mux_data = '0;
      for (int source = 0; source < TILES; source++) begin
        mux_data = mux_data | ({REQ_W{mux_grant[source]}} & {7'd0, 3'(source), head_payload[source]});
      end
      bank_rd_data[bank] = mux_data;
    end
  end

  // RESPONSE STEERING (EDGE 5)
  // Every source has at most one grant a cycle and the latency is fixed, so at most one bank answers a source in a cycle.
  for (genvar source = 0; source < TILES; source++) begin : g_response
    logic [TILES-1:0] select;
    logic [67:0]      steered;
    logic [RSP_W-1:0] answer;
    logic             response_clk;
    logic [67:0]      response;

    always_comb begin
      steered = '0;
      for (int bank = 0; bank < TILES; bank++) begin
        answer = bank_rsp_data[bank];
        select[bank] = bank_rsp_valid[bank] & (answer[70:68] == 3'(source));
        steered = steered | ({68{select[bank]}} & answer[67:0]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        rsp_valid[source] <= 1'b0;
      end else begin
        rsp_valid[source] <= |select;
      end
    end

    srm_clock_gate u_response_gate (
      .clk       (clk),
      .enable    (|select),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response <= steered;
    end

    assign rsp_data[source] = {4'd0, response};
  end

endmodule
