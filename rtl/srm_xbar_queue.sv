// Request queue of one crossbar source, with the queue head as the crossbar request register.
module srm_xbar_queue
  import srm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [16:0]      push_data,       // req_data[16:0]: bank, queue, word
  input  logic             pop,
  output logic [TILES-1:0] head_bank,       // one-hot, 0 when the queue is empty
  output logic [3:0]       head_sram,       // one-hot SRAM of the head word
  output logic [13:0]      head_payload,    // queue and word
  output logic             credit
);

  localparam int TAIL = REQ_QUEUE_DEPTH - 1;

  // QUEUE CONTROL
  logic        head_free;
  logic        from_tail;
  logic        bypass;
  logic        to_tail;
  logic        head_load;
  logic [16:0] head_source;
  logic [1:0]  tail_count;
  logic [1:0]  tail_write_slot;
  logic [16:0] tail [TAIL];

  assign head_free = ~(|head_bank) | pop;
  assign from_tail = head_free & (tail_count != 2'd0);
  assign bypass = head_free & (tail_count == 2'd0) & push;
  assign to_tail = push & ~bypass;
  assign head_load = from_tail | bypass;
  assign head_source = from_tail ? tail[0] : push_data;
  assign tail_write_slot = from_tail ? tail_count - 2'd1 : tail_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_count <= 2'd0;
      credit <= 1'b0;
    end else begin
      tail_count <= tail_count - {1'b0, from_tail} + {1'b0, to_tail};
      credit <= pop;
    end
  end

  // HEAD REGISTER (EDGE 1)
  logic head_bank_clk;
  logic head_clk;

  srm_clock_gate u_head_bank_gate (
    .clk       (clk),
    .enable    (head_free),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_bank_clk)
  );

  always_ff @(posedge head_bank_clk) begin
    if (reset || !head_load) begin
      head_bank <= '0;
    end else begin
      head_bank <= TILES'(1) << head_source[16:14];
    end
  end

  srm_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_sram <= 4'd1 << head_source[9:8];
    head_payload <= head_source[13:0];
  end

  // TAIL ENTRIES
  for (genvar slot = 0; slot < TAIL; slot++) begin : g_tail
    logic shift;
    logic write;
    logic slot_clk;

    if (slot < TAIL - 1) begin : g_shift
      assign shift = from_tail & (tail_count > 2'(slot + 1));
    end else begin : g_last
      assign shift = 1'b0;
    end

    assign write = to_tail & (tail_write_slot == 2'(slot));

    srm_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (shift | write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [16:0] value;

    if (slot < TAIL - 1) begin : g_shift_data
      always_ff @(posedge slot_clk) begin
        value <= shift ? tail[slot + 1] : push_data;
      end
    end else begin : g_last_data
      always_ff @(posedge slot_clk) begin
        value <= push_data;
      end
    end

    assign tail[slot] = value;
  end

endmodule
