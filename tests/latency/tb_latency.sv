`timescale 1ps/1ps
module tb_latency;
  import srm_pkg::*;

  localparam int CORE_HALF = 533;
  localparam int RING_HALF = 2000;
  localparam int SRAMS = 4;
  localparam int ROW_TIMEOUT = 400;

  // PORTS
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
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [33:0]  scan_out;

  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #700;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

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
    .out_ready      (1'b1),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (34'd0),
    .scan_out       (scan_out)
  );

  // PROBES
  logic [TILES-1:0]            request_valid;
  logic [TILES-1:0][2:0]       request_bank;
  logic [TILES-1:0]            queue_write;
  logic [TILES-1:0][SRAMS-1:0] sram_write;

`define SRAM_WRITE(t, k) (dut.u_tile_``t``.u_bank.u_bank_sram_``k``.u_macro.ce_in & dut.u_tile_``t``.u_bank.u_bank_sram_``k``.u_macro.we_in)

`define PROBE_TILE(t) \
  assign request_valid[t] = dut.u_tile_``t``.req_valid; \
  assign request_bank[t] = dut.u_tile_``t``.req_data[16:14]; \
  assign queue_write[t] = dut.u_tile_``t``.u_fetcher.u_queue_rf.u_macro.wen_in; \
  assign sram_write[t] = {`SRAM_WRITE(t, 3), `SRAM_WRITE(t, 2), `SRAM_WRITE(t, 1), `SRAM_WRITE(t, 0)};

  `PROBE_TILE(0)
  `PROBE_TILE(1)
  `PROBE_TILE(2)
  `PROBE_TILE(3)
  `PROBE_TILE(4)
  `PROBE_TILE(5)
  `PROBE_TILE(6)
  `PROBE_TILE(7)

  // EDGE COUNT
  // Probes are sampled at the falling edge, so a register seen there was loaded at the last rising edge and
  // a macro enable seen there is taken at the next one.
  int edge_count = 0;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  // RESULTS
  int fetch_bound = 9;
  int refill_bound = 5;
  int fetch_cycles [TILES][TILES];
  int refill_cycles [TILES][SRAMS];
  int request_edge [TILES];
  int requests [TILES];
  int queue_writes [TILES];
  int refill_edge;
  int expected_tile;
  int expected_bank;
  int errors = 0;

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int bank = 0; bank < TILES; bank++) begin
        fetch_cycles[tile][bank] = -1;
      end
      for (int sram = 0; sram < SRAMS; sram++) begin
        refill_cycles[tile][sram] = -1;
      end
      requests[tile] = 0;
      queue_writes[tile] = 0;
    end
    expected_tile = -1;
    expected_bank = -1;
  end

  // FETCH MONITOR
  always @(negedge core_clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (request_valid[tile]) begin
        requests[tile]++;
        request_edge[tile] = edge_count;
        if (tile != expected_tile || int'(request_bank[tile]) != expected_bank) begin
          $display("ERROR edge %0d: tile %0d requested bank %0d, expected tile %0d bank %0d",
                   edge_count, tile, request_bank[tile], expected_tile, expected_bank);
          errors++;
        end
      end
      if (queue_write[tile]) begin
        queue_writes[tile]++;
        if (tile == expected_tile && requests[tile] == 1) begin
          fetch_cycles[tile][expected_bank] = edge_count + 1 - request_edge[tile];
        end
      end
    end
  end

  // REFILL MONITOR
  always @(negedge core_clk) begin
    for (int bank = 0; bank < TILES; bank++) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (sram_write[bank][sram]) begin
          refill_cycles[bank][sram] = edge_count + 1 - refill_edge;
        end
      end
    end
  end

  // WEIGHT WORDS
  function automatic logic [9:0] word_of(input int bank, input int sram);
    return 10'(sram * 256 + bank * 16 + sram);
  endfunction

  function automatic logic [15:0] column_of(input int bank, input int sram);
    return 16'(bank * 64 + sram * 8);
  endfunction

  // STIMULUS
  task automatic refill(input int bank, input int sram);
    @(negedge core_clk);
    refill_valid = 1'b1;
    refill_data = '0;
    refill_data[15:0] = column_of(bank, sram);
    refill_data[31:16] = 16'h3F80;
    refill_data[47:32] = column_of(bank, sram) + 16'd1;
    refill_data[63:48] = 16'h4000;
    refill_data[REFILL_WORD_LSB +: 10] = word_of(bank, sram);
    refill_data[REFILL_BANK_LSB +: 3] = 3'(bank);
    while (!refill_ready) begin
      @(negedge core_clk);
    end
    refill_edge = edge_count + 1;
    @(negedge core_clk);
    refill_valid = 1'b0;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [7:0] value);
    logic [7:0] packet [3];
    packet[0] = 8'd0;
    packet[1] = {1'b0, address};
    packet[2] = value;
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = packet[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic enable_only(input int tile);
    int waited;
    ring_write(7'h00, 8'(1 << tile));
    waited = 0;
    while (dut.u_ring.tile_enable != 8'(1 << tile) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (dut.u_ring.tile_enable != 8'(1 << tile)) begin
      $display("ERROR: TILE_ENABLE 0x%02x did not reach the core domain", 8'(1 << tile));
      errors++;
    end
  endtask

  task automatic fetch(input int tile, input int bank);
    int sram;
    int waited;
    logic [15:0] tag;
    logic [15:0] column;

    sram = (tile + bank) % SRAMS;
    tag = 16'(tile * 16 + bank);
    column = column_of(bank, sram);
    expected_tile = tile;
    expected_bank = bank;
    for (int t = 0; t < TILES; t++) begin
      requests[t] = 0;
      queue_writes[t] = 0;
    end

    // One nonzero of 1.0 selecting a two-nonzero weight row (one word).
    @(negedge core_clk);
    act_valid = 1'b1;
    act_data = '0;
    act_data[NZ_VALUE_LSB +: 16] = 16'h3F80;
    act_data[NZ_BANK_LSB +: 3] = 3'(bank);
    act_data[NZ_START_LSB +: 10] = word_of(bank, sram);
    act_data[NZ_LENGTH_LSB +: LENGTH_W] = 12'd2;
    act_data[ACT_TAG_LSB +: 16] = tag;
    act_data[ACT_COUNT_LSB +: 2] = 2'd1;
    act_data[ACT_LAST] = 1'b1;
    act_data[ACT_ROW_NNZ_LSB +: 6] = 6'd1;
    while (!act_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    act_valid = 1'b0;

    waited = 0;
    while (!(out_valid && out_last) && waited < ROW_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!(out_valid && out_last)) begin
      $display("ERROR: row of tile %0d bank %0d gave no output", tile, bank);
      errors++;
    end else if (out_tag != tag || out_count != 4'd2 || out_error
                 || out_data[63:0] != {16'h4000, column + 16'd1, 16'h3F80, column}) begin
      $display("ERROR: row of tile %0d bank %0d: tag 0x%04x count %0d error %0d data 0x%016x",
               tile, bank, out_tag, out_count, out_error, out_data[63:0]);
      errors++;
    end
    repeat (4) @(negedge core_clk);

    if (requests[tile] != 1 || queue_writes[tile] != 1) begin
      $display("ERROR: tile %0d bank %0d: %0d requests and %0d queue writes, expected one each",
               tile, bank, requests[tile], queue_writes[tile]);
      errors++;
      fetch_cycles[tile][bank] = -1;
    end
  endtask

  // SEQUENCE
  initial begin
    int fetch_max;
    int refill_max;
    int fetch_min;
    int passed;
    int failed;
    int bank_max;

    void'($value$plusargs("fetch_bound=%d", fetch_bound));
    void'($value$plusargs("refill_bound=%d", refill_bound));

    // Both resets for 8 edges of the slower ring_clk.
    repeat (9) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    while (!act_ready || !refill_ready) begin
      @(negedge core_clk);
    end

    for (int bank = 0; bank < TILES; bank++) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        refill(bank, sram);
      end
    end

    for (int tile = 0; tile < TILES; tile++) begin
      enable_only(tile);
      for (int bank = 0; bank < TILES; bank++) begin
        fetch(tile, bank);
      end
    end

    // REPORT
    passed = 0;
    failed = 0;
    fetch_max = 0;
    fetch_min = 1 << 30;
    $display("fetch latency, request register to queue register file write (core_clk cycles)");
    $display("  tile  bank  cycles");
    for (int tile = 0; tile < TILES; tile++) begin
      for (int bank = 0; bank < TILES; bank++) begin
        if (fetch_cycles[tile][bank] < 0) begin
          $display("  %4d  %4d  not measured", tile, bank);
          failed++;
        end else begin
          $display("  %4d  %4d  %6d", tile, bank, fetch_cycles[tile][bank]);
          fetch_max = (fetch_cycles[tile][bank] > fetch_max) ? fetch_cycles[tile][bank] : fetch_max;
          fetch_min = (fetch_cycles[tile][bank] < fetch_min) ? fetch_cycles[tile][bank] : fetch_min;
          if (fetch_cycles[tile][bank] > fetch_bound) begin
            failed++;
          end else begin
            passed++;
          end
        end
      end
    end

    refill_max = 0;
    $display("refill latency, west input register to SRAM write (core_clk cycles)");
    $display("  bank  sram  cycles");
    for (int bank = 0; bank < TILES; bank++) begin
      bank_max = -1;
      for (int sram = 0; sram < SRAMS; sram++) begin
        if (refill_cycles[bank][sram] < 0) begin
          $display("  %4d  %4d  not measured", bank, sram);
          bank_max = 1 << 30;
        end else begin
          $display("  %4d  %4d  %6d", bank, sram, refill_cycles[bank][sram]);
          bank_max = (refill_cycles[bank][sram] > bank_max) ? refill_cycles[bank][sram] : bank_max;
        end
      end
      if (bank_max > refill_bound) begin
        failed++;
      end else begin
        passed++;
      end
      if (bank_max < (1 << 30)) begin
        refill_max = (bank_max > refill_max) ? bank_max : refill_max;
      end
    end

    $display("fetch bound %0d, refill bound %0d, fetch minimum %0d", fetch_bound, refill_bound, fetch_min);
    $display("FIGURE fetch_latency_max %0d", fetch_max);
    $display("FIGURE refill_latency_max %0d", refill_max);
    $display("latency: %0d passed, %0d failed", passed, failed + errors);
    if (failed + errors != 0) begin
      $display("LATENCY FAIL");
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("ERROR: watchdog expired");
    $fatal(1);
  end

endmodule
