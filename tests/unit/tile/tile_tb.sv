// Unit testbench of srm_tile with a loopback of its own bank through a crossbar model.
`timescale 1ns / 1ps

module tile_tb;

  import srm_pkg::*;
  import tile_ref_pkg::*;

  // CLOCK AND PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.53335 core_clk = !core_clk;

  logic                   disp_valid = 1'b0;
  logic [DISP_W-1:0]      disp_data = '0;
  logic                   disp_credit;
  logic                   req_valid;
  logic [REQ_W-1:0]       req_data;
  logic                   req_credit = 1'b0;
  logic                   rsp_valid = 1'b0;
  logic [RSP_W-1:0]       rsp_data = '0;
  logic                   bank_rd_valid;
  logic [REQ_W-1:0]       bank_rd_data;
  logic                   bank_wr_valid = 1'b0;
  logic [9:0]             bank_wr_addr = '0;
  logic [63:0]            bank_wr_data = '0;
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
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_data   (bank_rd_data),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_credit     (res_credit),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // BOOKKEEPING
  int          cycle = 0;
  int          errors = 0;
  logic [63:0] memory [1024];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // CROSSBAR LOOPBACK
  // A request registered at edge 0 enters the queue model at edge 1, is granted into the bank read
  // register at edge 2, and its bank response is returned through the response register at edge 5.
  logic [9:0] queue_word [4];
  logic [3:0] queue_id [4];
  int         queue_count = 0;
  int         queue_head = 0;
  int         grant_percent = 100;
  logic       grant_enable = 1'b1;
  logic       refill_collision;
  int         expected_word [$];
  int         expected_queue [$];
  int         expected_cycle [$];

  assign refill_collision = bank_wr_valid && queue_count != 0 && bank_wr_addr[9:8] == queue_word[queue_head][9:8];
  assign bank_rd_valid = core_rst_n && queue_count != 0 && grant_enable && !refill_collision;
  assign bank_rd_data = {7'd0, 3'd0, queue_id[queue_head], queue_word[queue_head]};

  // Queue state changes with nonblocking assignments, because the grant is decoded from it combinationally.
  always @(posedge core_clk) begin
    int count;
    int head;
    req_credit <= 1'b0;
    rsp_valid <= 1'b0;
    if (!core_rst_n) begin
      queue_count <= 0;
      queue_head <= 0;
      expected_word.delete();
      expected_queue.delete();
      expected_cycle.delete();
    end else begin
      count = queue_count;
      head = queue_head;
      if (bank_rd_valid) begin
        expected_word.push_back(int'(queue_word[head]));
        expected_queue.push_back(int'(queue_id[head]));
        expected_cycle.push_back(cycle + 3);
        head = (head + 1) % 4;
        count--;
        req_credit <= 1'b1;
      end
      if (req_valid) begin
        if (count == 4) begin
          fail("request with no free crossbar queue entry");
        end else begin
          queue_word[(head + count) % 4] <= req_data[9:0];
          queue_id[(head + count) % 4] <= req_data[13:10];
          count++;
        end
      end
      queue_count <= count;
      queue_head <= head;
      if (bank_rsp_valid) begin
        if (expected_cycle.size() == 0) begin
          fail("bank response without a read");
        end else begin
          if (expected_cycle[0] != cycle) begin
            fail($sformatf("bank response at cycle %0d, expected %0d", cycle, expected_cycle[0]));
          end
          if (bank_rsp_data[63:0] !== memory[expected_word[0]] || int'(bank_rsp_data[67:64]) != expected_queue[0] || bank_rsp_data[70:68] != 3'd0) begin
            fail($sformatf("bank response data for word %0d", expected_word[0]));
          end
          void'(expected_word.pop_front());
          void'(expected_queue.pop_front());
          void'(expected_cycle.pop_front());
        end
      end
      rsp_valid <= bank_rsp_valid;
      rsp_data <= {4'd0, bank_rsp_data[67:0]};
      grant_enable <= $urandom_range(99) < grant_percent;
    end
  end

  // REFILL PORT
  // Tasks drive the ports on the falling edge, away from the edge that samples them.
  task automatic refill(input int word, input logic [63:0] data);
    @(negedge core_clk);
    bank_wr_valid <= 1'b1;
    bank_wr_addr <= 10'(word);
    bank_wr_data <= data;
    memory[word] = data;
    @(negedge core_clk);
    bank_wr_valid <= 1'b0;
  endtask

  // Rewrites words with their own contents at one beat a cycle, so results do not change.
  task automatic refill_burst(input int beats);
    for (int i = 0; i < beats; i++) begin
      int word;
      word = $urandom_range(1023);
      @(negedge core_clk);
      bank_wr_valid <= 1'b1;
      bank_wr_addr <= 10'(word);
      bank_wr_data <= memory[word];
    end
    @(negedge core_clk);
    bank_wr_valid <= 1'b0;
  endtask

  // DISPATCHER MODEL
  int   dispatch_credits = DESC_DEPTH;

  // The tile registers its reset one edge after the pin, and its outputs another edge later.
  logic reset_pin_1 = 1'b1;
  logic reset_pin_2 = 1'b1;

  always @(posedge core_clk) begin
    reset_pin_1 <= core_rst_n;
    reset_pin_2 <= reset_pin_1;
    if (!reset_pin_1 && disp_credit) begin
      fail("descriptor credit while the tile is in reset");
    end
    if (!reset_pin_2 && (req_valid || res_valid || bank_rsp_valid)) begin
      fail("request, result or bank response while the tile is in reset");
    end
    if (disp_credit) begin
      dispatch_credits++;
      if (dispatch_credits > DESC_DEPTH) begin
        fail("more descriptor credits than slots");
      end
    end
  end

  typedef struct {
    int          tag;
    logic        error;
    entry_t      entries[$];
    int          products;
  } row_result_t;

  row_result_t expected_rows[$];
  int          rows_sent = 0;
  int          passes_seen[int];

  function automatic logic [NZ_W-1:0] pack_nonzero(input nonzero_t item);
    logic [NZ_W-1:0] bits;
    bits = '0;
    bits[NZ_VALUE_LSB+:16] = item.value;
    bits[NZ_BANK_LSB+:3] = 3'(item.bank);
    bits[NZ_START_LSB+:10] = 10'(item.start);
    bits[NZ_LENGTH_LSB+:LENGTH_W] = LENGTH_W'(item.length);
    return bits;
  endfunction

  task automatic send_beat(input nonzero_t items[$], input int tag, input logic last, input logic error);
    logic [DISP_W-1:0] beat;
    int                slots;
    slots = items.size();
    beat = '0;
    if (items.size() > 0) beat[NZ_W-1:0] = pack_nonzero(items[0]);
    if (items.size() > 1) beat[2*NZ_W-1:NZ_W] = pack_nonzero(items[1]);
    beat[ACT_TAG_LSB+:16] = 16'(tag);
    beat[ACT_COUNT_LSB+:2] = 2'(items.size());
    beat[ACT_LAST] = last;
    beat[DISP_ERROR] = error && last;
    while (dispatch_credits < slots) begin
      @(negedge core_clk);
      disp_valid <= 1'b0;
    end
    dispatch_credits -= slots;
    @(negedge core_clk);
    disp_valid <= 1'b1;
    disp_data <= beat;
  endtask

  // Sends one row. Style 0 packs two nonzeros a beat; style 1 mixes beats of 0, 1 and 2 nonzeros.
  task automatic send_row(input nonzero_t row[$], input int tag, input logic error, input int style);
    row_result_t expected;
    logic        cut;
    int          passes;
    int          position;
    expected.tag = tag;
    merge_row(row, memory, expected.entries, cut, passes);
    expected.error = error || cut;
    expected.products = 0;
    foreach (row[i]) expected.products += row[i].length;
    expected_rows.push_back(expected);
    if (row.size() > RADIX) begin
      passes_seen[passes] = 1;
    end
    position = 0;
    if (row.size() == 0) begin
      send_empty(tag, error);
    end else begin
      while (position < row.size()) begin
        nonzero_t items[$];
        int       count;
        count = (style == 0) ? 2 : $urandom_range(2);
        if (count > row.size() - position) count = row.size() - position;
        for (int i = 0; i < count; i++) items.push_back(row[position + i]);
        position += count;
        // only the first beat carries the row's tag
        if (position == row.size() && style == 1 && $urandom_range(3) == 0) begin
          send_beat(items, beat_tag(tag, position - count), 1'b0, 1'b0);
          items.delete();
          send_beat(items, beat_tag(tag, position), 1'b1, error);
        end else begin
          send_beat(items, beat_tag(tag, position - count), position == row.size(), error);
        end
      end
    end
    @(negedge core_clk);
    disp_valid <= 1'b0;
    rows_sent++;
  endtask

  function automatic int beat_tag(input int tag, input int position);
    return (position == 0) ? tag : tag ^ 16'h5A5A;
  endfunction

  task automatic send_empty(input int tag, input logic error);
    logic [DISP_W-1:0] beat;
    while (dispatch_credits < 1) begin
      @(negedge core_clk);
      disp_valid <= 1'b0;
    end
    dispatch_credits -= 1;
    beat = '0;
    beat[ACT_TAG_LSB+:16] = 16'(tag);
    beat[ACT_LAST] = 1'b1;
    beat[DISP_ERROR] = error;
    @(negedge core_clk);
    disp_valid <= 1'b1;
    disp_data <= beat;
  endtask

  // COLLECTOR MODEL
  int credit_delay_max = 3;
  int credit_due [$];
  int results_held = 0;
  int entry_index = 0;
  int rows_done = 0;
  int products_done = 0;
  int last_row_cycle = 0;
  int row_done_cycle [$];
  int row_done_products [$];

  always @(posedge core_clk) begin
    res_credit <= 1'b0;
    if (!core_rst_n) begin
      credit_due.delete();
      results_held = 0;
    end else begin
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        res_credit <= 1'b1;
        results_held--;
      end
      if (res_valid) begin
        results_held++;
        if (results_held > RES_CREDITS) begin
          fail("result entry with no collector credit");
        end
        credit_due.push_back(cycle + 1 + $urandom_range(credit_delay_max));
        check_entry(res_data);
      end
    end
  end

  task automatic check_entry(input logic [RES_W-1:0] entry);
    row_result_t row;
    logic        last;
    if (expected_rows.size() == 0) begin
      fail("result entry with no row expected");
      return;
    end
    row = expected_rows[0];
    if (int'(entry[RES_TAG_LSB+:16]) != row.tag) begin
      fail($sformatf("tag %0h, expected %0h", entry[RES_TAG_LSB+:16], row.tag));
    end
    if (row.entries.size() == 0) begin
      if (entry[RES_VALID] || !entry[RES_LAST] || entry[RES_ERROR] != row.error) begin
        fail($sformatf("empty row %0h: valid %b last %b error %b", row.tag, entry[RES_VALID], entry[RES_LAST], entry[RES_ERROR]));
      end
      last = 1'b1;
    end else begin
      last = entry_index == row.entries.size() - 1;
      if (!entry[RES_VALID] || entry[RES_LAST] != last || entry[RES_ERROR] != (last && row.error)) begin
        fail($sformatf("row %0h entry %0d: valid %b last %b error %b", row.tag, entry_index, entry[RES_VALID], entry[RES_LAST], entry[RES_ERROR]));
      end
      if (int'(entry[15:0]) != row.entries[entry_index].column || entry[RES_SUM_LSB+:32] !== row.entries[entry_index].value) begin
        fail($sformatf("row %0h entry %0d: column %0d sum %h, expected column %0d sum %h", row.tag, entry_index,
                       entry[15:0], entry[RES_SUM_LSB+:32], row.entries[entry_index].column, row.entries[entry_index].value));
      end
    end
    entry_index++;
    if (last || entry[RES_LAST]) begin
      void'(expected_rows.pop_front());
      entry_index = 0;
      rows_done++;
      products_done += row.products;
      row_done_cycle.push_back(cycle);
      row_done_products.push_back(row.products);
    end
  endtask

  // WEIGHT STORE
  // Four blocks of 256 words, each holding 512 weight nonzeros of strictly ascending columns.
  function automatic logic [15:0] random_bf16();
    return {1'($urandom_range(1)), 8'($urandom_range(134, 120)), 7'($urandom_range(127))};
  endfunction

  task automatic load_store();
    for (int block = 0; block < 4; block++) begin
      int columns[$];
      int picked[int];
      while (picked.size() < 512) picked[$urandom_range(4095)] = 1;
      foreach (picked[c]) columns.push_back(c);
      for (int w = 0; w < 256; w++) begin
        refill(256 * block + w, {random_bf16(), 16'(columns[2 * w + 1]), random_bf16(), 16'(columns[2 * w])});
      end
    end
  endtask

  function automatic nonzero_t weight_row(input int block, input int offset, input int length);
    nonzero_t item;
    item.value = random_bf16();
    item.bank = $urandom_range(7);
    item.start = 256 * block + offset;
    item.length = length;
    return item;
  endfunction

  function automatic nonzero_t random_weight_row(input int max_length);
    int length;
    int offset;
    length = $urandom_range(max_length);
    offset = $urandom_range(256 - (length + 1) / 2);
    return weight_row($urandom_range(3), offset, length);
  endfunction

  task automatic wait_idle(input int limit);
    int start;
    start = cycle;
    while (expected_rows.size() != 0 && cycle - start < limit) begin
      @(negedge core_clk);
    end
    if (expected_rows.size() != 0) begin
      fail($sformatf("%0d rows still open after %0d cycles", expected_rows.size(), limit));
      expected_rows.delete();
    end
    repeat (20) @(negedge core_clk);
  endtask

  task automatic apply_reset(input int length);
    core_rst_n <= 1'b0;
    repeat (length) @(negedge core_clk);
    core_rst_n <= 1'b1;
    dispatch_credits = DESC_DEPTH;
    expected_rows.delete();
    entry_index = 0;
    disp_valid <= 1'b0;
  endtask

  // PARTIAL ROW SIZE
  logic wide_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_merger.pass_done && int'(dut.u_merger.pass_count) > PARTIAL_HALF) begin
      wide_seen <= 1'b1;
    end
  end

  // TESTS
  int next_tag = 1;

  task automatic directed_rows();
    nonzero_t row[$];

    // single pass, 1 to RADIX nonzeros
    for (int n = 1; n <= RADIX; n++) begin
      row.delete();
      for (int i = 0; i < n; i++) row.push_back(weight_row($urandom_range(3), $urandom_range(224), 64));
      send_row(row, next_tag++, 1'b0, 0);
    end

    // empty rows and weight rows of length 0, 1 and odd lengths
    row.delete();
    send_row(row, next_tag++, 1'b0, 0);
    send_row(row, next_tag++, 1'b1, 0);
    for (int i = 0; i < 3; i++) row.push_back(weight_row(0, 5, 0));
    send_row(row, next_tag++, 1'b0, 0);
    row.delete();
    row.push_back(weight_row(1, 0, 0));
    row.push_back(weight_row(1, 10, 1));
    row.push_back(weight_row(2, 3, 0));
    row.push_back(weight_row(2, 40, 63));
    row.push_back(weight_row(3, 255, 2));
    send_row(row, next_tag++, 1'b0, 1);
    row.delete();
    for (int i = 0; i < RADIX; i++) row.push_back(weight_row(i % 4, 100, 1 + 2 * i));
    send_row(row, next_tag++, 1'b0, 1);

    // two passes: RADIX + RADIX / 2 overlapping 64-nonzero rows in one block
    row.delete();
    for (int i = 0; i < RADIX + RADIX / 2; i++) row.push_back(weight_row(2, 8 * i, 64));
    send_row(row, next_tag++, 1'b0, 0);

    // two passes with a partial row beyond one buffer SRAM
    row.delete();
    for (int i = 0; i < RADIX; i++) row.push_back(weight_row(i % 4, 64 * (i / 4), 512 / RADIX));
    for (int i = 0; i < RADIX / 2; i++) row.push_back(weight_row(2, 8 * i, 64));
    send_row(row, next_tag++, 1'b0, 1);

    // three passes: RADIX equal 32-nonzero rows, then RADIX equal 64-nonzero rows
    row.delete();
    for (int i = 0; i < RADIX; i++) row.push_back(weight_row(0, 0, 32));
    for (int i = 0; i < RADIX; i++) row.push_back(weight_row(0, 0, 64));
    send_row(row, next_tag++, 1'b0, 0);

    // Five passes: the buffer limits pass 1 to four 64-nonzero rows of one column set and every
    // later pass to three, so RADIX + 10 rows leave RADIX for pass 4 and RADIX - 3 for pass 5.
    row.delete();
    for (int i = 0; i < RADIX + 10; i++) row.push_back(weight_row(1, 0, 64));
    send_row(row, next_tag++, 1'b0, 1);

    // longest row, and a row that the dispatcher cut
    row.delete();
    for (int i = 0; i < MAX_ROW_NNZ; i++) row.push_back(weight_row(3, 4 * i, 8));
    send_row(row, next_tag++, 1'b0, 0);
    send_row(row, next_tag++, 1'b1, 1);

    // cut by the tile in pass 1: no 300-nonzero row fits 256 entries
    row.delete();
    for (int i = 0; i < 2 * RADIX; i++) row.push_back(weight_row(i % 4, 0, 300));
    send_row(row, next_tag++, 1'b0, 0);

    // cut by the tile in pass 2: the partial row leaves less room than a 64-nonzero row
    row.delete();
    for (int i = 0; i < RADIX; i++) row.push_back(weight_row(0, i * (128 / RADIX), 2 * (128 / RADIX)));
    for (int i = 0; i < RADIX; i++) row.push_back(weight_row(1, 0, 64));
    send_row(row, next_tag++, 1'b0, 0);
  endtask

  task automatic random_rows(input int count);
    for (int r = 0; r < count; r++) begin
      nonzero_t row[$];
      int       n;
      int       max_length;
      n = ($urandom_range(9) == 0) ? $urandom_range(MAX_ROW_NNZ) : $urandom_range(RADIX);
      max_length = ($urandom_range(3) == 0) ? 16 : 80;
      for (int i = 0; i < n; i++) row.push_back(random_weight_row(max_length));
      send_row(row, next_tag++, $urandom_range(7) == 0, $urandom_range(1));
    end
  endtask

  // Single-pass rows of RADIX nonzeros, each selecting a 64-nonzero weight row at random.
  task automatic workload(input int count);
    int first_row;
    int warmup;
    int products;
    int cycles;
    first_row = rows_done;
    warmup = 8;
    for (int r = 0; r < count; r++) begin
      nonzero_t row[$];
      for (int i = 0; i < RADIX; i++) row.push_back(weight_row($urandom_range(3), $urandom_range(224), 64));
      send_row(row, next_tag++, 1'b0, 0);
    end
    wait_idle(200000);
    products = 0;
    for (int r = first_row + warmup + 1; r < rows_done; r++) begin
      products += row_done_products[r];
    end
    cycles = row_done_cycle[rows_done - 1] - row_done_cycle[first_row + warmup];
    $display("workload: %0d products in %0d cycles over %0d rows, %0.3f products a cycle",
             products, cycles, rows_done - first_row - warmup - 1, real'(products) / real'(cycles));
    $display("FIGURE tile_products_per_kcycle %0d", (1000 * products) / cycles);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "all";

    // reset and weight store
    repeat (10) @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (5) @(negedge core_clk);
    load_store();
    repeat (10) @(negedge core_clk);

    if (test == "all" || test == "directed") begin
      directed_rows();
      wait_idle(100000);
      foreach (passes_seen[p]) $display("directed: a row of %0d passes", p);
      if (!passes_seen.exists(2) || !passes_seen.exists(3) || !passes_seen.exists(5)) begin
        fail("directed rows do not cover 2, 3 and 5 passes");
      end
      if (!wide_seen) begin
        fail("no partial row filled more than one buffer SRAM");
      end
      $display("directed: %0d rows checked", rows_done);
    end

    if (test == "all" || test == "random") begin
      grant_percent = 60;
      credit_delay_max = 12;
      random_rows(150);
      wait_idle(200000);
      grant_percent = 100;
      credit_delay_max = 3;
      $display("random: %0d rows checked", rows_done);
    end

    if (test == "all" || test == "refill") begin
      fork
        random_rows(60);
        refill_burst(8000);
      join
      wait_idle(100000);
      $display("refill: %0d rows checked", rows_done);
    end

    if (test == "all" || test == "reset") begin
      random_rows(12);
      repeat (300) @(negedge core_clk);
      $display("reset: %0d rows in flight when the reset starts", expected_rows.size());
      apply_reset(8);
      random_rows(20);
      wait_idle(100000);
      $display("reset: %0d rows checked", rows_done);
    end

    if (test == "all" || test == "workload") begin
      workload(48);
    end

    if (errors == 0) begin
      $display("PASS tile_tb %s (%0d rows)", test, rows_done);
    end else begin
      $display("FAIL tile_tb %s: %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL tile_tb: watchdog");
    $finish;
  end

endmodule
