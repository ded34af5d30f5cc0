`timescale 1ps/1ps
module tb_xcheck;

  localparam int CORE_HALF = 533;
  localparam int RING_HALF = 2000;
  localparam int TILES = 8;
  localparam int IDLE_CYCLES = 100;
  localparam int READY_TIMEOUT = 50;
  localparam int TRAFFIC_TIMEOUT = 200;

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
  logic         out_ready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic         scan_en = 1'b0;
  logic [33:0]  scan_in = '0;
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
    .out_ready      (out_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESETS
  // Each reset is released between two rising edges of its own clock, after exactly reset_edges of them
  // (release=apart), or both together after reset_edges rising edges of the slower ring_clk (release=together).
  int reset_edges = 8;
  string release_mode = "apart";
  int core_edges = 0;
  int ring_edges = 0;
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges = core_edges + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges = ring_edges + 1;
    end
  end

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    void'($value$plusargs("release=%s", release_mode));
    if (release_mode == "together") begin
      wait (ring_edges == reset_edges);
      @(negedge ring_clk);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      core_checking = 1'b1;
      ring_checking = 1'b1;
    end else begin
      fork
        begin
          wait (core_edges == reset_edges);
          @(negedge core_clk);
          core_rst_n = 1'b1;
          core_checking = 1'b1;
        end
        begin
          wait (ring_edges == reset_edges);
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
          ring_checking = 1'b1;
        end
      join
    end
  end

  // UNKNOWN CHECKS
  localparam int CONTROLS = 11;
  localparam int DATA = 4;

  string control_name [CONTROLS] = '{"act_ready", "refill_ready", "out_valid", "out_last", "out_error",
                                     "out_count", "ring_out_frame", "disp_credit", "req_valid",
                                     "res_valid", "bank_rsp_valid"};
  string data_name [DATA] = '{"out_data", "out_tag", "ring_out_data", "scan_out"};
  int control_misses [CONTROLS];
  int data_misses [DATA];
  int core_checks = 0;
  int ring_checks = 0;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      control_misses[i] = 0;
    end
    for (int i = 0; i < DATA; i++) begin
      data_misses[i] = 0;
    end
  end

  task automatic check_control(input int index, input logic unknown);
    if (unknown) begin
      if (control_misses[index] == 0) begin
        $display("ERROR at %0t ps: %s is unknown", $time, control_name[index]);
      end
      control_misses[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      check_control(0, $isunknown(act_ready));
      check_control(1, $isunknown(refill_ready));
      check_control(2, $isunknown(out_valid));
      check_control(3, $isunknown(out_last));
      check_control(4, $isunknown(out_error));
      check_control(5, $isunknown(out_count));
      check_control(7, $isunknown(dut.disp_credit));
      check_control(8, $isunknown(dut.req_valid));
      check_control(9, $isunknown(dut.res_valid));
      check_control(10, $isunknown(dut.bank_rsp_valid));
      data_misses[0] += $isunknown(out_data);
      data_misses[1] += $isunknown(out_tag);
      data_misses[3] += $isunknown(scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      check_control(6, $isunknown(ring_out_frame));
      data_misses[2] += $isunknown(ring_out_data);
    end
  end

  // STIMULUS
  int stalls = 0;

  task automatic wait_ready(input logic activation);
    int waited;
    waited = 0;
    while ((activation ? act_ready : refill_ready) !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if ((activation ? act_ready : refill_ready) !== 1'b1) begin
      $display("ERROR at %0t ps: %s beat not accepted", $time, activation ? "activation" : "refill");
      stalls++;
    end
  endtask

  task automatic refill(input logic [2:0] bank, input logic [9:0] word, input logic [15:0] column0,
                        input logic [15:0] column1);
    @(negedge core_clk);
    refill_valid = 1'b1;
    refill_data = '0;
    refill_data[15:0] = column0;
    refill_data[31:16] = 16'h3F80;
    refill_data[47:32] = column1;
    refill_data[63:48] = 16'h4000;
    refill_data[73:64] = word;
    refill_data[76:74] = bank;
    wait_ready(1'b0);
    @(negedge core_clk);
    refill_valid = 1'b0;
  endtask

  function automatic logic [40:0] nonzero(input logic [15:0] value, input logic [2:0] bank,
                                          input logic [9:0] start, input logic [11:0] length);
    return {length, start, bank, value};
  endfunction

  task automatic send_row(input logic [81:0] nonzeros, input logic [15:0] tag, input logic [1:0] count);
    @(negedge core_clk);
    act_valid = 1'b1;
    act_data = '0;
    act_data[81:0] = nonzeros;
    act_data[97:82] = tag;
    act_data[99:98] = count;
    act_data[100] = 1'b1;
    act_data[106:101] = 6'(count);
    wait_ready(1'b1);
    @(negedge core_clk);
    act_valid = 1'b0;
  endtask

  // ROW RESULTS
  int rows_done = 0;
  int row_errors = 0;

  localparam logic [15:0] CROSSING_TAG = 16'h0100;
  int crossing_rows = 0;

  function automatic logic [15:0] crossing_column(input int id, input int index);
    return 16'h1000 + 16'(2 * id + index);
  endfunction

  always @(negedge core_clk) begin
    if (core_checking && out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
      if (out_tag >= CROSSING_TAG) begin
        crossing_rows++;
        if (out_count !== 4'd2 || out_error !== 1'b0
            || out_data[31:0] !== {16'h3F80, crossing_column(int'(out_tag - CROSSING_TAG), 0)}
            || out_data[63:32] !== {16'h4000, crossing_column(int'(out_tag - CROSSING_TAG), 1)}) begin
          $display("ERROR at %0t ps: row with tag %h: count %0d error %0d entries %h %h", $time, out_tag, out_count,
                   out_error, out_data[31:0], out_data[63:32]);
          row_errors++;
        end
      end else begin
        rows_done++;
        if (!((out_tag === 16'd1 && out_count === 4'd4) || (out_tag === 16'd2 && out_count === 4'd2))
            || out_error !== 1'b0) begin
          $display("ERROR at %0t ps: last beat with tag %0d count %0d error %0d", $time, out_tag, out_count, out_error);
          row_errors++;
        end
      end
    end
  end

  // RESETS IN EACH PHASE OF A TILE_ENABLE TRANSFER
  // With +crossing, a write of 0 is timed so that its data byte reaches the ring register on the edge that
  // starts a transfer. That transfer still carries the old value 0xFF and the next one carries 0. Each reset
  // alone and both together then start in each phase of either transfer, found from the handshake's own
  // registers. After the reset the core must hold the value that the interface note gives, and a refill and a
  // row offered from the release must go through.
  localparam int CROSSING_KINDS = 3;
  localparam int PHASES = 8;
  localparam int OFFER_TIMEOUT = 200;

  string kind_name [CROSSING_KINDS] = '{"a core reset", "a ring reset", "both resets"};
  string transfer_name [2] = '{"old", "written"};
  string phase_name [PHASES] = '{"acknowledge drop seen", "request raised", "request seen on core_clk",
                                 "acknowledge raised", "acknowledge seen on ring_clk", "request dropped",
                                 "request drop seen on core_clk", "acknowledge dropped"};
  int phase_hits [2][CROSSING_KINDS][PHASES];
  int crossing_errors = 0;
  time written_at = 0;

  function automatic int handshake_phase();
    case ({dut.u_ring.request, dut.u_ring.request_sync, dut.u_ring.acknowledge, dut.u_ring.acknowledge_sync})
      4'b0000: return 0;
      4'b1000: return 1;
      4'b1100: return 2;
      4'b1110: return 3;
      4'b1111: return 4;
      4'b0111: return 5;
      4'b0011: return 6;
      4'b0001: return 7;
      default: return -1;
    endcase
  endfunction

  task automatic crossing_error(input string message);
    $display("ERROR at %0t ps: %s", $time, message);
    crossing_errors++;
  endtask

  task automatic ring_write_enable(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_data = value;
    @(posedge ring_clk);
    written_at = $time;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
  endtask

  // act_ready must be 1 by the deadline.
  task automatic expect_enable(input time deadline, input string what);
    while (act_ready !== 1'b1 && $time < deadline) begin
      @(posedge core_clk);
    end
    if (act_ready !== 1'b1) begin
      crossing_error($sformatf("act_ready still %b %s", act_ready, what));
    end
  endtask

  task automatic hold_enable(input logic level, input int cycles, input string what);
    for (int i = 0; i < cycles; i++) begin
      @(posedge core_clk);
      if (act_ready !== level) begin
        crossing_error($sformatf("act_ready %b %s", act_ready, what));
        break;
      end
    end
  endtask

  task automatic offer_refill(input int id, input string what);
    int waited;
    refill_valid = 1'b1;
    refill_data = '0;
    refill_data[15:0] = crossing_column(id, 0);
    refill_data[31:16] = 16'h3F80;
    refill_data[47:32] = crossing_column(id, 1);
    refill_data[63:48] = 16'h4000;
    refill_data[73:64] = 10'h200 + 10'(id);
    refill_data[76:74] = 3'(id);
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (refill_ready !== 1'b1 && waited < OFFER_TIMEOUT);
    if (refill_ready !== 1'b1) begin
      crossing_error($sformatf("refill not accepted within %0d cycles after %s", OFFER_TIMEOUT, what));
    end
    @(negedge core_clk);
    refill_valid = 1'b0;
  endtask

  task automatic offer_row(input int id, input string what);
    int waited;
    act_valid = 1'b1;
    act_data = '0;
    act_data[40:0] = nonzero(16'h3F80, 3'(id), 10'h200 + 10'(id), 12'd2);
    act_data[97:82] = CROSSING_TAG + 16'(id);
    act_data[99:98] = 2'd1;
    act_data[100] = 1'b1;
    act_data[106:101] = 6'd1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (act_ready !== 1'b1 && waited < OFFER_TIMEOUT);
    if (act_ready !== 1'b1) begin
      crossing_error($sformatf("row not accepted within %0d cycles after %s", OFFER_TIMEOUT, what));
    end
    @(negedge core_clk);
    act_valid = 1'b0;
  endtask

  task automatic next_start(output time start);
    while (handshake_phase() != 0) begin
      @(posedge ring_clk);
      #1;
    end
    while (handshake_phase() != 1) begin
      @(posedge ring_clk);
      #1;
    end
    start = $time;
  endtask

  task automatic crossing_case(input int transfer, input int kind, input int target, input int id);
    string what;
    logic held;
    int rows_before;
    int waited;
    time first_start;
    time second_start;
    int loop_cycles;
    what = $sformatf("%s in phase %0d (%s) of the transfer of the %s value", kind_name[kind], target,
                     phase_name[target], transfer_name[transfer]);
    rows_before = crossing_rows;

    // both resets, then TILE_ENABLE 0xFF in force
    @(negedge ring_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #(RING_HALF / 2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_enable($time + 100_000, "100 ns after both resets");

    // the write, timed from the handshake's own loop
    next_start(first_start);
    next_start(second_start);
    loop_cycles = int'((second_start - first_start) / (2 * RING_HALF));
    repeat (loop_cycles - 4) @(posedge ring_clk);
    fork
      ring_write_enable(8'h00);
    join_none
    repeat (4) @(posedge ring_clk);
    #1;
    if (handshake_phase() != 1 || dut.u_ring.request_data !== 8'hFF || dut.u_ring.ring_tile_enable !== 8'h00) begin
      crossing_error($sformatf("the write of 0 did not reach the ring register as a transfer of 0xFF began, before %s",
                               what));
    end
    if (transfer == 1) begin
      wait (dut.u_ring.request === 1'b1 && dut.u_ring.request_data === 8'h00);
    end

    // the phase
    if (target == 0) begin
      while (handshake_phase() != 7) begin
        @(posedge core_clk or posedge ring_clk);
        #1;
      end
    end
    while (handshake_phase() != target) begin
      @(posedge core_clk or posedge ring_clk);
      #1;
    end
    #100;
    if (handshake_phase() != target) begin
      crossing_error($sformatf("handshake left phase %0d before %s began", target, what));
    end else begin
      phase_hits[transfer][kind][target]++;
    end
    if (kind != 1) begin
      core_rst_n = 1'b0;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b0;
    end

    // readies and credits low through a core reset, ring_out_frame through a ring reset, and the core
    // taking no value while the ring is in reset
    fork
      begin
        if (kind != 1) begin
          for (int edges = 1; edges <= 8; edges++) begin
            @(posedge core_clk);
            if (edges >= 5 && {act_ready, refill_ready, out_valid, dut.disp_credit, dut.req_credit, dut.res_credit} !== '0) begin
              crossing_error($sformatf("ready, credit or out_valid not 0 at edge %0d of %s", edges, what));
            end
          end
          #(CORE_HALF / 2);
          core_rst_n = 1'b1;
          fork
            offer_refill(id, what);
            offer_row(id, what);
          join_none
        end
      end
      begin
        if (kind != 0) begin
          for (int edges = 1; edges <= 8; edges++) begin
            @(posedge ring_clk);
            if (edges >= 3 && ring_out_frame !== 1'b0) begin
              crossing_error($sformatf("ring_out_frame not 0 at edge %0d of %s", edges, what));
            end
          end
          #(RING_HALF / 2);
          ring_rst_n = 1'b1;
        end
      end
      begin
        if (kind != 0) begin
          repeat (4) @(posedge core_clk);
          held = act_ready;
          while (ring_rst_n !== 1'b1) begin
            @(posedge core_clk);
            if (act_ready !== held) begin
              crossing_error($sformatf("act_ready went from %b to %b during %s", held, act_ready, what));
              break;
            end
          end
        end
      end
    join

    // the value in force after the reset
    case (kind)
      0: begin
        hold_enable(1'b0, 64, $sformatf("after %s, with TILE_ENABLE 0 in the ring register", what));
        ring_write_enable(8'hFF);
        expect_enable(written_at + 40_000 + 2 * CORE_HALF * 2, $sformatf("40 ns after the data byte of 0xFF that followed %s", what));
      end
      1: begin
        fork
          offer_refill(id, what);
          offer_row(id, what);
        join_none
        expect_enable($time + 2 * RING_HALF * 2 + 40_000 + 2 * CORE_HALF * 2, $sformatf("50 ns after %s ended", what));
        hold_enable(1'b1, 64, $sformatf("after %s had brought TILE_ENABLE 0xFF back", what));
      end
      default: begin
        expect_enable($time + 2 * RING_HALF * 2 + 40_000 + 2 * CORE_HALF * 2, $sformatf("50 ns after %s ended", what));
      end
    endcase

    // the row offered from the release
    waited = 0;
    while (crossing_rows == rows_before && waited < TRAFFIC_TIMEOUT + OFFER_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (crossing_rows == rows_before) begin
      crossing_error($sformatf("no result for the row offered after %s", what));
    end
  endtask

  task automatic run_crossing();
    int id;
    int missed;
    id = 0;
    for (int transfer = 0; transfer < 2; transfer++) begin
      for (int kind = 0; kind < CROSSING_KINDS; kind++) begin
        for (int step = 0; step < PHASES; step++) begin
          crossing_case(transfer, kind, (step + 1) % PHASES, id);
          id++;
        end
      end
    end
    missed = 0;
    $display("  resets in each phase, transfer of the old value / of the written value");
    $display("  handshake phase                  core  ring  both");
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("  %0d %-29s  %0d/%0d   %0d/%0d   %0d/%0d", phase, phase_name[phase], phase_hits[0][0][phase],
               phase_hits[1][0][phase], phase_hits[0][1][phase], phase_hits[1][1][phase], phase_hits[0][2][phase],
               phase_hits[1][2][phase]);
      for (int transfer = 0; transfer < 2; transfer++) begin
        for (int kind = 0; kind < CROSSING_KINDS; kind++) begin
          missed += (phase_hits[transfer][kind][phase] == 0);
        end
      end
    end
    $display("crossing: %0d cases, %0d rows checked, %0d phases missed, %0d errors", id, crossing_rows, missed,
             crossing_errors);
    crossing_errors += missed;
  endtask

  // SEQUENCE
  initial begin
    int waited;
    int failed;

    // A bad input for the check itself: act_valid unknown while the engine idles.
    if ($test$plusargs("x_act_valid")) begin
      act_valid = 1'bx;
    end

    wait (core_checking && ring_checking);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("resets released %s after %0d edges, idle: %0d core_clk and %0d ring_clk cycles checked",
             release_mode, reset_edges, core_checks, ring_checks);

    // Weight words of the two rows, then the rows themselves.
    act_valid = 1'b0;
    refill(3'd2, 10'h010, 16'd4, 16'd9);
    refill(3'd5, 10'h120, 16'd4, 16'd6);
    refill(3'd5, 10'h121, 16'd7, 16'd20);
    send_row({nonzero(16'h3F00, 3'd5, 10'h120, 12'd3), nonzero(16'h3F80, 3'd2, 10'h010, 12'd2)}, 16'd1, 2'd2);
    send_row({41'd0, nonzero(16'h4000, 3'd5, 10'h121, 12'd2)}, 16'd2, 2'd1);

    waited = 0;
    while (rows_done < 2 && waited < TRAFFIC_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (20) @(negedge core_clk);
    if ($test$plusargs("crossing")) begin
      run_crossing();
    end

    // REPORT
    failed = 0;
    $display("after traffic: %0d core_clk and %0d ring_clk cycles checked, %0d rows done", core_checks,
             ring_checks, rows_done);
    $display("  output           unknown cycles");
    for (int i = 0; i < CONTROLS; i++) begin
      $display("  %-15s  %6d", control_name[i], control_misses[i]);
      failed += (control_misses[i] != 0);
    end
    for (int i = 0; i < DATA; i++) begin
      $display("  %-15s  %6d  (data, not checked)", data_name[i], data_misses[i]);
    end
    if (rows_done != 2 || row_errors != 0 || stalls != 0) begin
      $display("ERROR: %0d of 2 rows completed, %0d with a wrong last beat, %0d beats not accepted", rows_done,
               row_errors, stalls);
      failed++;
    end
    if (crossing_errors != 0) begin
      failed++;
    end
    $display("xcheck: %0d passed, %0d failed", CONTROLS + 1 + $test$plusargs("crossing") - failed, failed);
    if (failed != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1us;
    if ($test$plusargs("crossing")) begin
      #29us;
    end
    $display("ERROR: watchdog expired");
    $fatal(1);
  end

endmodule
