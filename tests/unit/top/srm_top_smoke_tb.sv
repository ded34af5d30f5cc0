// Smoke test of srm_top: rows end to end, refills, the configuration ring and the resets.
`timescale 1ps/1ps
module srm_top_smoke_tb;

  import srm_pkg::*;

  localparam int CORE_HALF = 533;
  localparam int RING_HALF = 2000;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         act_valid = 1'b0;
  logic [127:0] act_data = '0;
  logic         act_ready;
  logic         refill_valid = 1'b0;
  logic [127:0] refill_data = '0;
  logic         refill_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [15:0]  out_tag;
  logic [3:0]   out_count;
  logic         out_last;
  logic         out_error;
  logic         out_ready = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [33:0]  scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;

  srm_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .act_valid      (act_valid),
    .act_data       (act_data),
    .act_ready      (act_ready),
    .refill_valid   (refill_valid),
    .refill_data    (refill_data),
    .refill_ready   (refill_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .out_count      (out_count),
    .out_last       (out_last),
    .out_error      (out_error),
    .out_ready      (out_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (34'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // SMALL INTEGER BF16
  function automatic logic [15:0] int_bf16(input int value);
    int exponent;
    int magnitude;
    logic [31:0] bits;
    if (value == 0) return 16'd0;
    magnitude = value < 0 ? -value : value;
    exponent = 31;
    while (!magnitude[exponent]) exponent--;
    bits = magnitude << (31 - exponent);
    return {value < 0, 8'(exponent + 127), bits[30:24]};
  endfunction

  // BANK IMAGE
  int image_column [8][1024][2];
  int image_value [8][1024][2];

  function automatic logic [127:0] refill_beat(input int bank, input int word, input int column0, input int value0,
                                                input int column1, input int value1);
    return {51'd0, 3'(bank), 10'(word), int_bf16(value1), 16'(column1), int_bf16(value0), 16'(column0)};
  endfunction

  // STIMULUS QUEUES
  logic [127:0] act_queue [$];
  logic [127:0] refill_queue [$];
  int           out_ready_percent = 70;

  always @(negedge core_clk) begin
    act_valid <= act_queue.size() > 0;
    act_data <= act_queue.size() > 0 ? act_queue[0] : '0;
    refill_valid <= refill_queue.size() > 0;
    refill_data <= refill_queue.size() > 0 ? refill_queue[0] : '0;
    out_ready <= ($urandom_range(99) < out_ready_percent);
  end

  // ROWS
  typedef struct {
    int value;
    int bank;
    int start;
    int length;
  } nonzero_t;

  typedef struct {
    int columns [$];
    int values [$];
    bit error;
  } expect_t;

  nonzero_t pending_row [int][$];     // by tag, the nonzeros kept
  bit       pending_error [int];
  int       first_beat_tags [$];      // first beats in the order they were queued
  expect_t  expected [int];
  int       received_columns [int][$];
  int       received_values [int][$];
  int       rows_done = 0;
  int       rows_expected = 0;

  task automatic push_row(input int tag, input nonzero_t nonzeros [$], input int row_nnz);
    int count = nonzeros.size();
    int index = 0;
    nonzero_t kept [$];
    for (int i = 0; i < count && i < MAX_ROW_NNZ; i++) kept.push_back(nonzeros[i]);
    pending_row[tag] = kept;
    pending_error[tag] = count > MAX_ROW_NNZ;
    first_beat_tags.push_back(tag);
    rows_expected++;
    do begin
      logic [127:0] beat = '0;
      int in_beat = (count - index) >= 2 ? 2 : count - index;
      for (int k = 0; k < in_beat; k++) begin
        nonzero_t nonzero = nonzeros[index + k];
        beat[41*k +: 41] = {12'(nonzero.length), 10'(nonzero.start), 3'(nonzero.bank), int_bf16(nonzero.value)};
      end
      beat[97:82] = 16'(tag);
      beat[99:98] = 2'(in_beat);
      index += in_beat;
      beat[100] = index >= count;
      beat[106:101] = 6'(row_nnz);
      act_queue.push_back(beat);
    end while (index < count);
  endtask

  function automatic expect_t model_row(input int tag);
    int sum [int];
    expect_t result;
    foreach (pending_row[tag][i]) begin
      nonzero_t nonzero = pending_row[tag][i];
      for (int j = 0; j < nonzero.length; j++) begin
        int word = (nonzero.start + j / 2) % 1024;
        int column = image_column[nonzero.bank][word][j % 2];
        if (!sum.exists(column)) sum[column] = 0;
        sum[column] += nonzero.value * image_value[nonzero.bank][word][j % 2];
      end
    end
    foreach (sum[column]) begin
      result.columns.push_back(column);
      result.values.push_back(sum[column]);
    end
    result.error = pending_error[tag];
    return result;
  endfunction

  // ACCEPTANCE: refills first, so that a row accepted at the same edge sees them
  longint refill_accept_cycles [$];
  bit     act_in_row = 1'b0;
  bit     tracking = 1'b1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (refill_valid && refill_ready) begin
      logic [127:0] beat;
      int bank;
      int word;
      beat = refill_queue.pop_front();
      bank = beat[76:74];
      word = beat[73:64];
      image_column[bank][word][0] = beat[15:0];
      image_value[bank][word][0] = bf16_small(beat[31:16]);
      image_column[bank][word][1] = beat[47:32];
      image_value[bank][word][1] = bf16_small(beat[63:48]);
      refill_accept_cycles.push_back(cycle);
    end
    if (act_valid && act_ready) begin
      logic [127:0] beat;
      int tag;
      beat = act_queue.pop_front();
      if (!act_in_row) begin
        tag = first_beat_tags.pop_front();
        if (tag != beat[97:82]) fail("stimulus order");
        expected[tag] = model_row(tag);
      end
      act_in_row = !beat[100];
    end
    if (dut.bank_write != 0) begin
      if (refill_accept_cycles.size() == 0) begin
        fail("refill write with no refill");
      end else if (refill_accept_cycles.pop_front() != cycle - 2) begin
        fail("refill not at the bank write register two edges after acceptance");
      end
    end
  end

  function automatic int bf16_small(input logic [15:0] bits);
    int exponent;
    int magnitude;
    if (bits[14:0] == 0) return 0;
    exponent = int'(bits[14:7]) - 127;
    magnitude = 128 + int'(bits[6:0]);
    magnitude = exponent >= 7 ? magnitude << (exponent - 7) : magnitude >> (7 - exponent);
    return bits[15] ? -magnitude : magnitude;
  endfunction

  // OUTPUT CHECK
  logic         held_valid = 1'b0;
  logic [279:0] held_beat;

  always @(posedge core_clk) begin
    if (core_rst_n && held_valid && {out_data, out_tag, out_count, out_last, out_error} != held_beat) begin
      fail("output beat changed before it was accepted");
    end
    held_valid <= out_valid && !out_ready;
    held_beat <= {out_data, out_tag, out_count, out_last, out_error};
    if (out_valid && out_ready && core_rst_n) begin
      int tag;
      expect_t want;
      tag = out_tag;
      if (!expected.exists(tag)) begin
        fail($sformatf("beat of unknown tag %0d", tag));
      end else begin
        if (!out_last && out_count != 8) fail($sformatf("tag %0d: beat before the last holds %0d entries", tag, out_count));
        if (out_count > 8) fail("count over 8");
        for (int i = 0; i < 8; i++) begin
          if (i < out_count) begin
            received_columns[tag].push_back(out_data[32*i +: 16]);
            received_values[tag].push_back(bf16_small(out_data[32*i+16 +: 16]));
          end else if (out_data[32*i +: 32] != 0) begin
            fail($sformatf("tag %0d: entry %0d past the count is not 0", tag, i));
          end
        end
        if (out_last) begin
          want = expected[tag];
          if (want.columns.size() != received_columns[tag].size()) begin
            fail($sformatf("tag %0d: %0d entries, expected %0d", tag, received_columns[tag].size(), want.columns.size()));
          end else begin
            foreach (want.columns[i]) begin
              if (want.columns[i] != received_columns[tag][i] || want.values[i] != received_values[tag][i]) begin
                fail($sformatf("tag %0d entry %0d: column %0d value %0d, expected %0d %0d", tag, i,
                               received_columns[tag][i], received_values[tag][i], want.columns[i], want.values[i]));
              end
            end
          end
          if (out_error != want.error) fail($sformatf("tag %0d: error %0d, expected %0d", tag, out_error, want.error));
          expected.delete(tag);
          received_columns.delete(tag);
          received_values.delete(tag);
          rows_done++;
        end
      end
    end
  end

  // RING
  logic [7:0] ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_out_frame) ring_seen.push_back(ring_out_data);
  end

  realtime data_byte_time;

  task automatic ring_packet(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data);
    logic [7:0] bytes [3] = '{hop, command, data};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
    end
    data_byte_time = $realtime + RING_HALF;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_seen.delete();
    ring_packet(8'h00, {1'b0, address[6:0]}, data);
    if (ring_seen.size() != 3 || ring_seen[0] != 8'hFF || ring_seen[1] != address || ring_seen[2] != data) begin
      fail("ring write packet not passed on as expected");
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_seen.delete();
    ring_packet(8'h00, {1'b1, address[6:0]}, 8'h00);
    if (ring_seen.size() != 3 || ring_seen[0] != 8'hFF) fail("ring read packet not passed on as expected");
    data = ring_seen.size() == 3 ? ring_seen[2] : 8'hXX;
  endtask

  // WAITS
  task automatic wait_rows(input int limit);
    int waited = 0;
    while ((rows_done < rows_expected || act_queue.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("rows not done: %0d of %0d", rows_done, rows_expected));
  endtask

  task automatic wait_ready(input int limit);
    int waited = 0;
    while (!act_ready && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!act_ready) fail("act_ready did not rise");
  endtask

  // ROW MAKERS
  function automatic nonzero_t make_nonzero(input int value, input int bank, input int start, input int length);
    nonzero_t nonzero;
    nonzero.value = value;
    nonzero.bank = bank;
    nonzero.start = start;
    nonzero.length = length;
    return nonzero;
  endfunction

  int next_tag = 1;

  task automatic random_row(input int nonzeros);
    nonzero_t row [$];
    for (int i = 0; i < nonzeros; i++) begin
      row.push_back(make_nonzero($urandom_range(2, 1), $urandom_range(7), $urandom_range(12), $urandom_range(8, 1)));
    end
    push_row(next_tag, row, nonzeros);
    next_tag++;
  endtask

  // SEQUENCE
  nonzero_t row [$];
  logic [7:0] value;
  realtime crossing_time;
  realtime longest_crossing = 0;

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 1024; word++) begin
        for (int half = 0; half < 2; half++) begin
          image_column[bank][word][half] = 0;
          image_value[bank][word][half] = 0;
        end
      end
    end

    // RESET
    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait_ready(200);
    if (!refill_ready) fail("refill_ready low after reset");

    // REFILLS: word w of bank b holds columns 2w, 2w+1
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 16; word++) begin
        refill_queue.push_back(refill_beat(bank, word, 2 * word, 1 + (word + bank) % 3, 2 * word + 1, 1 + (word + bank + 1) % 3));
      end
    end
    // two refills of one word: the later wins
    refill_queue.push_back(refill_beat(2, 5, 10, 3, 11, 3));
    refill_queue.push_back(refill_beat(2, 5, 10, 2, 11, 1));

    while (refill_queue.size() > 0) @(posedge core_clk);

    // FIRST ROWS
    row = {};
    row.push_back(make_nonzero(1, 0, 0, 7));
    row.push_back(make_nonzero(2, 5, 2, 4));
    push_row(next_tag++, row, 2);
    row = {};
    push_row(next_tag++, row, 0);
    row = {};
    row.push_back(make_nonzero(2, 3, 1, 0));
    push_row(next_tag++, row, 1);
    row = {};
    for (int i = 0; i < 40; i++) row.push_back(make_nonzero(1 + i % 2, i % 8, i % 10, 1 + i % 3));
    push_row(next_tag++, row, 40);
    for (int i = 0; i < 24; i++) random_row($urandom_range(10));

    // refills into other words while rows run, to meet the crossbar reads in SRAM 0
    for (int i = 0; i < 200; i++) refill_queue.push_back(refill_beat(i % 8, 100 + i % 50, 0, 1, 1, 1));
    wait_rows(20000);
    $display("rows end to end: %0d", rows_done);

    // EAST BACKPRESSURE: short rows pile up in the collector while out_ready is 0
    out_ready_percent = 0;
    for (int i = 0; i < 128; i++) begin
      row = {};
      if (i % 4 != 3) row.push_back(make_nonzero(1 + i % 2, i % 8, i % 12, 1 + (i % 3 == 2)));
      push_row(next_tag++, row, row.size());
    end
    repeat (1500) @(posedge core_clk);
    if (rows_done != rows_expected - 128) fail("rows left while out_ready was 0");
    out_ready_percent = 70;
    wait_rows(20000);
    $display("rows after east backpressure: %0d", rows_done);

    // RING: TILE_ENABLE crossing at several phases of the handshake
    // the last value written is 0x0F, which the rows below rely on
    for (int i = 0; i < 11; i++) begin
      value = (i % 2) ? 8'hA5 : 8'h0F;
      #(i * 1700);
      fork
        ring_write(8'h00, value);
        begin
          @(dut.u_ring.tile_enable);
          if (dut.u_ring.tile_enable != value) fail("TILE_ENABLE crossed with a wrong value");
          crossing_time = $realtime;
        end
      join
      if (crossing_time - data_byte_time > longest_crossing) longest_crossing = crossing_time - data_byte_time;
    end
    $display("TILE_ENABLE crossing: longest %0t ps from the data byte", longest_crossing);
    if (longest_crossing > 40000) fail("TILE_ENABLE crossing over 40 ns");
    ring_read(8'h00, value);
    if (value != 8'h0F) fail($sformatf("TILE_ENABLE reads %h", value));
    ring_read(8'h01, value);
    if (value != 8'h00) fail($sformatf("STATUS reads %h", value));
    ring_read(8'h02, value);
    if (value != 8'(RADIX)) fail($sformatf("RADIX reads %h", value));
    ring_read(8'h05, value);
    if (value != 8'h00) fail($sformatf("address 5 reads %h", value));
    for (int i = 0; i < 12; i++) random_row($urandom_range(6, 1));
    fork
      begin
        while (rows_done < rows_expected) begin
          @(posedge core_clk);
          if ((dut.disp_valid & 8'hF0) != 0) fail("row dispatched to a disabled tile");
        end
      end
      wait_rows(20000);
    join

    // RING: TILE_ENABLE 0 holds the activation port
    ring_write(8'h00, 8'h00);
    repeat (20) @(posedge core_clk);
    if (act_ready) fail("act_ready with TILE_ENABLE 0");
    random_row(3);
    repeat (100) @(posedge core_clk);
    if (rows_done == rows_expected) fail("row finished with TILE_ENABLE 0");
    ring_write(8'h00, 8'hFF);
    wait_rows(5000);

    // CORE RESET IN MID-TRAFFIC
    for (int i = 0; i < 10; i++) random_row(4);
    for (int i = 0; i < 40; i++) refill_queue.push_back(refill_beat(i % 8, 300 + i, 0, 1, 1, 1));
    repeat (25) @(posedge core_clk);
    #100;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    if (act_ready || refill_ready) fail("ready not low two edges after core reset");
    repeat (6) @(posedge core_clk);
    #1;
    if (out_valid) fail("out_valid during core reset");
    act_queue.delete();
    refill_queue.delete();
    refill_accept_cycles.delete();
    first_beat_tags.delete();
    act_in_row = 1'b0;
    expected.delete();
    received_columns.delete();
    received_values.delete();
    rows_done = 0;
    rows_expected = 0;
    core_rst_n = 1'b1;
    wait_ready(200);
    ring_read(8'h00, value);
    if (value != 8'hFF) fail("core reset touched TILE_ENABLE in the ring");
    for (int i = 0; i < 8; i++) random_row($urandom_range(5));
    wait_rows(20000);
    $display("rows after core reset: %0d", rows_done);

    // RING RESET WITH ROWS IN FLIGHT
    ring_write(8'h00, 8'h3C);
    repeat (40) @(posedge core_clk);
    for (int i = 0; i < 8; i++) random_row(4);
    repeat (10) @(posedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    if (ring_out_frame) fail("ring_out_frame during ring reset");
    repeat (5) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    wait_rows(20000);
    repeat (20) @(posedge ring_clk);
    if (dut.u_ring.tile_enable != 8'hFF) fail("ring reset value did not reach the core domain");
    ring_read(8'h00, value);
    if (value != 8'hFF) fail("TILE_ENABLE not back to 0xFF after ring reset");
    $display("rows after ring reset: %0d", rows_done);

    repeat (20) @(posedge core_clk);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
