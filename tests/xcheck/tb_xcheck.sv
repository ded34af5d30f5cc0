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

  always @(negedge core_clk) begin
    if (core_checking && out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
      rows_done++;
      if (!((out_tag === 16'd1 && out_count === 4'd4) || (out_tag === 16'd2 && out_count === 4'd2))
          || out_error !== 1'b0) begin
        $display("ERROR at %0t ps: last beat with tag %0d count %0d error %0d", $time, out_tag, out_count, out_error);
        row_errors++;
      end
    end
  end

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
    $display("xcheck: %0d passed, %0d failed", CONTROLS + 1 - failed, failed);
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
    $display("ERROR: watchdog expired");
    $fatal(1);
  end

endmodule
