// Unit testbench of srm_merger against vectors from merger_vectors.py.
`timescale 1ns/1ps

module tb_merger;
  import srm_pkg::*;

  localparam int MAX_PASSES = 1024;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_RESULTS = 32768;
  localparam int FETCH_LATENCY = 7;
  localparam int QUEUE_SLOTS = QUEUE_WORDS;
  localparam int WATCHDOG = 400000;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic reset;

  always #0.5333 clk = ~clk;

  logic [RADIX-1:0]      queue_valid;
  logic [RADIX-1:0]      queue_pair;
  logic [RADIX-1:0]      queue_last;
  logic                  queue_pop;
  logic [QUEUE_ID_W-1:0] queue_pop_id;
  logic [63:0]           queue_read_data;
  logic                  pass_valid;
  logic                  pass_ready;
  logic [PASS_W-1:0]     pass_data;
  logic                  pass_done;
  logic [9:0]            pass_count;
  logic                  result_valid;
  logic                  result_ready;
  logic [RES_W-1:0]      result_data;

  srm_merger dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .queue_valid     (queue_valid),
    .queue_pair      (queue_pair),
    .queue_last      (queue_last),
    .queue_pop       (queue_pop),
    .queue_pop_id    (queue_pop_id),
    .queue_read_data (queue_read_data),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_data       (pass_data),
    .pass_done       (pass_done),
    .pass_count      (pass_count),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data)
  );

  // VECTORS
  logic [31:0]  meta [4];
  logic [255:0] pass_vector [MAX_PASSES];
  logic [87:0]  word_vector [MAX_WORDS];
  logic [67:0]  result_vector [MAX_RESULTS];
  logic [11:0]  count_vector [MAX_PASSES];

  int pass_total;
  int word_total;
  int result_total;
  int entry_total;
  int queue_words [16][$];   // indexed by queue, sized for any radix

  // SETTINGS
  int gap_percent;     // chance that a queue word or a pass record is held back in a cycle
  int ready_percent;   // chance that result_ready is 1 in a cycle
  int throughput;      // least entries per 1000 cycles, 0 to skip the measurement

  // MODEL STATE
  int cycle;
  int errors;
  int passes_sent;
  int passes_done;
  int results_seen;
  int entries_popped;
  int window_start;
  int window_end;
  int pass_send_time [MAX_PASSES];
  int word_pop_time [MAX_WORDS];
  int head [RADIX];
  int written [RADIX];

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "missing +vectors=DIRECTORY");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 30;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("throughput=%d", throughput)) begin
      throughput = 0;
    end
    $readmemh({directory, "/meta.hex"}, meta);
    pass_total = int'(meta[0]);
    word_total = int'(meta[1]);
    result_total = int'(meta[2]);
    entry_total = int'(meta[3]);
    $readmemh({directory, "/passes.hex"}, pass_vector, 0, pass_total - 1);
    $readmemh({directory, "/words.hex"}, word_vector, 0, word_total - 1);
    $readmemh({directory, "/results.hex"}, result_vector, 0, result_total - 1);
    $readmemh({directory, "/counts.hex"}, count_vector, 0, pass_total - 1);
    for (int index = 0; index < word_total; index++) begin
      int queue;
      queue = int'(word_vector[index][85:82]);
      if (queue >= RADIX) begin
        $fatal(1, "word %0d names queue %0d", index, queue);
      end
      queue_words[queue].push_back(index);
    end
    $display("vectors %s: %0d passes, %0d words, %0d results, %0d entries",
             directory, pass_total, word_total, result_total, entry_total);
  end

  // STIMULUS AND CHECKS
  initial begin
    reset = 1'b1;
    queue_valid = '0;
    queue_pair = '0;
    queue_last = '0;
    queue_read_data = '0;
    pass_valid = 1'b0;
    pass_data = '0;
    result_ready = 1'b0;
    cycle = 0;
    errors = 0;
    passes_sent = 0;
    passes_done = 0;
    results_seen = 0;
    entries_popped = 0;
    window_start = -1;
    window_end = -1;
    for (int queue = 0; queue < RADIX; queue++) begin
      head[queue] = 0;
      written[queue] = 0;
    end
    repeat (10) @(posedge clk);
    #0.1;
    reset = 1'b0;

    while (!(results_seen == result_total && passes_done == pass_total) && cycle < WATCHDOG) begin
      @(posedge clk);
      sample();
      cycle++;
      // Inputs change a little after the edge so that gated registers in the DUT cannot see them early.
      #0.1;
      step();
    end

    repeat (50) begin
      @(posedge clk);
      if (result_valid) begin
        fail("result after the last expected one");
      end
      if (pass_done) begin
        fail("pass_done after the last pass");
      end
    end

    for (int queue = 0; queue < RADIX; queue++) begin
      if (head[queue] != queue_words[queue].size()) begin
        fail($sformatf("queue %0d popped %0d of %0d words", queue, head[queue], queue_words[queue].size()));
      end
    end
    if (cycle >= WATCHDOG) begin
      fail($sformatf("watchdog: %0d of %0d results, %0d of %0d passes done",
                     results_seen, result_total, passes_done, pass_total));
    end
    if (throughput > 0) begin
      int rate;
      rate = (entry_total * 8 / 10) * 1000 / (window_end - window_start);
      $display("FIGURE entries_per_kcycle %0d", rate);
      if (rate < throughput) begin
        fail($sformatf("throughput %0d entries per 1000 cycles, below %0d", rate, throughput));
      end
    end
    $display("%0d results and %0d passes checked in %0d cycles, %0d errors",
             results_seen, passes_done, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
      $display("BENCH PASS");
    end else begin
      $display("FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

  // OUTPUTS AT THE EDGE
  logic                  seen_pass_valid;
  logic                  seen_pass_ready;
  logic                  seen_queue_pop;
  logic [QUEUE_ID_W-1:0] seen_queue_pop_id;
  logic [RADIX-1:0]      seen_queue_valid;
  logic                  seen_result_valid;
  logic                  seen_result_ready;
  logic [RES_W-1:0]      seen_result_data;
  logic                  seen_pass_done;
  logic [9:0]            seen_pass_count;

  task automatic sample();
    seen_pass_valid = pass_valid;
    seen_pass_ready = pass_ready;
    seen_queue_pop = queue_pop;
    seen_queue_pop_id = queue_pop_id;
    seen_queue_valid = queue_valid;
    seen_result_valid = result_valid;
    seen_result_ready = result_ready;
    seen_result_data = result_data;
    seen_pass_done = pass_done;
    seen_pass_count = pass_count;
  endtask

  task automatic step();
    // outcome of the cycle that just ended
    if (seen_pass_valid && seen_pass_ready) begin
      pass_send_time[passes_sent] = cycle;
      passes_sent++;
    end

    if (seen_queue_pop) begin
      int queue;
      int word;
      queue = int'(seen_queue_pop_id);
      if (queue >= RADIX || !seen_queue_valid[queue]) begin
        fail($sformatf("pop of queue %0d without a valid head", queue));
        queue_read_data <= {$urandom, $urandom};
      end else begin
        word = queue_words[queue][head[queue]];
        word_pop_time[word] = cycle;
        queue_read_data <= word_vector[word][63:0];
        head[queue]++;
        entries_popped += word_vector[word][65] ? 2 : 1;
        if (window_start < 0 && entries_popped >= entry_total / 10) begin
          window_start = cycle;
        end
        if (window_end < 0 && entries_popped >= entry_total * 9 / 10) begin
          window_end = cycle;
        end
      end
    end else begin
      queue_read_data <= {$urandom, $urandom};
    end

    if (seen_result_valid && seen_result_ready) begin
      if (results_seen >= result_total) begin
        fail("unexpected result");
      end else begin
        logic [67:0] expected;
        logic [RES_W-1:0] mask;
        expected = result_vector[results_seen];
        mask = expected[67] ? {{(RES_W - 48){1'b1}}, 48'd0} : '1;
        if ((seen_result_data & mask) != (expected[RES_W-1:0] & mask)) begin
          fail($sformatf("result %0d: got %017x, expected %017x", results_seen, seen_result_data,
                         expected[RES_W-1:0]));
        end
      end
      results_seen++;
    end

    if (seen_pass_done) begin
      if (passes_done >= pass_total) begin
        fail("unexpected pass_done");
      end else if (seen_pass_count != count_vector[passes_done][9:0]) begin
        fail($sformatf("pass %0d: count %0d, expected %0d", passes_done, seen_pass_count,
                       count_vector[passes_done]));
      end
      passes_done++;
    end

    // each partial-row SRAM is read or written in a cycle, never both
    if ((dut.write_0 && dut.partial_read[0]) || (dut.write_1 && dut.partial_read[1])) begin
      fail("partial-row SRAM read and written in one cycle");
    end

    // fetcher model: a slot is refilled one fetch latency after its request could issue
    for (int queue = 0; queue < RADIX; queue++) begin
      if (written[queue] < queue_words[queue].size()) begin
        int word;
        int pass_index;
        bit ready;
        word = queue_words[queue][written[queue]];
        pass_index = int'(word_vector[word][81:66]);
        ready = pass_index < passes_sent && cycle >= pass_send_time[pass_index] + FETCH_LATENCY;
        if (written[queue] >= QUEUE_SLOTS) begin
          int older;
          older = queue_words[queue][written[queue] - QUEUE_SLOTS];
          ready = ready && head[queue] > written[queue] - QUEUE_SLOTS
                  && cycle >= word_pop_time[older] + FETCH_LATENCY;
        end
        if (ready && !chance(gap_percent)) begin
          written[queue]++;
        end
      end
    end

    for (int queue = 0; queue < RADIX; queue++) begin
      if (head[queue] < written[queue]) begin
        int word;
        word = queue_words[queue][head[queue]];
        queue_valid[queue] <= 1'b1;
        queue_pair[queue] <= word_vector[word][65];
        queue_last[queue] <= word_vector[word][64];
      end else begin
        queue_valid[queue] <= 1'b0;
        queue_pair[queue] <= 1'($urandom);
        queue_last[queue] <= 1'($urandom);
      end
    end

    // sequencer model: a record is held once offered, and a later pass that reads the partial row
    // waits for pass_done of the one before
    if (!(seen_pass_valid && !seen_pass_ready)) begin
      if (passes_sent < pass_total
          && passes_done >= int'(pass_vector[passes_sent][PASS_W+15:PASS_W])
          && !chance(gap_percent)) begin
        pass_valid <= 1'b1;
        pass_data <= pass_vector[passes_sent][PASS_W-1:0];
      end else begin
        pass_valid <= 1'b0;
        pass_data <= {PASS_W{1'b1}};
      end
    end

    result_ready <= chance(ready_percent);
  endtask

endmodule
