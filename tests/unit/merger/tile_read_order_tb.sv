// Directed testbench of the merger's queue-read order, seen at the ports of srm_tile.
`timescale 1ns / 1ps

module tile_read_order_tb;

  import srm_pkg::*;

  localparam int ROWS = 2;
  localparam int WEIGHT_NONZEROS = 96;   // 48 words, three queue depths
  localparam int ROW_STRIDE = 512;       // start word of row r is r * ROW_STRIDE
  localparam int RESPONSE_DELAY = 5;
  localparam int WATCHDOG = 5000;

  // CLOCK AND PORTS
  real  period_ns = 1.0667;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  logic                   disp_valid = 1'b0;
  logic [DISP_W-1:0]      disp_data = '0;
  logic                   disp_credit;
  logic                   req_valid;
  logic [REQ_W-1:0]       req_data;
  logic                   req_credit = 1'b0;
  logic                   rsp_valid = 1'b0;
  logic [RSP_W-1:0]       rsp_data = '0;
  logic                   bank_rsp_valid;
  logic [RSP_W-1:0]       bank_rsp_data;
  logic                   res_valid;
  logic [RES_W-1:0]       res_data;
  logic                   res_credit = 1'b0;
  logic [TILE_CHAINS-1:0] scan_out;

  srm_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .disp_valid     (disp_valid),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .bank_rd_valid  (1'b0),
    .bank_rd_data   ('0),
    .bank_wr_valid  (1'b0),
    .bank_wr_addr   (10'd0),
    .bank_wr_data   (64'd0),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_credit     (res_credit),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // BOOKKEEPING
  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // WEIGHT ROWS
  // Odd queues hold the lower columns and even queues the upper ones, all columns distinct.
  function automatic int column_of(input int queue, input int index);
    int base;
    base = (queue % 2 == 1) ? 0 : 2 * WEIGHT_NONZEROS;
    return base + 2 * index + queue / 2;
  endfunction

  function automatic logic [15:0] weight_of(input int queue);
    return 16'h3F80 + 16'(16 * queue);   // 1.0, 1.125, 1.25, 1.375
  endfunction

  function automatic logic [63:0] word_of(input int queue, input int offset);
    return {weight_of(queue), 16'(column_of(queue, 2 * offset + 1)), weight_of(queue), 16'(column_of(queue, 2 * offset))};
  endfunction

  // CROSSBAR MODEL
  // Every request is taken at once and its credit returned, and the word comes back a fixed
  // delay later, one response a cycle. The queues therefore fill, and from then on a queue
  // is refetched two cycles after the merger reads it.
  int pending_queue [$];
  int pending_word [$];
  int pending_due [$];
  int request_queue [$];
  int request_word [$];

  always @(posedge core_clk) begin
    req_credit <= 1'b0;
    rsp_valid <= 1'b0;
    if (core_rst_n) begin
      if (req_valid) begin
        pending_queue.push_back(int'(req_data[13:10]));
        pending_word.push_back(int'(req_data[9:0]));
        pending_due.push_back(cycle + RESPONSE_DELAY);
        request_queue.push_back(int'(req_data[13:10]));
        request_word.push_back(int'(req_data[9:0]));
        req_credit <= 1'b1;
        if (int'(req_data[16:14]) != int'(req_data[13:10])) begin
          fail($sformatf("request of queue %0d to bank %0d", req_data[13:10], req_data[16:14]));
        end
      end
      if (pending_due.size() != 0 && pending_due[0] <= cycle) begin
        int queue;
        int offset;
        queue = pending_queue.pop_front();
        offset = pending_word.pop_front() % ROW_STRIDE;
        void'(pending_due.pop_front());
        rsp_valid <= 1'b1;
        rsp_data <= {4'd0, 4'(queue), word_of(queue, offset)};
      end
    end
  end

  // DISPATCH
  function automatic logic [NZ_W-1:0] nonzero(input int row, input int queue);
    logic [NZ_W-1:0] bits;
    bits = '0;
    bits[NZ_VALUE_LSB+:16] = 16'h3F80;
    bits[NZ_BANK_LSB+:3] = 3'(queue);
    bits[NZ_START_LSB+:10] = 10'(row * ROW_STRIDE);
    bits[NZ_LENGTH_LSB+:LENGTH_W] = LENGTH_W'(WEIGHT_NONZEROS);
    return bits;
  endfunction

  task automatic send_row(input int row);
    for (int beat = 0; beat < RADIX / 2; beat++) begin
      @(negedge core_clk);
      disp_valid <= 1'b1;
      disp_data <= '0;
      disp_data[NZ_W-1:0] <= nonzero(row, 2 * beat);
      disp_data[2*NZ_W-1:NZ_W] <= nonzero(row, 2 * beat + 1);
      disp_data[ACT_TAG_LSB+:16] <= 16'(row + 1);
      disp_data[ACT_COUNT_LSB+:2] <= 2'd2;
      disp_data[ACT_LAST] <= beat == RADIX / 2 - 1;
    end
    @(negedge core_clk);
    disp_valid <= 1'b0;
  endtask

  // COLLECTOR MODEL
  // Activations are 1.0, so every sum is its weight widened to FP32. Column p of a row comes from
  // queue 1 or 3 below 2 * WEIGHT_NONZEROS and from queue 0 or 2 above.
  int results = 0;

  function automatic int queue_of(input int column);
    return (column < 2 * WEIGHT_NONZEROS) ? 1 + 2 * (column % 2) : 2 * (column % 2);
  endfunction

  always @(posedge core_clk) begin
    res_credit <= 1'b0;
    if (core_rst_n && res_valid) begin
      int row;
      int position;
      res_credit <= 1'b1;
      row = results / (RADIX * WEIGHT_NONZEROS);
      position = results % (RADIX * WEIGHT_NONZEROS);
      if (row >= ROWS) begin
        fail("result entry after the last row");
      end else if (!res_data[RES_VALID] || res_data[RES_ERROR] || int'(res_data[RES_TAG_LSB+:16]) != row + 1
                   || res_data[RES_LAST] != (position == RADIX * WEIGHT_NONZEROS - 1)
                   || int'(res_data[15:0]) != position
                   || res_data[RES_SUM_LSB+:32] !== {weight_of(queue_of(position)), 16'h0000}) begin
        fail($sformatf("row %0d entry %0d: %h", row + 1, position, res_data));
      end
      results++;
    end
  end

  // READ ORDER
  // When the second row starts, both first-level nodes of the tree take the two entries of the
  // first word of their odd input in the same two cycles, so queues 1 and 3 ask for a read in
  // the same cycle, right after a read of queue 2. Round robin reads queue 3 first, and a fixed
  // priority would read queue 1 first. The order shows in the refetches of their third words.
  function automatic int request_position(input int queue, input int word);
    foreach (request_queue[index]) begin
      if (request_queue[index] == queue && request_word[index] == word) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic check_read_order();
    int word;
    int first;
    int second;
    word = ROW_STRIDE + 2 + QUEUE_WORDS;
    first = request_position(3, word);
    second = request_position(1, word);
    if (first < 0 || second < 0) begin
      fail($sformatf("no request of word %0d for queue 1 or 3", word));
    end else if (first > second) begin
      fail($sformatf("word %0d of queue 1 was requested before that of queue 3, so queue 1 was read first", word));
    end else begin
      $display("read order: queue 3 before queue 1 (requests %0d and %0d)", first, second);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (4) @(negedge core_clk);
    for (int row = 0; row < ROWS; row++) begin
      send_row(row);
    end
    while (results < ROWS * RADIX * WEIGHT_NONZEROS && cycle < WATCHDOG) begin
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    if (results != ROWS * RADIX * WEIGHT_NONZEROS) begin
      fail($sformatf("%0d result entries, expected %0d", results, ROWS * RADIX * WEIGHT_NONZEROS));
    end
    check_read_order();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
