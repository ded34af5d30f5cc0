// Weight-row fetcher: streams weight rows over the crossbar into the queue register file.
module srm_fetcher
  import srm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  fetch_valid,
  output logic                  fetch_ready,
  input  logic [QUEUE_ID_W-1:0] fetch_queue,
  input  logic [2:0]            fetch_bank,
  input  logic [9:0]            fetch_start,
  input  logic [LENGTH_W-1:0]   fetch_length,

  input  logic                  request_credit,   // a crossbar queue entry is free
  output logic                  request_issue,
  output logic                  req_valid,
  output logic [REQ_W-1:0]      req_data,

  input  logic                  response_valid,   // response input register (edge 6)
  input  logic [QUEUE_ID_W-1:0] response_queue,
  input  logic [63:0]           response_word,

  output logic [RADIX-1:0]      queue_valid,
  output logic [RADIX-1:0]      queue_pair,
  output logic [RADIX-1:0]      queue_last,
  input  logic                  queue_pop,
  input  logic [QUEUE_ID_W-1:0] queue_pop_id,
  output logic [63:0]           queue_read_data
);

  localparam int QUEUE_BITS = (RADIX > 8) ? 4 : (RADIX > 4) ? 3 : 2;
  localparam int SLOT_BITS = (QUEUE_WORDS > 8) ? 4 : (QUEUE_WORDS > 4) ? 3 : 2;
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // PER-QUEUE STATE
  logic [9:0]           request_word_of [RADIX];
  logic [2:0]           request_bank_of [RADIX];
  logic [RADIX-1:0]     wait_full;
  logic [RADIX-1:0]     eligible;
  logic [SLOT_BITS-1:0] write_pointer_of [RADIX];
  logic [SLOT_BITS-1:0] head_pointer_of [RADIX];

  // ARBITRATION
  logic [QUEUE_ID_W-1:0] grant;
  logic [QUEUE_ID_W-1:0] priority_queue;
  logic                  grant_found;

  always_comb begin
    grant = '0;
    grant_found = 1'b0;
    for (int k = RADIX - 1; k >= 0; k--) begin
      int index;
      index = int'(priority_queue) + k;
      if (index >= RADIX) begin
        index = index - RADIX;
      end
      if (eligible[index]) begin
        grant = QUEUE_ID_W'(index);
        grant_found = 1'b1;
      end
    end
  end

  assign request_issue = grant_found && request_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_queue <= '0;
    end else if (request_issue) begin
      priority_queue <= (int'(grant) == RADIX - 1) ? '0 : grant + 1'b1;
    end
  end

  assign fetch_ready = !wait_full[fetch_queue[QUEUE_BITS-1:0]];

  for (genvar q = 0; q < RADIX; q++) begin : g_queue

    logic                  row_active;
    logic [9:0]            row_word;
    logic [10:0]           row_words_left;
    logic                  row_odd;
    logic [2:0]            row_bank;
    logic                  wait_valid;
    logic [SLOT_BITS-1:0]  reserve_pointer;
    logic [SLOT_BITS-1:0]  write_pointer;
    logic [SLOT_BITS-1:0]  head_pointer;
    logic                  accept;
    logic                  issue;
    logic                  respond;
    logic                  pop;
    logic                  row_free;
    logic                  row_load;
    logic [9:0]            wait_word;
    logic [10:0]           wait_words_left;
    logic                  wait_odd;
    logic [2:0]            wait_bank;
    logic [COUNT_BITS-1:0] used_count;
    logic [QUEUE_WORDS-1:0] slot_pair;
    logic [QUEUE_WORDS-1:0] slot_last;
    logic [QUEUE_WORDS-1:0] slot_written;
    logic                  row_clk;
    logic                  wait_clk;
    logic                  side_clk;
    logic                  written_clk;

    assign accept = fetch_valid && fetch_ready && (int'(fetch_queue) == q);
    assign issue = request_issue && (int'(grant) == q);
    assign respond = response_valid && (int'(response_queue) == q);
    assign pop = queue_pop && (int'(queue_pop_id) == q);
    assign row_free = !row_active || (issue && row_words_left == 11'd1);
    assign row_load = issue || (row_free && (wait_valid || accept));
    assign eligible[q] = row_active && (used_count != COUNT_BITS'(QUEUE_WORDS));

    // ROW BEING REQUESTED
    srm_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        row_active <= 1'b0;
      end else if (row_free) begin
        row_active <= wait_valid || accept;
      end
    end

    always_ff @(posedge row_clk) begin
      if (row_free && wait_valid) begin
        row_word <= wait_word;
        row_words_left <= wait_words_left;
        row_odd <= wait_odd;
        row_bank <= wait_bank;
      end else if (row_free) begin
        row_word <= fetch_start;
        row_words_left <= 11'(fetch_length[LENGTH_W-1:1]) + 11'(fetch_length[0]);
        row_odd <= fetch_length[0];
        row_bank <= fetch_bank;
      end else begin
        row_word <= row_word + 1'b1;
        row_words_left <= row_words_left - 1'b1;
      end
    end

    // NEXT ROW OF THIS QUEUE
    srm_clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (accept && !row_free),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (wait_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        wait_valid <= 1'b0;
      end else if (row_free) begin
        wait_valid <= 1'b0;
      end else if (accept) begin
        wait_valid <= 1'b1;
      end
    end

    always_ff @(posedge wait_clk) begin
      wait_word <= fetch_start;
      wait_words_left <= 11'(fetch_length[LENGTH_W-1:1]) + 11'(fetch_length[0]);
      wait_odd <= fetch_length[0];
      wait_bank <= fetch_bank;
    end

    // SLOT POINTERS
    always_ff @(posedge clk) begin
      if (reset) begin
        reserve_pointer <= '0;
        write_pointer <= '0;
        head_pointer <= '0;
        used_count <= '0;
      end else begin
        reserve_pointer <= issue ? next_slot(reserve_pointer) : reserve_pointer;
        write_pointer <= respond ? next_slot(write_pointer) : write_pointer;
        head_pointer <= pop ? next_slot(head_pointer) : head_pointer;
        used_count <= used_count + COUNT_BITS'(issue) - COUNT_BITS'(pop);
      end
    end

    // SLOT SIDE BITS
    srm_clock_gate u_side_gate (
      .clk       (clk),
      .enable    (issue),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (side_clk)
    );

    always_ff @(posedge side_clk) begin
      slot_pair[reserve_pointer] <= !(row_words_left == 11'd1 && row_odd);
      slot_last[reserve_pointer] <= row_words_left == 11'd1;
    end

    srm_clock_gate u_written_gate (
      .clk       (clk),
      .enable    (respond || pop),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (written_clk)
    );

    always_ff @(posedge written_clk) begin
      if (reset) begin
        slot_written <= '0;
      end else begin
        if (respond) begin
          slot_written[write_pointer] <= 1'b1;
        end
        if (pop) begin
          slot_written[head_pointer] <= 1'b0;
        end
      end
    end

    assign wait_full[q] = wait_valid;
    assign request_word_of[q] = row_word;
    assign request_bank_of[q] = row_bank;
    assign write_pointer_of[q] = write_pointer;
    assign head_pointer_of[q] = head_pointer;

    assign queue_valid[q] = slot_written[head_pointer];
    assign queue_pair[q] = slot_pair[head_pointer];
    assign queue_last[q] = slot_last[head_pointer];

  end

  // REQUEST REGISTER (EDGE 0)
  logic request_clk;

  srm_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_issue;
    end
  end

  logic [9:0]            request_word;
  logic [QUEUE_ID_W-1:0] request_queue;
  logic [2:0]            request_bank;

  always_ff @(posedge request_clk) begin
    request_word <= request_word_of[grant[QUEUE_BITS-1:0]];
    request_queue <= grant;
    request_bank <= request_bank_of[grant[QUEUE_BITS-1:0]];
  end

  assign req_data = {7'd0, request_bank, request_queue, request_word};

  // QUEUE REGISTER FILE (WRITE AT EDGE 7)
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_address = 6'(int'(response_queue) * QUEUE_WORDS) + 6'(write_pointer_of[response_queue[QUEUE_BITS-1:0]]);
  assign read_address = 6'(int'(queue_pop_id) * QUEUE_WORDS) + 6'(head_pointer_of[queue_pop_id[QUEUE_BITS-1:0]]);

  srm_regfile_64x64 u_queue_rf (
    .clk           (clk),
    .write_enable  (response_valid),
    .write_address (write_address),
    .write_data    (response_word),
    .read_enable   (queue_pop),
    .read_address  (read_address),
    .read_data     (queue_read_data)
  );

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (int'(slot) == QUEUE_WORDS - 1) ? '0 : slot + 1'b1;
  endfunction

endmodule
