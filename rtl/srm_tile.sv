// Merge tile: descriptor queue, fetcher, weight bank and merger behind registered ports.
module srm_tile
  import srm_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   disp_valid,
  input  logic [DISP_W-1:0]      disp_data,
  output logic                   disp_credit,

  output logic                   req_valid,
  output logic [REQ_W-1:0]       req_data,
  input  logic                   req_credit,
  input  logic                   rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_W-1:0]       rsp_data,       // bits above the queue field are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   bank_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_W-1:0]       bank_rd_data,   // bits above the source field are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   bank_wr_valid,
  input  logic [9:0]             bank_wr_addr,
  input  logic [63:0]            bank_wr_data,
  output logic                   bank_rsp_valid,
  output logic [RSP_W-1:0]       bank_rsp_data,

  output logic                   res_valid,
  output logic [RES_W-1:0]       res_data,
  input  logic                   res_credit,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,        // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic clk;

  assign clk = core_clk;
  assign scan_out = '0;

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !core_rst_n;
  end

  // DISPATCH PORT
  logic              beat_valid;
  logic [DISP_W-1:0] beat_data;
  logic              beat_clk;
  logic              slot_freed;

  srm_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (disp_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= disp_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= disp_data;
  end

  // The credit register also looks at the reset pin, so that no credit leaves in the first cycle of a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_credit <= 1'b0;
    end else begin
      disp_credit <= slot_freed && core_rst_n;
    end
  end

  // REQUEST CREDITS
  logic       credit_returned;
  logic [2:0] request_credits;
  logic       request_credit;
  logic       request_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
      request_credits <= 3'(REQ_QUEUE_DEPTH);
    end else begin
      credit_returned <= req_credit;
      request_credits <= request_credits + 3'(credit_returned) - 3'(request_issue);
    end
  end

  assign request_credit = request_credits != '0 || credit_returned;

  // RESPONSE INPUT REGISTER (EDGE 6)
  logic                  response_valid;
  logic [QUEUE_ID_W-1:0] response_queue;
  logic [63:0]           response_word;
  logic                  response_clk;

  srm_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rsp_valid;
    end
  end

  always_ff @(posedge response_clk) begin
    response_queue <= rsp_data[64+:QUEUE_ID_W];
    response_word <= rsp_data[63:0];
  end

  // RESULT PORT
  logic             result_valid;
  logic             result_ready;
  logic [RES_W-1:0] result_data;
  logic             result_returned;
  logic [3:0]       result_credits;
  logic             result_load;
  logic             result_clk;

  assign result_ready = result_credits != '0 || result_returned;
  assign result_load = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_returned <= 1'b0;
      result_credits <= 4'(RES_CREDITS);
      res_valid <= 1'b0;
    end else begin
      result_returned <= res_credit;
      result_credits <= result_credits + 4'(result_returned) - 4'(result_load);
      res_valid <= result_load;
    end
  end

  srm_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= result_data;
  end

  // UNITS
  logic                  fetch_valid;
  logic                  fetch_ready;
  logic [QUEUE_ID_W-1:0] fetch_queue;
  logic [2:0]            fetch_bank;
  logic [9:0]            fetch_start;
  logic [LENGTH_W-1:0]   fetch_length;
  logic                  pass_valid;
  logic                  pass_ready;
  logic [PASS_W-1:0]     pass_data;
  logic                  pass_done;
  logic [9:0]            pass_count;
  logic [RADIX-1:0]      queue_valid;
  logic [RADIX-1:0]      queue_pair;
  logic [RADIX-1:0]      queue_last;
  logic                  queue_pop;
  logic [QUEUE_ID_W-1:0] queue_pop_id;
  logic [63:0]           queue_read_data;

  srm_sequencer u_sequencer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .slot_freed   (slot_freed),
    .fetch_valid  (fetch_valid),
    .fetch_ready  (fetch_ready),
    .fetch_queue  (fetch_queue),
    .fetch_bank   (fetch_bank),
    .fetch_start  (fetch_start),
    .fetch_length (fetch_length),
    .pass_valid   (pass_valid),
    .pass_ready   (pass_ready),
    .pass_data    (pass_data),
    .pass_done    (pass_done),
    .pass_count   (pass_count)
  );

  srm_fetcher u_fetcher (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_queue     (fetch_queue),
    .fetch_bank      (fetch_bank),
    .fetch_start     (fetch_start),
    .fetch_length    (fetch_length),
    .request_credit  (request_credit),
    .request_issue   (request_issue),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .response_valid  (response_valid),
    .response_queue  (response_queue),
    .response_word   (response_word),
    .queue_valid     (queue_valid),
    .queue_pair      (queue_pair),
    .queue_last      (queue_last),
    .queue_pop       (queue_pop),
    .queue_pop_id    (queue_pop_id),
    .queue_read_data (queue_read_data)
  );

  srm_bank u_bank (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_data   (bank_rd_data[16:0]),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data)
  );

  srm_merger u_merger (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_data       (pass_data),
    .pass_done       (pass_done),
    .pass_count      (pass_count),
    .queue_valid     (queue_valid),
    .queue_pair      (queue_pair),
    .queue_last      (queue_last),
    .queue_pop       (queue_pop),
    .queue_pop_id    (queue_pop_id),
    .queue_read_data (queue_read_data),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data)
  );

endmodule
