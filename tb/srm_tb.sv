module srm_tb;
  import srm_tb_model::*;

  // CLOCKS AND RESETS
  real core_period = 1.0667;
  real ring_period = 4.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DESIGN PORTS
  logic act_valid = 1'b0;
  logic [127:0] act_data = '0;
  logic act_ready;
  logic refill_valid = 1'b0;
  logic [127:0] refill_data = '0;
  logic refill_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic [15:0] out_tag;
  logic [3:0] out_count;
  logic out_last;
  logic out_error;
  logic out_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  srm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .act_valid(act_valid),
    .act_data(act_data),
    .act_ready(act_ready),
    .refill_valid(refill_valid),
    .refill_data(refill_data),
    .refill_ready(refill_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_count(out_count),
    .out_last(out_last),
    .out_error(out_error),
    .out_ready(out_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  function automatic int unsigned random32();
    return $urandom;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // VERDICT
  string test_name = "workload";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("[%0.3f ns] MISMATCH %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // SHARED STATE
  weight_store store = new;
  int readers [BANKS][BANK_WORDS];        // references by rows queued or in flight
  bit [31:0] word_columns [BANKS][BANK_WORDS];
  refill_record_t refill_log[$];
  int uncertain_words[$];                 // refills that a core reset may have lost

  pending_row act_queue[$];
  int act_position = 0;
  int act_idle = 0;
  bit act_offered = 1'b0;
  bit act_manual = 1'b0;
  int act_gap_percent = 0;
  int act_gap_longest = 1;

  bit [127:0] refill_queue[$];
  bit refill_offered = 1'b0;
  bit refill_manual = 1'b0;
  int refills_queued = 0;
  int refills_accepted = 0;
  longint last_refill_edge = -1;

  int out_ready_percent = 100;
  bit out_manual = 1'b0;

  row_record incoming;
  row_record live [int];
  longint completion_edges[$];
  int completion_products[$];
  longint last_row_start_edge = 0;
  int rows_started = 0;
  int rows_finished = 0;
  int nonzeros_accepted = 0;
  int rows_lost = 0;
  bit [15:0] next_tag = 16'd0;
  bit unsorted_allowed = 1'b0;            // weight rows may break the ascending-column rule
  int rows_unsorted = 0;                  // rows checked with out_error 1 from their column order

  longint cycle = 0;
  real core_edge_time = 0.0;
  real ring_stretch = 0.0;                // added once to a low phase of ring_clk
  int core_reset_edges = 0;
  longint core_assert_edge = -1;
  longint core_release_edge = -1;
  bit core_started = 1'b0;
  real enable_zero_from = -1.0;           // act_ready must stay 0 from here on

  // WORD READERS
  function automatic void note_readers(nonzero_t nonzeros[$], int delta);
    foreach (nonzeros[i])
      for (int k = 0; k < words_of(nonzeros[i]); k++) begin
        int address;
        address = (int'(nonzeros[i].start) + k) % BANK_WORDS;
        readers[nonzeros[i].bank][address] += delta;
        if (readers[nonzeros[i].bank][address] < 0)
          readers[nonzeros[i].bank][address] = 0;
      end
  endfunction

  function automatic bit row_reads(row_record row, int key);
    for (int i = 0; i < row.nonzeros.size() && i < MAX_ROW_NNZ; i++)
      if (reads_word(row.nonzeros[i], key / BANK_WORDS, key % BANK_WORDS))
        return 1;
    return 0;
  endfunction

  function automatic string descent_text(int descent);
    if (descent == -1)
      return "none";
    if (descent == -2)
      return "any";
    return $sformatf("entry %0d of beat %0d", descent % 8, descent / 8);
  endfunction

  // ROW CHECK
  // A refill accepted after the row's first beat may or may not be seen, so
  // every such word is tried at its value at the first beat and after each
  // later refill.
  function automatic void finish_row(row_record row);
    row_model model;
    int keys[$];
    bit [63:0] options[$];
    int option_first[$];
    int option_count[$];
    int combinations;
    bit matched;
    bit [31:0] expected[$];
    bit expected_error;
    bit expected_cut;
    int expected_descent;
    int passes;

    foreach (refill_log[i])
      if (refill_log[i].cycle > row.first_edge && row_reads(row, refill_log[i].key)) begin
        bit known;
        known = 0;
        foreach (keys[k])
          if (keys[k] == refill_log[i].key)
            known = 1;
        if (!known)
          keys.push_back(refill_log[i].key);
      end
    combinations = 1;
    foreach (keys[k]) begin
      bit [63:0] start_value;
      bit seen;
      seen = 0;
      option_first.push_back(options.size());
      for (int i = refill_log.size() - 1; i >= 0; i--)
        if (refill_log[i].key == keys[k] && refill_log[i].cycle > row.first_edge)
          start_value = refill_log[i].old_word;
      options.push_back(start_value);
      foreach (refill_log[i])
        if (refill_log[i].key == keys[k] && refill_log[i].cycle > row.first_edge) begin
          seen = 0;
          for (int j = option_first[k]; j < options.size(); j++)
            if (options[j] == refill_log[i].new_word)
              seen = 1;
          if (!seen)
            options.push_back(refill_log[i].new_word);
        end
      option_count.push_back(options.size() - option_first[k]);
      combinations *= option_count[k];
    end
    if (combinations > 64) begin
      fail($sformatf("tag %0d: %0d refills raced with the row, too many to check", row.tag, keys.size()));
      combinations = 1;
    end

    model = new(store);
    matched = 0;
    for (int c = 0; c < combinations && !matched; c++) begin
      bit [31:0] candidate[$];
      int stride;
      stride = 1;
      store.override_words.delete();
      foreach (keys[k]) begin
        store.override_words[keys[k]] = options[option_first[k] + (c / stride) % option_count[k]];
        stride *= option_count[k];
      end
      model.evaluate(row.nonzeros);
      if (model.unsorted && !unsorted_allowed)
        fail($sformatf("tag %0d: the bench sent a weight row with unsorted columns", row.tag));
      foreach (model.result[i])
        candidate.push_back({fp32_to_bf16(model.result[i].sum), model.result[i].column});
      if (c == 0) begin
        expected = candidate;
        expected_error = model.output_error();
        expected_cut = model.error;
        expected_descent = model.first_descent();
        passes = model.passes;
      end
      if (candidate == row.entries && model.output_error() == row.error_seen)
        matched = 1;
    end
    store.override_words.delete();
    if (matched && model.first_descent() >= 0)
      rows_unsorted++;

    if (!matched) begin
      int first_difference;
      first_difference = -1;
      for (int i = 0; i < expected.size() && i < row.entries.size(); i++)
        if (expected[i] != row.entries[i] && first_difference < 0)
          first_difference = i;
      if (first_difference >= 0)
        fail($sformatf("tag %0d (first beat at cycle %0d, %0d nonzeros, %0d passes): entry %0d of beat %0d (cycle %0d): expected column %h value %h, got column %h value %h",
                       row.tag, row.first_edge, row.nonzeros.size(), passes, first_difference, first_difference / 8,
                       row.beat_edges[first_difference / 8], expected[first_difference][15:0], expected[first_difference][31:16],
                       row.entries[first_difference][15:0], row.entries[first_difference][31:16]));
      else if (expected.size() != row.entries.size())
        fail($sformatf("tag %0d (first beat at cycle %0d, %0d nonzeros, %0d passes): expected %0d entries, got %0d",
                       row.tag, row.first_edge, row.nonzeros.size(), passes, expected.size(), row.entries.size()));
      else
        fail($sformatf("tag %0d (first beat at cycle %0d, %0d nonzeros, %0d passes, %0d entries): expected out_error %0d (cut %0d, first descent %s), got %0d",
                       row.tag, row.first_edge, row.nonzeros.size(), passes, expected.size(), expected_error, expected_cut,
                       descent_text(expected_descent), row.error_seen));
      if (keys.size() > 0)
        note($sformatf("tag %0d raced with refills to %0d words; no combination of their old and new values matched", row.tag, keys.size()));
    end

    note_readers(row.nonzeros, -1);
    completion_edges.push_back(cycle);
    completion_products.push_back(model.products);
    rows_finished++;
    live.delete(row.tag);
  endfunction

  function automatic void prune_refill_log();
    longint oldest;
    oldest = cycle - 16;
    foreach (live[tag])
      if (live[tag].first_edge < oldest)
        oldest = live[tag].first_edge;
    while (refill_log.size() > 0 && refill_log[0].cycle < oldest)
      void'(refill_log.pop_front());
  endfunction

  // CORE RESET BOOKKEEPING
  // Everything in flight is lost, and a refill near the assertion may not
  // have reached its bank, so those words are written again by the test.
  function automatic void core_released();
    foreach (refill_log[i])
      if (refill_log[i].cycle >= core_assert_edge - 8)
        uncertain_words.push_back(refill_log[i].key);
    rows_lost = live.size();
    live.delete();
    incoming = null;
    act_queue.delete();
    act_position = 0;
    act_idle = 0;
    refills_queued -= refill_queue.size();
    refill_queue.delete();
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < BANK_WORDS; w++)
        readers[b][w] = 0;
    core_started = 1;
  endfunction

  // CORE MONITOR
  bit hold_pending = 1'b0;
  logic [255:0] hold_data;
  logic [15:0] hold_tag;
  logic [3:0] hold_count;
  logic hold_last;
  logic hold_error;

  always @(posedge core_clk) begin : core_monitor
    cycle++;
    core_edge_time = $realtime;

    // reset
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1)
        core_assert_edge = cycle;
      if (core_reset_edges >= 3 && (act_ready || refill_ready))
        fail($sformatf("act_ready %0d refill_ready %0d at edge %0d of core reset", act_ready, refill_ready, core_reset_edges));
      // out_valid comes from a register behind the synchronized reset, one edge after the readies
      if (core_reset_edges >= 4 && out_valid)
        fail($sformatf("out_valid 1 at edge %0d of core reset", core_reset_edges));
    end
    else if (core_reset_edges > 0) begin
      core_released();
      core_reset_edges = 0;
      core_release_edge = cycle;
    end

    // refills
    if (refill_valid && refill_ready) begin
      refill_record_t record;
      record.cycle = cycle;
      record.key = int'(refill_data[76:74]) * BANK_WORDS + int'(refill_data[73:64]);
      record.old_word = store.words[refill_data[76:74]][refill_data[73:64]];
      record.new_word = refill_data[63:0];
      store.words[refill_data[76:74]][refill_data[73:64]] = refill_data[63:0];
      refill_log.push_back(record);
      refills_accepted++;
      last_refill_edge = cycle;
      if (refill_log.size() > 1024)
        prune_refill_log();
    end

    // activation beats
    if (act_valid && act_ready) begin
      int count;
      count = (act_data[99:98] == 2'd3) ? 2 : int'(act_data[99:98]);
      if (incoming == null) begin
        incoming = new;
        incoming.tag = act_data[97:82];
        incoming.first_edge = cycle;
        last_row_start_edge = cycle;
        rows_started++;
        if (live.exists(int'(incoming.tag)))
          fail($sformatf("bench reused tag %0d while in flight", incoming.tag));
        live[int'(incoming.tag)] = incoming;
      end
      nonzeros_accepted += count;
      for (int i = 0; i < count; i++) begin
        nonzero_t nonzero;
        nonzero.value = act_data[41*i +: 16];
        nonzero.bank = act_data[41*i + 16 +: 3];
        nonzero.start = act_data[41*i + 19 +: 10];
        nonzero.length = act_data[41*i + 29 +: 12];
        incoming.nonzeros.push_back(nonzero);
      end
      if (act_data[100]) begin
        incoming.input_done = 1;
        if (incoming.output_done)
          finish_row(incoming);
        incoming = null;
      end
    end

    // output beats
    if (hold_pending && core_rst_n && core_reset_edges == 0
        && (!out_valid || out_data != hold_data || out_tag != hold_tag || out_count != hold_count
            || out_last != hold_last || out_error != hold_error))
      fail($sformatf("output beat of tag %0d changed before it was accepted", hold_tag));
    hold_pending = core_started && out_valid && !out_ready && core_rst_n;
    hold_data = out_data;
    hold_tag = out_tag;
    hold_count = out_count;
    hold_last = out_last;
    hold_error = out_error;

    if (core_started && out_valid && out_ready) begin
      if (!live.exists(int'(out_tag)))
        fail($sformatf("output beat with tag %0d, which no row in flight has", out_tag));
      else begin
        row_record row;
        row = live[int'(out_tag)];
        if (row.output_done)
          fail($sformatf("tag %0d: beat after the last beat", out_tag));
        if (out_count > 8)
          fail($sformatf("tag %0d: out_count %0d", out_tag, out_count));
        if (!out_last && out_count != 8)
          fail($sformatf("tag %0d: beat before the last with out_count %0d", out_tag, out_count));
        for (int i = 0; i < 8; i++)
          if (i < int'(out_count))
            row.entries.push_back(out_data[32*i +: 32]);
          else if (out_data[32*i +: 32] != 0)
            fail($sformatf("tag %0d: entry %0d beyond out_count %0d is %h", out_tag, i, out_count, out_data[32*i +: 32]));
        row.beat_edges.push_back(cycle);
        if (out_last) begin
          row.output_done = 1;
          row.error_seen = out_error;
          if (row.input_done)
            finish_row(row);
        end
      end
    end

    // tile enable of zero
    if (enable_zero_from >= 0.0 && $realtime > enable_zero_from + 2.0 * core_period && act_ready)
      fail($sformatf("act_ready 1 while TILE_ENABLE is 0, %0.1f ns after the data byte of its write entered the ring node",
                     $realtime - enable_zero_from + 40.0));
  end

  // ACTIVATION DRIVER
  always @(posedge core_clk) begin : activation_driver
    if (!act_manual) begin
      if (act_offered && act_valid && act_ready && act_queue.size() > 0) begin
        act_position++;
        if (act_position >= act_queue[0].beats.size()) begin
          void'(act_queue.pop_front());
          act_position = 0;
        end
        if (act_gap_percent > 0 && chance(act_gap_percent))
          act_idle = pick(1, act_gap_longest);
      end
      act_offered = 0;
      if (!core_rst_n || core_reset_edges > 0)
        act_valid <= 1'b0;
      else if (act_idle > 0) begin
        act_idle--;
        act_valid <= 1'b0;
      end
      else if (act_queue.size() > 0 && refills_accepted >= act_queue[0].refill_mark) begin
        act_valid <= 1'b1;
        act_data <= act_queue[0].beats[act_position];
        act_offered = 1;
      end
      else
        act_valid <= 1'b0;
    end
  end

  // REFILL DRIVER
  always @(posedge core_clk) begin : refill_driver
    if (!refill_manual) begin
      if (refill_offered && refill_valid && refill_ready && refill_queue.size() > 0)
        void'(refill_queue.pop_front());
      refill_offered = 0;
      if (!core_rst_n || core_reset_edges > 0)
        refill_valid <= 1'b0;
      else if (refill_queue.size() > 0) begin
        refill_valid <= 1'b1;
        refill_data <= refill_queue[0];
        refill_offered = 1;
      end
      else
        refill_valid <= 1'b0;
    end
  end

  // OUTPUT READY
  always @(posedge core_clk) begin : output_sink
    if (!out_manual)
      out_ready <= core_started && chance(out_ready_percent);
  end

  // PROGRESS WATCH
  // A multi-pass row can go several thousand cycles without an output beat,
  // so the limit is generous.
  localparam int STALL_LIMIT = 20000;
  string waiting_for = "";
  longint last_progress = 0;

  always @(posedge core_clk) begin : progress_watch
    if ((act_valid && act_ready) || (refill_valid && refill_ready) || (out_valid && out_ready)
        || (act_queue.size() == 0 && refill_queue.size() == 0 && live.size() == 0))
      last_progress = cycle;
    else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles %s: %0d rows queued, %0d refills queued, %0d rows in flight",
                     STALL_LIMIT, waiting_for, act_queue.size(), refill_queue.size(), live.size()));
      foreach (live[tag])
        note($sformatf("  tag %0d: first beat at cycle %0d, %0d nonzeros, input %s, %0d entries received",
                       tag, live[tag].first_edge, live[tag].nonzeros.size(),
                       live[tag].input_done ? "complete" : "open", live[tag].entries.size()));
      finish_run();
    end
  end

  // RING MONITOR
  // A byte sampled at ring edge k must be on ring_out at edge k + 2. The
  // node's synchronized reset is in force from the third edge after either
  // edge of ring_rst_n. A frame still under way at the third edge after the
  // release has lost its head, so it is dropped whole and none of it may
  // reach ring_out.
  localparam int RING_LATENCY = 2;

  bit [7:0] ring_enable = 8'hFF;          // TILE_ENABLE in the ring domain
  real ring_reset_start = 0.0;
  longint ring_edge = 0;
  int ring_reset_edges = 0;
  int ring_skip = 0;
  bit ring_started = 1'b0;
  bit ring_first_reset_frame = 1'b0;      // ring_in_frame at the first edge of a ring reset
  bit ring_dropping = 1'b0;               // frame under way at the end of a ring reset
  int ring_bytes_dropped = 0;
  int ring_index = 0;
  bit [7:0] ring_hop;
  bit [7:0] ring_command;
  bit expect_valid [4];
  bit expect_frame [4];
  bit [7:0] expect_data [4];
  bit [7:0] expect_mask [4];
  bit expect_read [4];
  bit [7:0] ring_read_value;
  int ring_reads_seen = 0;
  event enable_written;

  function automatic bit [7:0] ring_register(bit [6:0] address);
    case (address)
      7'h00: return ring_enable;
      7'h02: return 8'(RADIX);
      default: return 8'h00;
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    int slot, older;
    ring_edge++;
    slot = int'(ring_edge % 4);
    older = int'((ring_edge - RING_LATENCY) % 4);

    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 1)
        ring_first_reset_frame = ring_in_frame;
      // A byte sampled at the first edge meets a node not yet in reset and may still come out at the third.
      if (ring_reset_edges >= 3 && ring_out_frame && !(ring_reset_edges == 3 && ring_first_reset_frame))
        fail($sformatf("ring_out_frame 1 at edge %0d of ring reset", ring_reset_edges));
      ring_enable = 8'hFF;
      // a zero already in force stays until the release, one still crossing may be lost
      if (ring_reset_edges == 1 && ring_reset_start < enable_zero_from)
        enable_zero_from = -1.0;
      ring_index = 0;
      for (int i = 0; i < 4; i++)
        expect_valid[i] = 0;
    end
    else begin
      if (ring_reset_edges > 0) begin
        ring_reset_edges = 0;
        enable_zero_from = -1.0;
        ring_skip = 2;
        ring_started = 1;
        ring_dropping = 0;
      end

      // input byte
      expect_valid[slot] = ring_started;
      expect_frame[slot] = 0;
      expect_mask[slot] = 8'h00;
      expect_read[slot] = 0;
      if (ring_skip > 0) begin
        ring_skip--;
        ring_dropping = ring_in_frame;
        ring_index = 0;
      end
      else if (!ring_in_frame) begin
        ring_index = 0;
        ring_dropping = 0;
      end
      else if (ring_dropping)
        ring_bytes_dropped++;
      else begin
        expect_frame[slot] = 1;
        case (ring_index)
          0: begin
            ring_hop = ring_in_data;
            expect_data[slot] = (ring_in_data == 8'd0) ? 8'hFF : ring_in_data - 8'd1;
            expect_mask[slot] = 8'hFF;
          end
          1: begin
            ring_command = ring_in_data;
            expect_data[slot] = ring_in_data;
            expect_mask[slot] = 8'hFF;
          end
          2: begin
            expect_data[slot] = ring_in_data;
            expect_mask[slot] = 8'hFF;
            if (ring_hop == 8'd0 && ring_command[7]) begin
              expect_data[slot] = ring_register(ring_command[6:0]);
              expect_read[slot] = 1;
              if (ring_command[6:0] == 7'h01)
                expect_mask[slot] = 8'hFE;
            end
            else if (ring_hop == 8'd0 && ring_command[6:0] == 7'h00) begin
              ring_enable = ring_in_data;
              -> enable_written;
              enable_zero_from = (ring_in_data == 8'd0) ? $realtime + 40.0 : -1.0;
            end
          end
          default: begin
            expect_data[slot] = ring_in_data;
            expect_mask[slot] = 8'hFF;
          end
        endcase
        if (ring_index < 3)
          ring_index++;
      end

      // output byte
      if (expect_valid[older]) begin
        if (ring_out_frame != expect_frame[older])
          fail($sformatf("ring_out_frame %0d, expected %0d", ring_out_frame, expect_frame[older]));
        else if (expect_frame[older] && ((ring_out_data ^ expect_data[older]) & expect_mask[older]) != 0)
          fail($sformatf("ring_out_data %h, expected %h (mask %h)", ring_out_data, expect_data[older], expect_mask[older]));
        if (expect_read[older]) begin
          ring_read_value = ring_out_data;
          ring_reads_seen++;
        end
      end
    end
  end

  // STIMULUS HELPERS
  // Loops from here on are kept rolled. Unrolled around the inlined helpers,
  // they made the generated C++ four times larger and slow to compile.
  function automatic bit [40:0] nonzero_field(nonzero_t nonzero);
    return {nonzero.length, nonzero.start, nonzero.bank, nonzero.value};
  endfunction

  function automatic nonzero_t make_nonzero(bit [15:0] value, int bank, int start, int length);
    nonzero_t nonzero;
    nonzero.value = value;
    nonzero.bank = bank[2:0];
    nonzero.start = start[9:0];
    nonzero.length = length[11:0];
    return nonzero;
  endfunction

  function automatic bit [15:0] random_value(int low_exponent, int high_exponent);
    return {1'(random32()), 8'(pick(low_exponent, high_exponent)), 7'(random32())};
  endfunction

  function automatic bit [127:0] garbage128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // layout 0 packs two nonzeros a beat, 1 mixes counts 0 to 3 with junk in
  // unused fields, 2 sends one nonzero a beat.
  function automatic pending_row build_row(nonzero_t nonzeros[$], bit [15:0] tag, int row_nnz, int layout);
    pending_row row;
    int index;
    bit first;
    row = new;
    index = 0;
    first = 1;
    forever begin
      int take, field;
      bit [127:0] beat;
      bit last;
      take = (layout == 0) ? 2 : (layout == 2) ? 1 : pick(0, 2);
      if (layout == 1 && take == 0 && !chance(30))
        take = 1;
      if (take > nonzeros.size() - index)
        take = nonzeros.size() - index;
      beat = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < 2; i++)
        if (i < take)
          beat[41*i +: 41] = nonzero_field(nonzeros[index + i]);
        else if (layout == 1)
          beat[41*i +: 41] = 41'(garbage128());
      index += take;
      last = index == nonzeros.size();
      if (last && layout == 1 && take > 0 && chance(15))
        last = 0;
      field = take;
      if (layout == 1 && take == 2 && chance(25))
        field = 3;
      beat[99:98] = field[1:0];
      beat[100] = last;
      if (first) begin
        beat[97:82] = tag;
        beat[106:101] = row_nnz[5:0];
      end
      else if (layout == 1) begin
        beat[97:82] = 16'(random32());
        beat[106:101] = 6'(random32());
      end
      row.beats.push_back(beat);
      first = 0;
      if (last)
        break;
    end
    row.refill_mark = refills_queued;
    return row;
  endfunction

  function automatic void send_row(nonzero_t nonzeros[$], int layout = 0, int row_nnz = -1);
    act_queue.push_back(build_row(nonzeros, next_tag, (row_nnz < 0) ? nonzeros.size() : row_nnz, layout));
    next_tag++;
    note_readers(nonzeros, 1);
  endfunction

  function automatic bit [127:0] refill_beat(int bank, int word, bit [63:0] data);
    bit [127:0] beat;
    beat = '0;
    beat[63:0] = data;
    beat[73:64] = word[9:0];
    beat[76:74] = bank[2:0];
    return beat;
  endfunction

  function automatic void queue_refill(int bank, int word, bit [63:0] data);
    refill_queue.push_back(refill_beat(bank, word, data));
    refills_queued++;
    word_columns[bank][word] = {data[47:32], data[15:0]};
  endfunction

  // Same columns, new values, so every weight row over the word stays sorted.
  function automatic void rewrite_word(int bank, int word);
    bit [31:0] columns;
    columns = word_columns[bank][word];
    queue_refill(bank, word, {random_value(118, 136), columns[31:16], random_value(118, 136), columns[15:0]});
  endfunction

  function automatic void load_weight_row(int bank, int start, int columns[$], int low_exponent = 118, int high_exponent = 136);
    /* verilator unroll_disable */
    for (int k = 0; k < (columns.size() + 1) / 2; k++) begin
      bit [31:0] low, high;
      low = {random_value(low_exponent, high_exponent), 16'(columns[2*k])};
      high = (2*k + 1 < columns.size()) ? {random_value(low_exponent, high_exponent), 16'(columns[2*k + 1])} : random32();
      queue_refill(bank, (start + k) % BANK_WORDS, {high, low});
    end
  endfunction

  function automatic void random_columns(int count, int low, int span, output int columns[$]);
    bit used [int];
    columns.delete();
    /* verilator unroll_disable */
    while (columns.size() < count) begin
      int column;
      column = low + pick(0, span - 1);
      if (!used.exists(column)) begin
        used[column] = 1;
        columns.push_back(column);
      end
    end
    columns.sort();
  endfunction

  function automatic int free_word_key();
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 16; attempt++) begin
      int bank, word;
      bank = pick(0, BANKS - 1);
      word = pick(0, BANK_WORDS - 1);
      if (readers[bank][word] == 0)
        return bank * BANK_WORDS + word;
    end
    return -1;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_refills();
    waiting_for = "for refills";
    /* verilator unroll_disable */
    while (refills_accepted < refills_queued)
      @(posedge core_clk);
  endtask

  function automatic bit idle();
    return act_queue.size() == 0 && refill_queue.size() == 0 && live.size() == 0 && incoming == null;
  endfunction

  task automatic wait_idle(string what);
    waiting_for = what;
    /* verilator unroll_disable */
    while (!idle())
      @(posedge core_clk);
  endtask

  task automatic feed(nonzero_t nonzeros[$], int layout = 0, int row_nnz = -1);
    /* verilator unroll_disable */
    while (act_queue.size() >= 2)
      @(posedge core_clk);
    send_row(nonzeros, layout, row_nnz);
  endtask

  // THROUGHPUT
  // The window opens at a completion once every tile has finished a row and
  // closes at the last completion before the final row was accepted, while
  // all tiles still had rows waiting.
  task automatic print_rate(string figure, int warm);
    int first, last;
    longint products;
    first = warm - 1;
    last = -1;
    /* verilator unroll_disable */
    foreach (completion_edges[i])
      if (completion_edges[i] <= last_row_start_edge)
        last = i;
    if (last <= first) begin
      fail($sformatf("%s: no steady window (%0d completions)", figure, completion_edges.size()));
      return;
    end
    products = 0;
    /* verilator unroll_disable */
    for (int i = first + 1; i <= last; i++)
      products += completion_products[i];
    note($sformatf("steady window cycles %0d to %0d: %0d rows, %0d products",
                   completion_edges[first], completion_edges[last], last - first, products));
    $display("FIGURE %s %0d", figure,
             (products * 1000 + (completion_edges[last] - completion_edges[first]) / 2) / (completion_edges[last] - completion_edges[first]));
  endtask

  // RESETS
  // Each pulse starts at a random point of a cycle and ends just after the
  // last of its rising edges.
  task automatic core_reset_pulse(real delay = -1.0);
    if (delay < 0.0) begin
      @(posedge core_clk);
      #(core_period * (0.1 + 0.8 * real'(pick(0, 100)) / 100.0));
    end
    else
      #(delay);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real delay = -1.0);
    if (delay < 0.0) begin
      @(posedge ring_clk);
      #(ring_period * (0.1 + 0.8 * real'(pick(0, 100)) / 100.0));
    end
    else
      #(delay);
    ring_rst_n = 1'b0;
    ring_reset_start = $realtime;
    repeat (8) @(posedge ring_clk);
    #(ring_period * 0.25);
    ring_rst_n = 1'b1;
  endtask

  task automatic rewrite_uncertain();
    /* verilator unroll_disable */
    while (uncertain_words.size() > 0) begin
      int key;
      key = uncertain_words.pop_front();
      queue_refill(key / BANK_WORDS, key % BANK_WORDS, store.words[key / BANK_WORDS][key % BANK_WORDS]);
    end
  endtask

  task automatic wait_act_ready(int limit, string what);
    int waited;
    waited = 0;
    /* verilator unroll_disable */
    while (!act_ready) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("act_ready did not return within %0d cycles %s", limit, what));
        finish_run();
      end
    end
  endtask

  // RING ACCESS
  bit [8:0] ring_transmit[$];
  int ring_bytes_queued = 0;
  int ring_bytes_sent = 0;

  always @(negedge ring_clk) begin : ring_driver
    if (ring_transmit.size() > 0) begin
      {ring_in_frame, ring_in_data} <= ring_transmit.pop_front();
      ring_bytes_sent++;
    end
    else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'(random32());
    end
  end

  task automatic ring_frame(bit [7:0] bytes[$]);
    /* verilator unroll_disable */
    foreach (bytes[i])
      ring_transmit.push_back({1'b1, bytes[i]});
    ring_transmit.push_back({1'b0, 8'(random32())});
    ring_bytes_queued += bytes.size() + 1;
    /* verilator unroll_disable */
    while (ring_bytes_sent < ring_bytes_queued)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(bit [6:0] address, bit [7:0] value, bit [7:0] hop = 8'd0);
    ring_frame('{hop, {1'b0, address}, value});
  endtask

  task automatic ring_read(bit [6:0] address, output bit [7:0] value);
    int seen;
    seen = ring_reads_seen;
    ring_frame('{8'd0, {1'b1, address}, 8'(random32())});
    repeat (RING_LATENCY + 4) @(posedge ring_clk);
    if (ring_reads_seen == seen)
      fail($sformatf("no reply to a ring read of address %h", address));
    value = ring_read_value;
  endtask

  task automatic set_tile_enable(bit [7:0] value);
    bit [7:0] status;
    ring_write(7'h00, value);
    repeat (20) @(posedge ring_clk);
    ring_read(7'h01, status);
    if (status[0])
      fail($sformatf("STATUS %h more than 40 ns after writing TILE_ENABLE %h", status, value));
  endtask

  // Stretches one low phase of ring_clk so that its next rising edge falls
  // the given time after a core_clk edge.
  task automatic align_ring(real offset);
    real stretch;
    @(posedge ring_clk);
    stretch = offset - ($realtime + ring_period - core_edge_time);
    /* verilator unroll_disable */
    while (stretch < 0.0)
      stretch += core_period;
    ring_stretch = stretch;
    @(posedge ring_clk);
  endtask

  // RANDOM STORE LAYOUT
  // Each bank holds one ascending run of 2,048 columns starting at its seam
  // word, so any window that does not cross the seam is a sorted weight row.
  int seam [BANKS];
  int layout_column [BANKS][2 * BANK_WORDS];
  bit loaded [BANKS][BANK_WORDS];
  bit feeding = 1'b0;
  bit refill_streaming = 1'b0;

  function automatic void make_layout(int low_seam, int high_seam, int largest_step);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      int column;
      seam[b] = pick(low_seam, high_seam);
      column = pick(0, 40);
      /* verilator unroll_disable */
      for (int j = 0; j < 2 * BANK_WORDS; j++) begin
        layout_column[b][j] = column;
        column += pick(1, largest_step);
      end
      /* verilator unroll_disable */
      for (int w = 0; w < BANK_WORDS; w++)
        loaded[b][w] = 0;
    end
  endfunction

  function automatic void ensure_loaded(nonzero_t nonzero, int low_exponent = 112, int high_exponent = 140);
    /* verilator unroll_disable */
    for (int k = 0; k < words_of(nonzero); k++) begin
      int word, position;
      word = (int'(nonzero.start) + k) % BANK_WORDS;
      position = (word - seam[nonzero.bank] + BANK_WORDS) % BANK_WORDS;
      if (!loaded[nonzero.bank][word]) begin
        queue_refill(nonzero.bank, word, {random_value(low_exponent, high_exponent), 16'(layout_column[nonzero.bank][2*position + 1]),
                                          random_value(low_exponent, high_exponent), 16'(layout_column[nonzero.bank][2*position])});
        loaded[nonzero.bank][word] = 1;
      end
    end
  endfunction

  function automatic nonzero_t window(bit [15:0] value, int bank, int length, bit wrap, int span = BANK_WORDS);
    int words, position;
    words = (length + 1) / 2;
    if (wrap && words >= 2 && BANK_WORDS - seam[bank] - words + 1 >= 0)
      position = BANK_WORDS - seam[bank] - pick(1, words - 1);
    else
      position = pick(0, span - words);
    return make_nonzero(value, bank, (seam[bank] + position) % BANK_WORDS, length);
  endfunction

  function automatic bit [15:0] activation_value();
    if (chance(4))
      return chance(50) ? 16'h0000 : 16'h8000;
    return random_value(112, 140);
  endfunction

  function automatic nonzero_t random_window(int longest, bit allow_wrap = 1, int span = BANK_WORDS);
    nonzero_t nonzero;
    nonzero = window(activation_value(), pick(0, BANKS - 1), pick(0, longest), allow_wrap && chance(15), span);
    ensure_loaded(nonzero);
    return nonzero;
  endfunction

  function automatic void rewrite_free_words(int count);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      int key;
      key = free_word_key();
      if (key >= 0 && loaded[key / BANK_WORDS][key % BANK_WORDS])
        rewrite_word(key / BANK_WORDS, key % BANK_WORDS);
    end
  endfunction

  function automatic void model_plan(nonzero_t nonzeros[$], output int passes, output bit error);
    row_model model;
    model = new(store);
    model.evaluate(nonzeros);
    passes = model.passes;
    error = model.output_error();
  endfunction

  task automatic wait_rows(string what);
    waiting_for = what;
    /* verilator unroll_disable */
    while (act_queue.size() > 0 || live.size() > 0 || incoming != null)
      @(posedge core_clk);
  endtask

  // MANUAL SEQUENCES
  // Offsets count core cycles from the start. An item offered at offset k is
  // accepted at edge k + 1 when its ready is 1, and the edges of acceptance
  // come back in the same units. Tasks drive on the falling edge, because a
  // task's assignment made at a rising edge reaches the design's flip-flops
  // at that same edge in this simulator.
  task automatic manual_schedule(bit [127:0] refills[$], int refill_at[$], pending_row row, int act_at,
                                 output int refill_taken[$], output int act_taken);
    int t, next_refill, next_beat;
    refill_taken.delete();
    act_taken = -1;
    refills_queued += refills.size();
    act_manual = 1;
    refill_manual = 1;
    @(negedge core_clk);
    act_valid <= 1'b0;
    refill_valid <= 1'b0;
    t = 0;
    next_refill = 0;
    next_beat = 0;
    /* verilator unroll_disable */
    while (next_refill < refills.size() || (row != null && next_beat < row.beats.size())) begin
      @(posedge core_clk);
      if (refill_valid && refill_ready) begin
        refill_taken.push_back(t);
        next_refill++;
      end
      if (act_valid && act_ready) begin
        if (next_beat == 0)
          act_taken = t;
        next_beat++;
      end
      t++;
      if (t > 400) begin
        fail("time-out in a manual sequence: ready stayed 0");
        finish_run();
      end
      @(negedge core_clk);
      if (next_refill < refills.size() && t >= refill_at[next_refill]) begin
        refill_valid <= 1'b1;
        refill_data <= refills[next_refill];
      end
      else
        refill_valid <= 1'b0;
      if (row != null && next_beat < row.beats.size() && t >= act_at) begin
        act_valid <= 1'b1;
        act_data <= row.beats[next_beat];
      end
      else
        act_valid <= 1'b0;
    end
    @(posedge core_clk);
    act_manual = 0;
    refill_manual = 0;
  endtask

  function automatic pending_row manual_row(nonzero_t nonzeros[$]);
    pending_row row;
    row = build_row(nonzeros, next_tag, nonzeros.size(), 0);
    next_tag++;
    note_readers(nonzeros, 1);
    return row;
  endfunction

  function automatic bit [127:0] new_word_beat(int bank, int word);
    bit [31:0] columns;
    columns = word_columns[bank][word];
    return refill_beat(bank, word, {random_value(118, 136), columns[31:16], random_value(118, 136), columns[15:0]});
  endfunction

  // WORKLOAD
  task automatic test_workload(bit with_refills);
    nonzero_t pool[$];
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 16; k++) begin
          int columns[$];
          random_columns(64, 0, 4096, columns);
          load_weight_row(b, k * 64, columns);
          pool.push_back(make_nonzero(16'd0, b, k * 64, 64));
        end
    end
    wait_refills();

    if (with_refills) begin
      refill_streaming = 1;
      fork
        /* verilator unroll_disable */
        while (refill_streaming) begin
          @(posedge core_clk);
          if (refill_queue.size() < 2) begin
            int key;
            key = free_word_key();
            if (key >= 0)
              rewrite_word(key / BANK_WORDS, key % BANK_WORDS);
          end
        end
      join_none
    end

    /* verilator unroll_disable */
    for (int r = 0; r < 128; r++) begin
      nonzero_t row[$];
      /* verilator unroll_disable */
      for (int i = 0; i < RADIX; i++) begin
        nonzero_t nonzero;
        nonzero = pool[pick(0, pool.size() - 1)];
        nonzero.value = random_value(118, 136);
        row.push_back(nonzero);
      end
      feed(row);
    end
    wait_rows("in the workload");
    refill_streaming = 0;
    print_rate(with_refills ? "refill_products_per_kcycle" : "products_per_kcycle", 16);
  endtask

  // MULTI-PASS ROWS
  task automatic send_planned(string name, nonzero_t nonzeros[$], int layout = 0);
    int passes;
    bit error;
    model_plan(nonzeros, passes, error);
    note($sformatf("%s: %0d nonzeros, %0d passes, out_error %0d expected", name, nonzeros.size(), passes, error));
    send_row(nonzeros, layout);
  endtask

  function automatic nonzero_t with_value(nonzero_t nonzero);
    nonzero_t result;
    result = nonzero;
    result.value = random_value(118, 136);
    return result;
  endfunction

  task automatic test_multipass();
    localparam int FULL = TWO_PASS_ENTRIES / RADIX;    // RADIX of these fill the two-pass buffer
    int same[$], wide[$], columns[$];
    nonzero_t same_rows[$], distinct_rows[$], range_rows[$], half_rows[$], quarter_rows[$], wide_rows[$], full_rows[$];
    nonzero_t long_row, single_row, empty_row;
    nonzero_t row[$];
    nonzero_t small_rows[$];

    random_columns(64, 0, 4096, same);
    random_columns(128, 0, 4096, wide);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      int half[$], quarter[$], range[$], full[$];
      load_weight_row(b, 0, same);
      same_rows.push_back(make_nonzero(16'd0, b, 0, 64));
      load_weight_row(b, 32, same);
      same_rows.push_back(make_nonzero(16'd0, b, 32, 64));
      random_columns(64, 0, 4096, columns);
      load_weight_row(b, 64, columns);
      distinct_rows.push_back(make_nonzero(16'd0, b, 64, 64));
      random_columns(64, 0, 4096, columns);
      load_weight_row(b, 96, columns);
      distinct_rows.push_back(make_nonzero(16'd0, b, 96, 64));
      /* verilator unroll_disable */
      for (int c = 0; c < 64; c++)
        range.push_back(b * 64 + c);
      load_weight_row(b, 128, range);
      range_rows.push_back(make_nonzero(16'd0, b, 128, 64));
      half = same[0:31];
      load_weight_row(b, 160, half);
      half_rows.push_back(make_nonzero(16'd0, b, 160, 32));
      quarter = same[0:15];
      load_weight_row(b, 176, quarter);
      quarter_rows.push_back(make_nonzero(16'd0, b, 176, 16));
      load_weight_row(b, 256, wide);
      wide_rows.push_back(make_nonzero(16'd0, b, 256, 128));
      /* verilator unroll_disable */
      for (int c = 0; c < FULL; c++)
        full.push_back(b * FULL + c);
      load_weight_row(b, 640, full);
      full_rows.push_back(make_nonzero(16'd0, b, 640, FULL));
    end
    columns.delete();
    /* verilator unroll_disable */
    for (int c = 0; c < FULL + 1; c++)
      columns.push_back(4096 + c);
    load_weight_row(0, 768, columns);
    long_row = make_nonzero(16'd0, 0, 768, FULL + 1);
    columns = '{5000};
    load_weight_row(7, 320, columns);
    single_row = make_nonzero(16'd0, 7, 320, 1);
    empty_row = make_nonzero(16'd0, 5, 400, 0);
    wait_refills();
    act_gap_percent = 0;
    out_ready_percent = 100;

    // two passes, 512-entry buffer
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 2 * RADIX - 1; i++)
      row.push_back(with_value(distinct_rows[pick(0, distinct_rows.size() - 1)]));
    send_planned("two passes", row);
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX; i++)
      row.push_back(with_value(full_rows[i]));
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX - 1; i++)
      row.push_back(with_value(same_rows[pick(0, same_rows.size() - 1)]));
    send_planned("two passes, 512 entries in the buffer", row, 2);

    // three passes
    // Pass 1 takes four same rows and pass 2 three more, each exactly 256
    // entries with the partial row.
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 2 * RADIX - 1; i++)
      row.push_back(with_value(same_rows[i]));
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX - 1; i++)
      row.push_back(with_value(distinct_rows[i]));
    send_planned("three passes at 256 entries", row);
    row = '{with_value(half_rows[0]), with_value(quarter_rows[1]), with_value(same_rows[2]), with_value(half_rows[3]),
            with_value(quarter_rows[4]), with_value(same_rows[5]), with_value(half_rows[6]),
            with_value(distinct_rows[0]), with_value(range_rows[1])};
    send_planned("three passes of mixed lengths", row);

    // most passes
    // Three disjoint range rows leave a partial row of 192 entries, and each
    // later range row repeats its columns, so a pass takes one weight row.
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      row.push_back(with_value(range_rows[i % 3]));
    send_planned("one weight row a pass", row);
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      row.push_back(with_value(same_rows[pick(0, same_rows.size() - 1)]));
    send_planned("longest row", row);
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      row.push_back(with_value(wide_rows[pick(0, wide_rows.size() - 1)]));
    send_planned("longest row of 128-nonzero weight rows", row, 1);

    // partial row of 256 entries
    // Empty weight rows still fit beside it, and the next range row does not.
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      row.push_back(with_value(range_rows[i]));
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX - 2; i++)
      row.push_back(empty_row);
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX - 1; i++)
      row.push_back(with_value(range_rows[(4 + i) % BANKS]));
    send_planned("partial row of 256 entries with empty weight rows", row);

    // just beyond the limits
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ + 1; i++)
      row.push_back(with_value(same_rows[pick(0, same_rows.size() - 1)]));
    send_planned("one nonzero over the longest row", row);
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      row.push_back(with_value(range_rows[i]));
    row.push_back(with_value(single_row));
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ - 5; i++)
      row.push_back(with_value(same_rows[pick(0, same_rows.size() - 1)]));
    send_planned("pass 2 cannot take a weight row", row);
    row.delete();
    row.push_back(with_value(long_row));
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX - 1; i++)
      row.push_back(with_value(full_rows[i]));
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX - 1; i++)
      row.push_back(with_value(same_rows[pick(0, same_rows.size() - 1)]));
    send_planned("513 entries before pass 2", row);
    wait_idle("for the multi-pass rows");

    // sustained multi-pass workload
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
        /* verilator unroll_disable */
        for (int k = 0; k < 32; k++) begin
          int block;
          block = b * 32 + k;
          random_columns(4, block * 16, 16, columns);
          load_weight_row(b, 512 + 2 * k, columns);
          small_rows.push_back(make_nonzero(16'd0, b, 512 + 2 * k, 4));
        end
    end
    wait_refills();
    completion_edges.delete();
    completion_products.delete();
    /* verilator unroll_disable */
    for (int r = 0; r < 64; r++) begin
      bit used [int];
      row.delete();
      /* verilator unroll_disable */
      while (row.size() < MAX_ROW_NNZ) begin
        int index;
        index = pick(0, small_rows.size() - 1);
        if (!used.exists(index)) begin
          used[index] = 1;
          row.push_back(with_value(small_rows[index]));
        end
      end
      feed(row);
    end
    wait_rows("in the multi-pass workload");
    print_rate("multipass_products_per_kcycle", 8);
  endtask

  // DISJOINT COLUMN RANGES
  task automatic test_disjoint();
    /* verilator unroll_disable */
    for (int range = 0; range < RADIX; range++) begin
        /* verilator unroll_disable */
        for (int b = 0; b < BANKS; b++) begin
          int columns[$];
          random_columns(64, range * 512, 512, columns);
          load_weight_row(b, range * 64, columns);
        end
    end
    wait_refills();
    /* verilator unroll_disable */
    for (int r = 0; r < 128; r++) begin
      nonzero_t row[$];
      /* verilator unroll_disable */
      for (int i = 0; i < RADIX; i++)
        row.push_back(make_nonzero(random_value(118, 136), pick(0, BANKS - 1), i * 64, 64));
      feed(row);
    end
    wait_rows("in the disjoint workload");
    print_rate("disjoint_products_per_kcycle", 16);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    make_layout(500, 900, 3);
    act_gap_percent = 20;
    act_gap_longest = 4;
    fork
      /* verilator unroll_disable */
      while (feeding || act_queue.size() > 0 || live.size() > 0) begin
        out_ready_percent = (pick(0, 3) == 0) ? 100 : pick(15, 90);
        wait_cycles(pick(20, 300));
      end
    join_none
    feeding = 1;
    /* verilator unroll_disable */
    for (int r = 0; r < 150; r++) begin
      nonzero_t row[$];
      int count, longest;
      count = pick(0, MAX_ROW_NNZ);
      longest = chance(30) ? 200 : 24;
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++)
        row.push_back(random_window(longest));
      if (chance(50))
        rewrite_free_words(pick(1, 4));
      feed(row, pick(0, 3) == 0 ? 0 : pick(1, 2));
    end
    feeding = 0;
    wait_idle("for the random rows");
    out_ready_percent = 100;
  endtask

  // BOUNDARY CASES
  task automatic test_boundary();
    nonzero_t row[$];
    nonzero_t empty_row;
    int lengths[$], counts[$];
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++) begin
      seam[b] = (b == 7) ? 512 : 0;
      /* verilator unroll_disable */
      for (int j = 0; j < 2 * BANK_WORDS; j++)
        layout_column[b][j] = (j == 2 * BANK_WORDS - 1) ? 16'hFFFF : 32 * j;
    end
    act_gap_percent = 10;
    act_gap_longest = 3;
    empty_row = make_nonzero(16'h3F80, 2, 77, 0);

    // empty rows
    row.delete();
    send_row(row, 0);
    send_row(row, 1);
    row = '{empty_row};
    send_row(row, 1);
    row = '{empty_row, empty_row, empty_row};
    send_row(row, 2);
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 2 * RADIX + 4; i++)
      row.push_back(empty_row);
    send_row(row, 0);
    row.push_back(empty_row);
    send_row(row, 1);
    row.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ + 1; i++)
      row.push_back(empty_row);
    send_row(row, 0);

    // weight row lengths
    lengths = '{1, 2, 3, 8, 9, 16, 2 * QUEUE_WORDS - 1, 2 * QUEUE_WORDS, 2 * QUEUE_WORDS + 1, 64};
    /* verilator unroll_disable */
    foreach (lengths[i]) begin
      row = '{make_nonzero(random_value(118, 136), i % 7, 0, lengths[i])};
      ensure_loaded(row[0]);
      send_row(row, 0);
      row = '{make_nonzero(random_value(118, 136), (i + 3) % 7, BANK_WORDS - (lengths[i] + 1) / 2, lengths[i])};
      ensure_loaded(row[0]);
      send_row(row, 2);
    end
    row = '{make_nonzero(random_value(118, 136), 7, 512, 2048)};
    ensure_loaded(row[0]);
    send_row(row, 0);
    row = '{make_nonzero(random_value(118, 136), 7, 512, 2048), make_nonzero(random_value(118, 136), 7, 512, 2048)};
    send_row(row, 1);
    row = '{make_nonzero(random_value(118, 136), 7, 1023, 3), make_nonzero(random_value(118, 136), 7, 511, 1)};
    ensure_loaded(row[0]);
    send_row(row, 0);

    // columns 0 and 0xFFFF from several banks
    row = '{make_nonzero(random_value(118, 136), 0, 0, 3), make_nonzero(random_value(118, 136), 1, 0, 2),
            make_nonzero(random_value(118, 136), 2, 1022, 4), make_nonzero(random_value(118, 136), 3, 1023, 2),
            make_nonzero(random_value(118, 136), 7, 511, 2)};
    /* verilator unroll_disable */
    foreach (row[i])
      ensure_loaded(row[i]);
    send_row(row, 2);
    wait_idle("for the boundary lengths");

    // rows at the pass boundaries
    counts = '{RADIX, RADIX + 1, 2 * RADIX - 1, 2 * RADIX, 3 * RADIX - 2, 3 * RADIX - 1, MAX_ROW_NNZ};
    /* verilator unroll_disable */
    foreach (counts[i]) begin
      /* verilator unroll_disable */
      for (int layout = 0; layout < 3; layout++) begin
        row.delete();
        /* verilator unroll_disable */
        for (int k = 0; k < counts[i]; k++) begin
          row.push_back(window(random_value(118, 136), pick(0, 6), pick(1, 20), 0));
          ensure_loaded(row[k]);
        end
        send_row(row, layout);
      end
    end

    // row_nnz below the row's size
    row.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < MAX_ROW_NNZ * 5 / 8; k++) begin
      row.push_back(window(random_value(118, 136), pick(0, 6), pick(1, 12), 0));
      ensure_loaded(row[k]);
    end
    send_row(row, 2, 1);
    row = row[0:MAX_ROW_NNZ*3/8-1];
    send_row(row, 0, 0);
    wait_idle("for the boundary rows");
  endtask

  // FLOATING POINT
  localparam int FP_GROUP = 8;            // products a line of fp_rows.hex
  localparam int FP_WORDS = 2 + 2 * FP_GROUP;

  bit [15:0] fp_table [0:FP_WORDS*4096-1];
  int fp_slot = 0;

  function automatic void fp_row(bit [15:0] pairs[$], int column);
    nonzero_t row[$];
    /* verilator unroll_disable */
    for (int i = 0; i + 1 < pairs.size(); i += 2) begin
      int bank, word;
      bank = fp_slot % BANKS;
      word = (fp_slot / BANKS) % BANK_WORDS;
      fp_slot++;
      queue_refill(bank, word, {random32(), pairs[i + 1], 16'(column)});
      row.push_back(make_nonzero(pairs[i], bank, word, 1));
    end
    send_row(row, pick(0, 2));
  endfunction

  task automatic test_fp();
    int file, cases, differences;
    bit [15:0] pairs[$];
    bit [15:0] big, tiny;

    file = $fopen("tests/cases/fp_rows.hex", "r");
    if (file == 0)
      fail("tests/cases/fp_rows.hex cannot be read");
    else begin
      $fclose(file);
      $readmemh("tests/cases/fp_rows.hex", fp_table);
    end
    cases = 0;
    differences = 0;
    /* verilator unroll_disable */
    while (file != 0 && cases < 4096 && fp_table[FP_WORDS * cases] != 0) begin
      int m;
      bit [31:0] group[$];
      bit [15:0] expected;
      m = int'(fp_table[FP_WORDS * cases]);
      if (m > FP_GROUP) begin
        fail($sformatf("fp_rows.hex case %0d has m = %0d", cases, m));
        break;
      end
      pairs.delete();
      group.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < m; i++) begin
        pairs.push_back(fp_table[FP_WORDS * cases + 1 + 2 * i]);
        pairs.push_back(fp_table[FP_WORDS * cases + 2 + 2 * i]);
        group.push_back(bf16_multiply(fp_table[FP_WORDS * cases + 1 + 2 * i], fp_table[FP_WORDS * cases + 2 + 2 * i]));
      end
      expected = fp32_to_bf16(pass_sum(group));
      if (expected != fp_table[FP_WORDS * cases + FP_WORDS - 1]) begin
        differences++;
        fail($sformatf("fp_rows.hex case %0d: the table gives %h, the bench model %h", cases, fp_table[FP_WORDS * cases + FP_WORDS - 1], expected));
      end
      /* verilator unroll_disable */
      while (act_queue.size() >= 2)
        @(posedge core_clk);
      fp_row(pairs, (cases * 37) % 65536);
      cases++;
    end
    note($sformatf("fp_rows.hex: %0d cases, %0d differ from the bench model", cases, differences));
    wait_idle("for the table cases");

    // multi-pass groups in one column
    big = 16'h5F80;                       // 2^64, times 0x5F7F gives a product just below the largest FP32
    tiny = 16'h0080;                      // 2^-126
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < RADIX + 1; i++)
      pairs = {pairs, big, 16'h5F7F};
    fp_row(pairs, 100);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ / 2; i++)
      pairs = {pairs, big, 16'h5F7F};
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ / 2; i++)
      pairs = {pairs, 16'hDF80, 16'h5F7F};
    fp_row(pairs, 101);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      pairs = {pairs, (i == MAX_ROW_NNZ - 2) ? 16'h7F80 : 16'h3F80, 16'h3F80};
    fp_row(pairs, 102);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      pairs = {pairs, (i == 0) ? 16'h7FC1 : 16'h3F80, 16'h4000};
    fp_row(pairs, 103);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      pairs = {pairs, (i == 10) ? 16'h7F80 : 16'h3F80, (i == 10) ? 16'h0000 : 16'h3F80};
    fp_row(pairs, 104);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      pairs = {pairs, i[0] ? 16'h8080 : 16'h00C0, 16'h3F80};
    fp_row(pairs, 105);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ / 2; i++)
      pairs = {pairs, 16'h0001, 16'h7F00, tiny, 16'h3F00};
    fp_row(pairs, 106);
    pairs.delete();
    pairs = {16'h4980, 16'h3F80, 16'h3F80, 16'h3F80};                   // 2^20 and 1
    /* verilator unroll_disable */
    for (int i = 0; i < 2 * RADIX - 2; i++)
      pairs = {pairs, 16'h0000, 16'h3F80};
    pairs = {pairs, 16'hC980, 16'h3F80};                                 // -2^20 in the third pass
    fp_row(pairs, 107);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      pairs = {pairs, 16'h8000, 16'h3F80};
    fp_row(pairs, 108);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      pairs = {pairs, i == 7 ? 16'h0000 : 16'h8000, 16'h3F80};
    fp_row(pairs, 109);
    pairs.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++)
      pairs = {pairs, (i == 3) ? 16'h7F7F : (i == 9) ? 16'h7B40 : 16'h0000, 16'h3F80};
    fp_row(pairs, 110);
    wait_idle("for the directed floating-point rows");

    // random groups over the whole exponent range
    /* verilator unroll_disable */
    for (int r = 0; r < 80; r++) begin
      int count;
      count = pick(1, MAX_ROW_NNZ);
      pairs.delete();
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++)
        if (r < 40)
          pairs = {pairs, 16'(random32()), 16'(random32())};
        else
          pairs = {pairs, random_value(60, 190), random_value(60, 130)};
      /* verilator unroll_disable */
      while (act_queue.size() >= 2)
        @(posedge core_clk);
      fp_row(pairs, 200 + r);
    end
    wait_idle("for the random floating-point rows");
  endtask

  // REFILL RACES
  task automatic test_refill_race();
    bit [127:0] refills[$];
    int refill_at[$], taken[$];
    int act_taken;
    pending_row row;
    nonzero_t nonzeros[$];
    make_layout(0, 0, 2);

    // refill before, with and after the first beat of a row that reads the word
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++) begin
      int bank, word, offset;
      bank = i % BANKS;
      word = 100 + 3 * i;
      offset = (i < 8) ? 0 : (i < 16) ? i - 7 : 15 - i;
      nonzeros = '{make_nonzero(random_value(118, 136), bank, word, 2)};
      ensure_loaded(nonzeros[0]);
      wait_idle("before a refill race");
      wait_act_ready(100, "before a refill race");
      refills = '{new_word_beat(bank, word)};
      refill_at = '{(offset < 0) ? 1 : 1 + offset};
      row = manual_row(nonzeros);
      manual_schedule(refills, refill_at, row, (offset < 0) ? 1 - offset : 1, taken, act_taken);
      if (taken[0] - act_taken != offset)
        fail($sformatf("refill race %0d: the refill was accepted %0d cycles after the row, not %0d", i, taken[0] - act_taken, offset));
    end
    wait_idle("for the refill races");

    // reads of one bank while refills stream through its other words
    /* verilator unroll_disable */
    for (int n = 0; n < 2; n++) begin
      int bank;
      bank = (n == 0) ? 3 : 6;
      ensure_loaded(make_nonzero(16'd0, bank, 0, 576));
      wait_idle("before the bank conflicts");
      /* verilator unroll_disable */
      for (int r = 0; r < 8; r++)
        send_row('{make_nonzero(random_value(118, 136), bank, 0, 64), make_nonzero(random_value(118, 136), bank, 0, 64)}, 0);
      /* verilator unroll_disable */
      for (int w = 32; w < 288; w++)
        rewrite_word(bank, w);
      wait_idle("for the bank conflicts");
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++)
        send_row('{make_nonzero(random_value(118, 136), bank, 32 + 64 * k, 128)}, 0);
      wait_idle("reading back the refilled words");
    end

    // two refills of one word
    nonzeros = '{make_nonzero(random_value(118, 136), 5, 200, 2)};
    ensure_loaded(nonzeros[0]);
    wait_idle("before the double refills");
    wait_act_ready(100, "before the double refills");
    refills = '{new_word_beat(5, 200), new_word_beat(5, 200)};
    refill_at = '{1, 2};
    row = manual_row(nonzeros);
    manual_schedule(refills, refill_at, row, 2, taken, act_taken);
    if (taken[1] != act_taken)
      fail("double refill: the second refill and the row were not accepted together");
    wait_idle("for the double refill");
    refills = '{new_word_beat(5, 200), new_word_beat(5, 200), new_word_beat(5, 200)};
    refill_at = '{1, 2, 3};
    manual_schedule(refills, refill_at, null, 0, taken, act_taken);
    nonzeros[0].value = random_value(118, 136);
    send_row(nonzeros, 0);
    refills = '{new_word_beat(5, 200), new_word_beat(5, 200)};
    refill_at = '{1, 3};
    row = manual_row(nonzeros);
    wait_idle("for the triple refill");
    manual_schedule(refills, refill_at, row, 4, taken, act_taken);
    wait_idle("for the spaced refills");
  endtask

  // RESETS
  bit feeder_running = 1'b0;

  task automatic start_traffic(int most_nonzeros = 12, int longest = 40);
    feeding = 1;
    fork
      begin
        feeder_running = 1;
        /* verilator unroll_disable */
        while (feeding) begin
          nonzero_t row[$];
          int count;
          count = pick(0, most_nonzeros);
          /* verilator unroll_disable */
          for (int i = 0; i < count; i++)
            row.push_back(window(activation_value(), pick(0, BANKS - 1), pick(0, longest), 0, 256));
          if (chance(30))
            rewrite_free_words(1);
          /* verilator unroll_disable */
          while (feeding && act_queue.size() >= 2)
            @(posedge core_clk);
          if (feeding)
            send_row(row, pick(0, 2));
        end
        feeder_running = 0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    feeding = 0;
    /* verilator unroll_disable */
    while (feeder_running)
      @(posedge core_clk);
  endtask

  // A refill and a row that reads the refilled word are offered from the
  // moment the reset input rises, so each is taken in the first cycle its
  // ready returns.
  int first_refill_wait = 0;
  int first_act_wait = 0;

  task automatic first_access(string what, bit report = 1);
    int bank, word, refill_wait, act_wait;
    bit refill_done, act_done;
    nonzero_t nonzeros[$];
    pending_row row;
    bank = pick(0, BANKS - 1);
    word = (seam[bank] + pick(0, 255)) % BANK_WORDS;
    nonzeros = '{make_nonzero(random_value(118, 136), bank, word, 2)};
    row = manual_row(nonzeros);
    act_manual = 1;
    refill_manual = 1;
    act_valid <= 1'b1;
    act_data <= row.beats[0];
    refill_valid <= 1'b1;
    refill_data <= new_word_beat(bank, word);
    refills_queued++;
    refill_done = 0;
    act_done = 0;
    refill_wait = 0;
    act_wait = 0;
    /* verilator unroll_disable */
    while (!refill_done || !act_done) begin
      bit refill_now, act_now;
      @(posedge core_clk);
      refill_now = refill_valid && refill_ready;
      act_now = act_valid && act_ready;
      refill_done |= refill_now;
      act_done |= act_now;
      refill_wait += refill_done ? 0 : 1;
      act_wait += act_done ? 0 : 1;
      @(negedge core_clk);
      if (refill_now)
        refill_valid <= 1'b0;
      if (act_now)
        act_valid <= 1'b0;
      if (refill_wait > 40 || act_wait > 200) begin
        fail($sformatf("after the %s: refill_ready %s, act_ready %s", what,
                       refill_done ? "returned" : "still 0 after 40 cycles", act_done ? "returned" : "still 0 after 200 cycles"));
        finish_run();
      end
    end
    @(posedge core_clk);
    act_manual = 0;
    refill_manual = 0;
    first_refill_wait = refill_wait;
    first_act_wait = act_wait;
    if (report)
      note($sformatf("after the %s: refill accepted %0d cycles and row %0d cycles after the reset input rose", what, refill_wait, act_wait));
  endtask

  task automatic flood(string what);
    int start, stalled, loops;
    @(negedge core_clk);
    out_manual = 1;
    out_ready <= 1'b0;
    start = nonzeros_accepted;
    stalled = 0;
    loops = 0;
    /* verilator unroll_disable */
    while (stalled < 100 && loops < 4000) begin
      @(posedge core_clk);
      loops++;
      if (act_queue.size() < 2) begin
        nonzero_t row[$];
        /* verilator unroll_disable */
        for (int i = 0; i < RADIX; i++)
          row.push_back(window(activation_value(), pick(0, BANKS - 1), pick(8, 16), 0, 256));
        send_row(row, 0);
      end
      stalled = act_ready ? 0 : stalled + 1;
    end
    note($sformatf("%s: %0d nonzeros accepted with out_ready held at 0", what, nonzeros_accepted - start));
    if (nonzeros_accepted - start < BANKS * 4 * RADIX)
      fail($sformatf("%s: only %0d nonzeros accepted with out_ready 0, fewer than the tiles' %0d descriptor slots",
                     what, nonzeros_accepted - start, BANKS * 4 * RADIX));
  endtask

  task automatic test_reset();
    bit [7:0] value;
    make_layout(500, 900, 3);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      ensure_loaded(make_nonzero(16'd0, b, seam[b], 512));
    wait_refills();
    out_ready_percent = 70;
    act_gap_percent = 10;
    act_gap_longest = 3;

    // core reset alone
    // Rows in flight are dropped from the scoreboard, so any later beat of
    // theirs fails as an unknown tag. The readies must fall within two edges,
    // and a refill and a row offered from the release go through at once.
    start_traffic();
    wait_cycles(1500);
    stop_traffic();
    core_reset_pulse();
    first_access("core reset");
    if (rows_lost == 0)
      fail("the core reset met no row in flight");
    rewrite_uncertain();
    wait_refills();

    // ring reset alone
    // Rows in flight must still complete, and the first ring read after the
    // release must see TILE_ENABLE back at 0xFF.
    start_traffic();
    wait_cycles(600);
    set_tile_enable(8'h0F);
    wait_cycles(400);
    if (live.size() == 0)
      fail("the ring reset met no row in flight");
    ring_reset_pulse();
    repeat (2) @(posedge ring_clk);
    ring_read(7'h00, value);
    if (value != 8'hFF)
      fail($sformatf("TILE_ENABLE reads %h in the first access after the ring reset", value));
    wait_cycles(800);

    // both resets, the core one inside the ring one
    stop_traffic();
    fork
      begin
        #(20.0);
        core_reset_pulse();
        first_access("core reset within a ring reset");
      end
      begin
        ring_reset_pulse();
        repeat (2) @(posedge ring_clk);
        ring_read(7'h00, value);
        if (value != 8'hFF)
          fail($sformatf("TILE_ENABLE reads %h in the first access after the ring reset", value));
      end
    join
    if (rows_lost == 0)
      fail("the core reset within the ring reset met no row in flight");
    rewrite_uncertain();
    wait_refills();
    start_traffic();
    wait_cycles(800);
    stop_traffic();
    wait_idle("after the resets");

    // core reset with every descriptor slot taken
    // With out_ready 0 the engine must take at least every tile's slots,
    // before and after a core reset that finds them all in use. Fewer after
    // the reset would mean that some tile lost its credits.
    flood("before the core reset");
    core_reset_pulse();
    out_manual = 0;
    first_access("core reset with every descriptor slot taken");
    rewrite_uncertain();
    wait_idle("after the core reset with the slots taken");
    flood("after the core reset");
    out_manual = 0;
    wait_idle("draining the flood");

    // every tile alone, each must take and finish rows after the resets
    /* verilator unroll_disable */
    for (int t = 0; t < BANKS; t++) begin
      set_tile_enable(8'd1 << t);
      wait_act_ready(100, $sformatf("with only tile %0d enabled", t));
      /* verilator unroll_disable */
      for (int r = 0; r < 3; r++) begin
        nonzero_t row[$];
        /* verilator unroll_disable */
        for (int i = 0; i < RADIX; i++)
          row.push_back(window(activation_value(), pick(0, BANKS - 1), pick(1, 16), 0, 256));
        send_row(row, 0);
      end
      wait_idle($sformatf("with only tile %0d enabled", t));
    end
    set_tile_enable(8'hFF);
  endtask

  // CONFIGURATION RING
  task automatic expect_register(bit [6:0] address, bit [7:0] value);
    bit [7:0] got;
    ring_read(address, got);
    if (got != value)
      fail($sformatf("ring register %h reads %h, expected %h", address, got, value));
  endtask

  task automatic small_rows(int count);
    /* verilator unroll_disable */
    for (int r = 0; r < count; r++) begin
      nonzero_t row[$];
      /* verilator unroll_disable */
      for (int i = 0; i < pick(1, RADIX); i++)
        row.push_back(window(activation_value(), pick(0, BANKS - 1), pick(1, 24), 0, 64));
      send_row(row, pick(0, 2));
    end
  endtask

  task automatic test_ring();
    bit [7:0] status;
    bit [7:0] hops[$];
    nonzero_t row_beats[$];
    make_layout(0, 0, 3);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      ensure_loaded(make_nonzero(16'd0, b, 0, 128));
    wait_refills();

    // registers
    expect_register(7'h02, 8'(RADIX));
    expect_register(7'h00, 8'hFF);
    ring_read(7'h01, status);
    if (status != 8'h00)
      fail($sformatf("STATUS reads %h while idle", status));
    expect_register(7'h05, 8'h00);
    expect_register(7'h7F, 8'h00);
    set_tile_enable(8'h5A);
    expect_register(7'h00, 8'h5A);
    ring_write(7'h05, 8'h33);
    expect_register(7'h05, 8'h00);
    expect_register(7'h00, 8'h5A);

    // packets for other nodes
    hops = '{8'd1, 8'd2, 8'd7, 8'd128, 8'd255};
    /* verilator unroll_disable */
    foreach (hops[i]) begin
      ring_frame('{hops[i], 8'h00, 8'h00});
      ring_frame('{hops[i], 8'h80, 8'h77});
    end
    expect_register(7'h00, 8'h5A);

    // short and long frames
    ring_frame('{8'h00});
    ring_frame('{8'h00, 8'h00});
    expect_register(7'h00, 8'h5A);
    ring_frame('{8'h00, 8'h00, 8'h3C, 8'h11, 8'h22});
    expect_register(7'h00, 8'h3C);
    ring_frame('{8'h00, 8'h80, 8'h00, 8'h99});
    ring_frame('{8'h00, 8'h82, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    ring_frame('{8'h00, 8'h00, 8'h11, 8'h00, 8'h00, 8'h22});
    expect_register(7'h00, 8'h11);
    set_tile_enable(8'hFF);
    small_rows(16);
    wait_idle("after the ring packets");

    // TILE_ENABLE of 0 holds every row back
    ring_write(7'h00, 8'h00);
    wait_cycles(60);
    small_rows(2);
    wait_cycles(300);
    if (rows_started != rows_finished || live.size() != 0)
      fail("a row was accepted while TILE_ENABLE was 0");
    set_tile_enable(8'hFF);
    wait_idle("after TILE_ENABLE returned to 0xFF");

    // TILE_ENABLE of 0 in the middle of a row
    act_gap_percent = 100;
    act_gap_longest = 12;
    row_beats.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      row_beats.push_back(window(activation_value(), pick(0, BANKS - 1), pick(1, 24), 0, 64));
    send_row(row_beats, 2);
    wait_cycles(40);
    ring_write(7'h00, 8'h00);
    wait_cycles(150);
    if (incoming == null)
      fail("the long row was not in the middle of its beats when TILE_ENABLE fell to 0");
    set_tile_enable(8'hFF);
    wait_idle("for a row held in its middle by TILE_ENABLE 0");
    act_gap_percent = 0;

    // single tiles
    set_tile_enable(8'h20);
    small_rows(12);
    wait_idle("with only tile 5 enabled");
    set_tile_enable(8'h01);
    small_rows(12);
    wait_idle("with only tile 0 enabled");
    set_tile_enable(8'hFF);

    // a reset in each core cycle of one TILE_ENABLE crossing
    // The ring clock is aligned before each write, so that the reset start
    // also steps through the phase of ring_clk against core_clk: half cycles
    // over the whole crossing and eighths over its first twelve cycles. The
    // written 0 must be in force after a core reset, and 0xFF after a ring
    // reset.
    /* verilator unroll_disable */
    for (int step = 0; step < 176; step++) begin
      int d;
      real phase;
      d = (step < 80) ? step / 2 : (step - 80) / 8;
      phase = (step < 80) ? real'(step % 2) * core_period / 2.0 : real'((step - 80) % 8) * core_period / 8.0;
      align_ring(phase + 0.05);
      fork
        ring_write(7'h00, 8'h00);
      join_none
      @(enable_written);
      core_reset_pulse(real'(d) * core_period + 0.3);
      wait_cycles(48);
      ring_write(7'h00, 8'hFF);
      wait_act_ready(100, $sformatf("after a core reset %0d cycles into a crossing", d));
      if (step % 4 == 0) begin
        small_rows(1);
        wait_idle($sformatf("after a core reset %0d cycles into a crossing", d));
      end
    end
    /* verilator unroll_disable */
    for (int step = 0; step < 80; step++) begin
      int d;
      d = step / 2;
      align_ring(real'(step % 2) * core_period / 2.0 + 0.05);
      fork
        ring_write(7'h00, 8'h00);
      join_none
      @(enable_written);
      ring_reset_pulse(real'(d) * core_period + 0.3);
      repeat (2) @(posedge ring_clk);
      expect_register(7'h00, 8'hFF);
      wait_act_ready(200, $sformatf("after a ring reset %0d cycles into a crossing", d));
      if (step % 2 == 0) begin
        small_rows(1);
        wait_idle($sformatf("after a ring reset %0d cycles into a crossing", d));
      end
    end
    repeat (20) @(posedge ring_clk);
    ring_read(7'h01, status);
    if (status[0])
      fail("STATUS bit 0 still 1 long after the last ring reset");

    // a zero in force holds through a ring reset, then 0xFF returns
    ring_write(7'h00, 8'h00);
    wait_cycles(60);
    small_rows(1);
    ring_reset_pulse();
    wait_act_ready(200, "after a ring reset over TILE_ENABLE 0");
    wait_idle("after a ring reset over TILE_ENABLE 0");
  endtask

  // FRAMES CUT BY A RING RESET
  // Each case sends its bytes against the release of a ring reset with rows
  // in flight. The monitor expects nothing on ring_out from a cut frame, and
  // the cases check that it wrote no register and never held back the rows.
  localparam int CUT_REFUSAL_LIMIT = 100; // core cycles of act_ready 0 with a beat offered

  int cut_watch = 0;                      // number of the running watch, 0 when none runs
  int cut_watch_count = 0;
  int cut_refusal_longest = 0;
  int cut_dropped_mark = 0;
  int cut_accepted_mark = 0;

  task automatic ring_stream(bit [8:0] items[$]);
    /* verilator unroll_disable */
    foreach (items[i])
      ring_transmit.push_back(items[i]);
    ring_bytes_queued += items.size();
    /* verilator unroll_disable */
    while (ring_bytes_sent < ring_bytes_queued)
      @(posedge ring_clk);
  endtask

  task automatic cut_start(string what);
    if (live.size() == 0)
      fail($sformatf("%s: the ring reset met no row in flight", what));
    cut_dropped_mark = ring_bytes_dropped;
    cut_accepted_mark = nonzeros_accepted;
    cut_refusal_longest = 0;
    cut_watch_count++;
    cut_watch = cut_watch_count;
    fork
      begin
        int refused, own;
        refused = 0;
        own = cut_watch;
        /* verilator unroll_disable */
        while (cut_watch == own) begin
          @(posedge core_clk);
          refused = (act_valid && !act_ready) ? refused + 1 : 0;
          if (refused > cut_refusal_longest)
            cut_refusal_longest = refused;
        end
      end
    join_none
  endtask

  task automatic cut_finish(string what);
    wait_cycles(300);
    cut_watch = 0;
    if (cut_refusal_longest > CUT_REFUSAL_LIMIT)
      fail($sformatf("%s: act_ready 0 for %0d cycles with a row offered", what, cut_refusal_longest));
    if (nonzeros_accepted == cut_accepted_mark)
      fail($sformatf("%s: no row accepted from the reset on", what));
    note($sformatf("%s: %0d nonzeros accepted, act_ready 0 for at most %0d cycles with a row offered",
                   what, nonzeros_accepted - cut_accepted_mark, cut_refusal_longest));
  endtask

  task automatic cut_read_enable(string what);
    bit [7:0] value;
    if (ring_bytes_dropped == cut_dropped_mark)
      fail($sformatf("%s: no byte of the frame was under way at the third edge after the release", what));
    repeat (20) @(posedge ring_clk);
    ring_read(7'h00, value);
    if (value != 8'hFF)
      fail($sformatf("TILE_ENABLE reads %h after %s", value, what));
  endtask

  task automatic test_ring_cut();
    bit [7:0] value;
    bit [7:0] status;
    bit [8:0] items[$];
    string what;
    make_layout(500, 900, 3);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      ensure_loaded(make_nonzero(16'd0, b, seam[b], 512));
    wait_refills();
    act_gap_percent = 10;
    act_gap_longest = 3;
    start_traffic(RADIX, 16);
    wait_cycles(400);

    // frame starting in the synchronizer
    // Its bytes from the third edge on would make a write of 0 to TILE_ENABLE.
    what = "a frame that started at the second edge after a ring reset";
    cut_start(what);
    ring_reset_pulse();
    items = '{{1'b0, 8'(random32())}, {1'b1, 8'h00}, {1'b1, 8'h00}, {1'b1, 8'h00}, {1'b1, 8'h00},
              {1'b1, 8'(pick(0, 254))}, {1'b0, 8'(random32())}};
    ring_stream(items);
    cut_read_enable(what);
    cut_finish(what);

    // frame running through the reset
    // The bytes start at the first edge of the reset, and the last one would be written to TILE_ENABLE.
    what = "a frame that ran through a ring reset";
    items.delete();
    /* verilator unroll_disable */
    repeat (12)
      items.push_back({1'b1, 8'h00});
    items.push_back({1'b1, 8'(pick(0, 254))});
    items.push_back({1'b0, 8'(random32())});
    cut_start(what);
    @(posedge ring_clk);
    fork
      ring_stream(items);
      ring_reset_pulse(ring_period * 0.3);
    join
    cut_read_enable(what);
    cut_finish(what);

    // write whose hop byte meets the third edge
    what = "a write that started at the third edge after a ring reset";
    cut_start(what);
    ring_reset_pulse();
    items = '{{1'b0, 8'(random32())}, {1'b0, 8'(random32())}, {1'b1, 8'h00}, {1'b1, 8'h00}, {1'b1, 8'h5A},
              {1'b0, 8'(random32())}};
    ring_stream(items);
    repeat (20) @(posedge ring_clk);
    ring_read(7'h01, status);
    if (status[0])
      fail($sformatf("STATUS %h more than 40 ns after %s", status, what));
    ring_read(7'h00, value);
    if (value != 8'h5A)
      fail($sformatf("TILE_ENABLE reads %h after %s of 5a", value, what));
    cut_finish(what);
    set_tile_enable(8'hFF);
    wait_cycles(200);
    stop_traffic();
  endtask

  // RESETS ACROSS A TILE_ENABLE CROSSING
  // Each step starts from both resets with ring_clk aligned to core_clk, so
  // the handshake runs the same course every time and a given delay after the
  // data byte always meets the same phase. The data byte reaches the ring
  // register as a transfer starts, so that transfer still carries the old
  // value. With a loop of six ring cycles, the sweeps cover it and the next
  // transfer, which carries the written value.
  localparam int CROSSING_WRITE_AT = 5;   // ring cycles from the release to the write's first byte
  localparam int CROSSING_CORE_STEPS = 50;
  localparam int CROSSING_RING_STEPS = 52; // quarter ring cycles, so that each core-side phase is met too
  localparam real CROSSING_BOUND = 40.0;  // ns from a data byte to its value in force

  real crossing_byte = 0.0;
  int crossing_taken = 0;
  int crossing_first_taken = -1;
  int crossing_longest_wait = 0;

  task automatic crossing_start();
    wait_idle("before a crossing step");
    align_ring(0.35);
    #(ring_period * 0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_start = $realtime;
    repeat (8) @(posedge ring_clk);
    #(ring_period * 0.25);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (CROSSING_WRITE_AT) @(posedge ring_clk);
    if (!act_ready)
      fail($sformatf("act_ready still 0 %0d ring cycles after both resets", CROSSING_WRITE_AT));
    fork
      ring_write(7'h00, 8'h00);
    join_none
    @(enable_written);
    crossing_byte = $realtime;
  endtask

  // The value must be in force within the bound of a write, counted from the
  // data byte or from the end of a ring reset with its two synchronizer
  // edges, and act_ready follows it one edge later.
  task automatic crossing_enable_on(real from, real allowance, string what);
    /* verilator unroll_disable */
    while (!act_ready) begin
      @(posedge core_clk);
      if ($realtime > from + allowance + CROSSING_BOUND + 2.0 * core_period) begin
        fail($sformatf("act_ready still 0 %0.1f ns after %s", $realtime - from, what));
        break;
      end
    end
  endtask

  task automatic crossing_stays(bit level, int cycles, string what);
    /* verilator unroll_disable */
    repeat (cycles) begin
      @(posedge core_clk);
      if (act_ready != level) begin
        fail($sformatf("act_ready %0d %s", act_ready, what));
        break;
      end
    end
  endtask

  task automatic crossing_read_enable(string what);
    bit [7:0] value;
    repeat (2) @(posedge ring_clk);
    ring_read(7'h00, value);
    if (value != 8'hFF)
      fail($sformatf("TILE_ENABLE reads %h in the first ring access after %s", value, what));
  endtask

  // The write of 0 is in the ring register before the core reset ends, so no
  // crossing after the reset may turn act_ready on, whatever value the
  // handshake was carrying. A write of 0xFF then lets the row in.
  task automatic crossing_core_reset(int step);
    string what;
    what = $sformatf("a core reset %0d core cycles after the data byte", step);
    crossing_start();
    repeat (step + 1) @(posedge core_clk);
    core_reset_pulse(0.3);
    fork
      first_access(what, 0);
      begin
        crossing_stays(1'b0, 48, $sformatf("after %s, with TILE_ENABLE 0 in the ring register", what));
        fork
          ring_write(7'h00, 8'hFF);
        join_none
        @(enable_written);
        crossing_enable_on($realtime, 0.0, $sformatf("the data byte of 0xFF that followed %s", what));
      end
    join
  endtask

  // A write sent into the reset must change nothing. The core keeps its value
  // through the reset, apart from a capture already under way when the reset
  // reaches the core's synchronizer, and then takes the reset value 0xFF and
  // keeps it.
  task automatic crossing_ring_reset(int step);
    string what;
    bit held;
    real released;
    what = $sformatf("a ring reset %0d quarter ring cycles after the data byte", step);
    crossing_start();
    #(0.2 + real'(step) * ring_period / 4.0);
    ring_rst_n = 1'b0;
    ring_reset_start = $realtime;
    fork
      begin
        @(posedge ring_clk);
        ring_write(7'h00, 8'h00);
      end
      begin
        repeat (4) @(posedge core_clk);
        held = act_ready;
        /* verilator unroll_disable */
        while (!ring_rst_n) begin
          @(posedge core_clk);
          if (act_ready != held) begin
            fail($sformatf("act_ready went from %0d to %0d during %s", held, act_ready, what));
            break;
          end
        end
      end
    join_none
    repeat (8) @(posedge ring_clk);
    #(ring_period * 0.25);
    ring_rst_n = 1'b1;
    released = $realtime;
    if (ring_reset_start > crossing_byte + CROSSING_BOUND && held)
      fail($sformatf("TILE_ENABLE 0 was not in force when %0s began", what));
    if (!held) begin
      crossing_taken++;
      if (crossing_first_taken < 0)
        crossing_first_taken = step;
    end
    fork
      crossing_read_enable(what);
      first_access(what, 0);
      begin
        crossing_enable_on(released, 2.0 * ring_period, $sformatf("the end of %s", what));
        crossing_stays(1'b1, 48, $sformatf("after %s had brought TILE_ENABLE 0xFF back", what));
      end
    join
  endtask

  // Both start in the same instant. The core copy is cleared and takes no
  // value until the ring reset has ended, then the reset value comes over.
  task automatic crossing_both_resets(int step);
    string what;
    real released;
    what = $sformatf("both resets %0d core cycles after the data byte", step);
    crossing_start();
    repeat (step + 1) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_start = $realtime;
    fork
      begin
        repeat (8) @(posedge core_clk);
        #(core_period * 0.25);
        core_rst_n = 1'b1;
        fork
          first_access(what, 0);
          begin
            /* verilator unroll_disable */
            while (!ring_rst_n) begin
              @(posedge core_clk);
              if (act_ready) begin
                fail($sformatf("act_ready 1 while the ring was still in reset, after %s", what));
                break;
              end
            end
          end
        join
      end
      begin
        repeat (8) @(posedge ring_clk);
        #(ring_period * 0.25);
        ring_rst_n = 1'b1;
        released = $realtime;
        fork
          crossing_read_enable(what);
          crossing_enable_on(released, 2.0 * ring_period, $sformatf("the end of %s", what));
        join
      end
    join
  endtask

  task automatic test_reset_crossing();
    make_layout(500, 900, 3);
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      ensure_loaded(make_nonzero(16'd0, b, seam[b], 512));
    wait_refills();

    /* verilator unroll_disable */
    for (int step = 0; step < CROSSING_CORE_STEPS; step++) begin
      crossing_core_reset(step);
      if (first_act_wait > crossing_longest_wait)
        crossing_longest_wait = first_act_wait;
    end
    note($sformatf("core reset in %0d core cycles of the crossing: the row waited at most %0d cycles from the release",
                   CROSSING_CORE_STEPS, crossing_longest_wait));

    /* verilator unroll_disable */
    for (int step = 0; step < CROSSING_RING_STEPS; step++)
      crossing_ring_reset(step);
    note($sformatf("ring reset in %0d quarter ring cycles of the crossing: TILE_ENABLE 0 was in force at the reset in %0d, from step %0d on",
                   CROSSING_RING_STEPS, crossing_taken, crossing_first_taken));

    /* verilator unroll_disable */
    for (int step = 0; step < CROSSING_CORE_STEPS; step++)
      crossing_both_resets(step);
    note($sformatf("both resets in %0d core cycles of the crossing", CROSSING_CORE_STEPS));

    rewrite_uncertain();
    wait_refills();
    start_traffic();
    wait_cycles(600);
    stop_traffic();
  endtask

  // UNSORTED WEIGHT ROWS
  // Each directed case is a list of weight rows placed at the same words of
  // every bank, so that a row sent to any tile can read every bank. The model
  // must show what the case is meant to show before the row is sent.
  class unsorted_case;
    string name;
    int starts[$];
    int lengths[$];
    bit cut;                              // row cut expected
    int descent;                          // first descending entry, -1 for none, -2 for any
    int passes;                           // fewest passes expected
  endclass

  unsorted_case unsorted_cases[$];
  unsorted_case held_cases[$];            // also sent with every beat held
  unsorted_case long_case;                // long enough to be cut off by a core reset
  nonzero_t unsorted_pool[$];
  int case_word = 0;

  function automatic int place_columns(int columns[$]);
    int start;
    start = case_word;
    /* verilator unroll_disable */
    for (int b = 0; b < BANKS; b++)
      load_weight_row(b, start, columns);
    case_word += (columns.size() + 1) / 2;
    return start;
  endfunction

  // Ascending in steps of 10, with a single descent of 5 into index position
  function automatic void stepped_columns(int count, int position, output int columns[$], input int first = 100);
    columns.delete();
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++)
      columns.push_back(first + 10 * i - ((i >= position) ? 15 : 0));
  endfunction

  function automatic unsorted_case add_case(string name, int descent, bit cut = 0, int passes = 1);
    unsorted_case entry;
    entry = new;
    entry.name = name;
    entry.descent = descent;
    entry.cut = cut;
    entry.passes = passes;
    unsorted_cases.push_back(entry);
    return entry;
  endfunction

  function automatic void add_weight_row(unsorted_case entry, int start, int length);
    entry.starts.push_back(start);
    entry.lengths.push_back(length);
  endfunction

  function automatic void add_columns(unsorted_case entry, int columns[$]);
    add_weight_row(entry, place_columns(columns), columns.size());
  endfunction

  function automatic void add_position_case(int count, int position);
    unsorted_case entry;
    int columns[$];
    entry = add_case($sformatf("%0d entries, descent into entry %0d of beat %0d", count, position % 8, position / 8), position);
    stepped_columns(count, position, columns);
    add_columns(entry, columns);
    held_cases.push_back(entry);
  endfunction

  task automatic load_unsorted_cases();
    int sorted_rows[$], sorted_lengths[$], columns[$];
    int falling, falling_length;
    unsorted_case entry;

    // sorted weight rows over overlapping columns
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      random_columns(12 - 2 * i, 0, 200, columns);
      sorted_rows.push_back(place_columns(columns));
      sorted_lengths.push_back(columns.size());
    end
    columns = '{150, 160, 90, 100, 10};
    falling = place_columns(columns);
    falling_length = columns.size();

    entry = add_case("sorted, three weight rows", -1);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++)
      add_weight_row(entry, sorted_rows[i], sorted_lengths[i]);
    held_cases.push_back(entry);

    // one descent at each place in a beat, from a single weight row
    add_position_case(12, 1);
    add_position_case(12, 7);
    add_position_case(12, 8);
    add_position_case(20, 9);
    add_position_case(20, 15);
    add_position_case(20, 16);
    add_position_case(19, 18);
    add_position_case(17, 16);
    add_position_case(16, 15);
    add_position_case(16, 8);
    add_position_case(2, 1);
    long_case = add_case("64 entries, descent into entry 1 of beat 0", 1);
    stepped_columns(64, 1, columns);
    add_columns(long_case, columns);

    // whole column width
    entry = add_case("descent from 0xFFFF to 0", 2);
    add_columns(entry, '{16'h1234, 16'hFFFF, 16'h0000, 16'h0005});
    entry = add_case("descent in the lowest column bit", 2);
    add_columns(entry, '{16'h0050, 16'h0101, 16'h0100, 16'h0200});
    entry = add_case("descent in the highest column bit alone", 2);
    add_columns(entry, '{16'h8001, 16'h8002, 16'h7FFF});
    entry = add_case("0x8000 to 0x7FFF, ending at 0xFFFF", 2);
    add_columns(entry, '{16'h0001, 16'h8000, 16'h7FFF, 16'hFFFF});
    entry = add_case("sorted from column 0 to 0xFFFF", -1);
    add_columns(entry, '{16'h0000, 16'h0001, 16'h00FF, 16'h0100, 16'h7FFF, 16'h8000, 16'hFFFE, 16'hFFFF});
    entry = add_case("single entry", -1);
    add_columns(entry, '{77});

    // repeated columns
    entry = add_case("repeated column 3, 5, 5, 7", -1);
    add_columns(entry, '{3, 5, 5, 7});
    entry = add_case("repeated column across a beat boundary", -1);
    add_columns(entry, '{10, 11, 12, 13, 14, 15, 16, 17, 17, 18, 19});
    entry = add_case("one column four times", -1);
    add_columns(entry, '{4, 4, 4, 4});
    entry = add_case("repeated columns met in the tree", -1);
    add_columns(entry, '{3, 5, 5, 7});
    add_columns(entry, '{5, 6});
    add_columns(entry, '{2, 5});
    entry = add_case("repeated column after a fall, 5, 3, 5", 1);
    add_columns(entry, '{5, 3, 5});
    entry = add_case("empty row", -1, 0, 0);

    // unsorted inputs meeting in the tree
    entry = add_case("4, 2 against 2, 4", 2);
    add_columns(entry, '{4, 2});
    add_columns(entry, '{2, 4});
    entry = add_case("unsorted rows on all four inputs", -2);
    add_columns(entry, '{30, 10, 20, 10, 40});
    add_columns(entry, '{20, 10, 30});
    add_columns(entry, '{25, 15, 10, 35, 5, 45});
    add_columns(entry, '{10, 20, 10});

    // multi-pass rows
    entry = add_case("descent in pass 1 of two", -2, 0, 2);
    add_weight_row(entry, falling, falling_length);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    entry = add_case("sorted, three passes", -1, 0, 3);
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    entry = add_case("descent in pass 1 of three", -2, 0, 3);
    add_weight_row(entry, falling, falling_length);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    entry = add_case("descent in the last pass", -2, 0, 2);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    add_weight_row(entry, falling, falling_length);
    entry = add_case("repeated column in two passes", -1, 0, 2);
    add_columns(entry, '{3, 5, 5, 7});
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    entry = add_case("longest row, descent in pass 1", -2, 0, 5);
    add_weight_row(entry, falling, falling_length);
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ - 1; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);

    // cut rows
    entry = add_case("cut and unsorted", -2, 1, 5);
    add_weight_row(entry, falling, falling_length);
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    entry = add_case("cut, the dropped weight row unsorted", -1, 1, 5);
    /* verilator unroll_disable */
    for (int i = 0; i < MAX_ROW_NNZ; i++)
      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
    add_weight_row(entry, falling, falling_length);
    entry = add_case("empty weight row", -1);
    add_weight_row(entry, falling, 0);
  endtask

  // Weight rows of random kinds over few columns, so that inputs collide
  task automatic load_unsorted_pool();
    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++) begin
      int columns[$];
      int length, bank, start;
      length = pick(1, 24);
      bank = i % BANKS;
      start = 512 + (i / BANKS) * 12;
      columns.delete();
      case (i % 5)
        0: random_columns(length, 0, 96, columns);
        1: begin
          /* verilator unroll_disable */
          for (int k = 0; k < length; k++)
            columns.push_back(pick(0, 63));
          columns.sort();
        end
        2: begin
          /* verilator unroll_disable */
          for (int k = 0; k < length; k++)
            columns.push_back(pick(0, 63));
        end
        3: stepped_columns(length, pick(1, length), columns, pick(0, 40));
        default: begin
          /* verilator unroll_disable */
          for (int k = 0; k < length; k++)
            columns.push_back(pick(0, 65535));
        end
      endcase
      load_weight_row(bank, start, columns);
      unsorted_pool.push_back(make_nonzero(16'd0, bank, start, length));
    end
  endtask

  task automatic feed_pool_row();
    nonzero_t row[$];
    int count;
    count = chance(5) ? MAX_ROW_NNZ + 1 : pick(0, 10);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++)
      row.push_back(with_value(unsorted_pool[pick(0, unsorted_pool.size() - 1)]));
    feed(row, pick(0, 2));
  endtask

  function automatic void send_case(unsorted_case entry, int lane, bit report);
    nonzero_t row[$];
    row_model model;
    int descent;
    /* verilator unroll_disable */
    foreach (entry.starts[i])
      row.push_back(make_nonzero(random_value(118, 136), (lane + i) % BANKS, entry.starts[i], entry.lengths[i]));
    model = new(store);
    model.evaluate(row);
    descent = model.first_descent();
    if (model.error != entry.cut || model.passes < entry.passes || (entry.descent == -1 && descent >= 0)
        || (entry.descent == -2 && descent < 0) || (entry.descent >= 0 && descent != entry.descent))
      fail($sformatf("case '%s': the model gives cut %0d, %0d passes, first descent %s, not cut %0d, %0d passes, first descent %s",
                     entry.name, model.error, model.passes, descent_text(descent), entry.cut, entry.passes, descent_text(entry.descent)));
    if (report)
      note($sformatf("case '%s': %0d weight rows, %0d passes, %0d entries, cut %0d, first descent %s, out_error %0d expected",
                     entry.name, row.size(), model.passes, model.result.size(), model.error, descent_text(descent), model.output_error()));
    send_row(row, pick(0, 2));
  endfunction

  // ROW ORDER
  // With one tile enabled, every beat must belong to the oldest row not yet
  // finished, so rows of the tile neither interleave nor overtake each other.
  bit order_check = 1'b0;
  bit order_in_row = 1'b0;
  bit [15:0] order_tags[$];
  bit [15:0] previous_tag = 16'd0;
  bit previous_last = 1'b1;
  int interleaved = 0;                    // beats taken while another row was unfinished

  always @(posedge core_clk) begin : order_monitor
    if (out_valid && out_ready) begin
      if (out_tag != previous_tag && !previous_last)
        interleaved++;
      previous_tag = out_tag;
      previous_last = out_last;
    end
    if (order_check) begin
      if (act_valid && act_ready) begin
        if (!order_in_row)
          order_tags.push_back(act_data[97:82]);
        order_in_row = !act_data[100];
      end
      if (out_valid && out_ready) begin
        if (order_tags.size() == 0)
          fail($sformatf("tile alone: beat of tag %0d with no row open", out_tag));
        else if (out_tag != order_tags[0])
          fail($sformatf("tile alone: beat of tag %0d while tag %0d, accepted earlier, is not finished", out_tag, order_tags[0]));
        else if (out_last)
          void'(order_tags.pop_front());
      end
    end
  end

  // OUTPUT BACK-PRESSURE
  // Every beat is offered for hold cycles with out_ready 0 before it is
  // taken, so stalls fall on both sides of each descent.
  task automatic hold_beats(int hold, output int held, output int beats);
    int waited;
    held = 0;
    beats = 0;
    waited = 0;
    out_manual = 1;
    @(negedge core_clk);
    out_ready <= 1'b0;
    /* verilator unroll_disable */
    while (!idle()) begin
      @(posedge core_clk);
      if (out_valid && out_ready) begin
        beats++;
        waited = 0;
      end
      else if (out_valid) begin
        held++;
        waited++;
      end
      @(negedge core_clk);
      out_ready <= waited >= hold;
    end
    out_manual = 0;
  endtask

  task automatic test_unsorted();
    int rows_before, unsorted_before, held, beats;
    unsorted_allowed = 1;
    load_unsorted_cases();
    load_unsorted_pool();
    wait_refills();
    note($sformatf("%0d directed cases, %0d of them also with every beat held, %0d pool weight rows",
                   unsorted_cases.size(), held_cases.size(), unsorted_pool.size()));

    // each tile alone
    /* verilator unroll_disable */
    for (int lane = 0; lane < BANKS; lane++) begin
      set_tile_enable(8'd1 << lane);
      wait_act_ready(100, $sformatf("with only tile %0d enabled", lane));
      rows_before = rows_finished;
      unsorted_before = rows_unsorted;
      order_tags.delete();
      order_in_row = 0;
      order_check = 1;

      out_ready_percent = 100;
      /* verilator unroll_disable */
      foreach (unsorted_cases[k])
        send_case(unsorted_cases[k], lane, lane == 0);
      wait_idle($sformatf("for the directed cases on tile %0d", lane));

      /* verilator unroll_disable */
      foreach (held_cases[k])
        send_case(held_cases[k], lane, 0);
      hold_beats(4 + lane, held, beats);
      if (held != (4 + lane) * beats)
        fail($sformatf("tile %0d: %0d beats held %0d cycles in all, not %0d each", lane, beats, held, 4 + lane));

      out_ready_percent = pick(30, 90);
      /* verilator unroll_disable */
      for (int r = 0; r < 12; r++)
        feed_pool_row();
      wait_idle($sformatf("for the pool rows on tile %0d", lane));
      order_check = 0;
      if (order_tags.size() != 0)
        fail($sformatf("tile %0d: %0d rows accepted but not finished", lane, order_tags.size()));
      note($sformatf("tile %0d alone: %0d rows in the order accepted, %0d of them with out_error 1 from their column order, %0d beats held %0d cycles each",
                     lane, rows_finished - rows_before, rows_unsorted - unsorted_before, beats, 4 + lane));
    end

    // core reset with a descent already in the collector
    // The row is longer than the collector holds with out_ready 0, so the
    // reset falls between its entries. The rows that the same tile sends
    // after the reset must not inherit its flag.
    set_tile_enable(8'h01);
    wait_act_ready(100, "before the core reset");
    send_case(long_case, 0, 0);
    out_manual = 1;
    @(negedge core_clk);
    out_ready <= 1'b0;
    /* verilator unroll_disable */
    while (!out_valid)
      @(posedge core_clk);
    core_reset_pulse();
    out_manual = 0;
    first_access("core reset with a descent in the collector");
    if (rows_lost == 0)
      fail("the core reset met no row in flight");
    rewrite_uncertain();
    wait_refills();
    rows_before = rows_finished;
    send_case(held_cases[0], 0, 0);
    wait_idle("after the core reset");
    note($sformatf("core reset with a descent in tile 0's lane: %0d rows after it checked", rows_finished - rows_before));

    // all tiles, rows interleaved at the output
    set_tile_enable(8'hFF);
    rows_before = rows_finished;
    unsorted_before = rows_unsorted;
    interleaved = 0;
    act_gap_percent = 20;
    act_gap_longest = 3;
    feeding = 1;
    fork
      /* verilator unroll_disable */
      while (feeding || act_queue.size() > 0 || live.size() > 0) begin
        out_ready_percent = pick(20, 100);
        wait_cycles(pick(20, 120));
      end
    join_none
    /* verilator unroll_disable */
    foreach (unsorted_cases[k])
      send_case(unsorted_cases[k], k, 0);
    /* verilator unroll_disable */
    for (int r = 0; r < 48; r++)
      feed_pool_row();
    feeding = 0;
    wait_idle("for the rows on all tiles");
    out_ready_percent = 100;
    if (interleaved == 0)
      fail("all tiles: the beats of rows from different tiles never interleaved");
    note($sformatf("all tiles: %0d rows, %0d of them with out_error 1 from their column order, %0d beats taken while another row was unfinished",
                   rows_finished - rows_before, rows_unsorted - unsorted_before, interleaved));
  endtask

  // RUN
  initial begin : run
    int unsigned seed;
    real ring_phase;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    ring_phase = ring_period * real'(pick(1, 99)) / 100.0;
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < BANK_WORDS; w++) begin
        readers[b][w] = 0;
        loaded[b][w] = 0;
        word_columns[b][w] = 0;
      end
    note($sformatf("test %s, seed %0d, core_clk %0.4f ns, ring_clk %0.1f ns", test_name, seed, core_period, ring_period));

    // A two-state netlist starts from random register values, and the design's own
    // assertions would judge them before the power-up reset reaches the tiles, so they
    // are held off until the engine first comes out of reset.
    $assertoff;

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          ring_clk = ~ring_clk;
          if (!ring_clk && ring_stretch > 0.0) begin
            #(ring_stretch);
            ring_stretch = 0.0;
          end
        end
      end
      begin
        #(200_000.0);
        fail("watchdog: the run did not finish within 200 us");
        finish_run();
      end
      // With +verilator+rand+reset+2 every register and memory starts at
      // random. Output registers still hold their start values before the
      // first edge, so a run that asked for a random start fails if it did
      // not get one.
      begin
        #(0.1);
        if ($test$plusargs("verilator+rand+reset+2")) begin
          if (out_data == '0 && out_tag == '0 && ring_out_data == '0)
            fail("random start asked for, but the output registers start at 0");
          else
            note($sformatf("random start: out_tag %h, ring_out_data %h before the first edge", out_tag, ring_out_data));
        end
      end
    join_none

    // power-up reset, both at their minimum length
    fork
      begin
        repeat (8) @(posedge core_clk);
        #(core_period * 0.25);
        core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #(ring_period * 0.25);
        ring_rst_n = 1'b1;
      end
    join
    wait_act_ready(200, "after the power-up reset");
    $asserton;

    case (test_name)
      "workload": test_workload(0);
      "workload_refill": test_workload(1);
      "multipass": test_multipass();
      "disjoint": test_disjoint();
      "random": test_random();
      "boundary": test_boundary();
      "fp": test_fp();
      "refill_race": test_refill_race();
      "reset": test_reset();
      // the sign-off list is full, so the ring run goes on with the cut frames
      "ring": begin
        test_ring();
        test_ring_cut();
      end
      "ring_cut": test_ring_cut();
      "reset_crossing": test_reset_crossing();
      "unsorted": test_unsorted();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("at the end of the run");
    note($sformatf("%0d rows checked, %0d refills", rows_finished, refills_accepted));
    finish_run();
  end

endmodule
