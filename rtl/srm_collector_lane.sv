// Packing of one tile's result entries into output beats.
module srm_collector_lane
  import srm_pkg::*;
#(
  parameter bit PIPELINE = 1'b0     // spine register on the way from a west tile
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             res_valid,
  input  logic [RES_W-1:0] res_data,
  output logic             res_credit,
  output logic             beat_ready,
  output logic [OUT_W-1:0] beat_data,
  output logic [15:0]      beat_tag,
  output logic [3:0]       beat_count,
  output logic             beat_last,
  output logic             beat_error,
  input  logic             beat_taken
);

  // A beat that closes on a short row leaves its other slots empty, so two beats
  // cannot absorb every credit the tile holds, and the hold takes the rest.
  // RES_CREDITS must be at least 4. A west tile needs 5 to send an entry every
  // cycle, because its credit loop is 4 cycles and one credit is kept back.
  localparam int HOLD_DEPTH = RES_CREDITS - 2;
  localparam int HOLD_INDEX_W = $clog2(HOLD_DEPTH);
  localparam int HOLD_COUNT_W = $clog2(HOLD_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RES_CREDITS + 1);
  localparam int ENTRY_W = 51;

  // ARRIVAL
  logic             arrive_valid;
  logic [RES_W-1:0] arrive_data;

  if (PIPELINE) begin : g_pipeline
    logic pipeline_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        arrive_valid <= 1'b0;
      end else begin
        arrive_valid <= res_valid;
      end
    end

    srm_clock_gate u_pipeline_gate (
      .clk       (clk),
      .enable    (res_valid),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (pipeline_clk)
    );

    always_ff @(posedge pipeline_clk) begin
      arrive_data <= res_data;
    end
  end else begin : g_direct
    assign arrive_valid = res_valid;
    assign arrive_data = res_data;
  end

  // ROUNDING
  logic [15:0]        rounded;
  logic [ENTRY_W-1:0] arrive_entry;

  srm_bf16_round u_round (
    .value   (arrive_data[RES_SUM_LSB +: 32]),
    .rounded (rounded)
  );

  // COLUMN ORDER
  logic unsorted;

  srm_collector_order u_order (
    .clk         (clk),
    .reset       (reset),
    .entry_valid (arrive_valid),
    .entry       (arrive_data),
    .unsorted    (unsorted)
  );

  // Entry: error, last, valid, tag, BF16 value, column.
  assign arrive_entry = {arrive_data[RES_ERROR] | unsorted, arrive_data[RES_LAST], arrive_data[RES_VALID],
                         arrive_data[RES_TAG_LSB +: 16], rounded, arrive_data[15:0]};

  // PLACEMENT
  logic [1:0]         complete;
  logic               fill_select;
  logic               open;
  logic               hold_empty;
  logic [ENTRY_W-1:0] hold_head;
  logic               place;
  logic [ENTRY_W-1:0] place_entry;
  logic               place_error;
  logic               place_last;
  logic               place_valid;
  logic [15:0]        place_tag;
  logic [31:0]        place_slot;

  assign open = ~complete[fill_select];
  assign place = open & (arrive_valid | ~hold_empty);
  assign place_entry = hold_empty ? arrive_entry : hold_head;
  assign {place_error, place_last, place_valid, place_tag, place_slot} = place_entry;

  // HOLD
  // Entries queue here only while both beats are closed, and later arrivals
  // follow them in order until the hold is empty again.
  logic                    push;
  logic                    pop;
  logic [HOLD_INDEX_W-1:0] hold_write;
  logic [HOLD_INDEX_W-1:0] hold_read;
  logic [HOLD_COUNT_W-1:0] hold_used;

  assign push = arrive_valid & ~(open & hold_empty);
  assign pop = open & ~hold_empty;
  assign hold_empty = hold_used == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write <= '0;
      hold_read <= '0;
      hold_used <= '0;
    end else begin
      if (push) begin
        hold_write <= (hold_write == HOLD_INDEX_W'(HOLD_DEPTH - 1)) ? '0 : hold_write + 1'b1;
      end
      if (pop) begin
        hold_read <= (hold_read == HOLD_INDEX_W'(HOLD_DEPTH - 1)) ? '0 : hold_read + 1'b1;
      end
      hold_used <= hold_used + HOLD_COUNT_W'(push) - HOLD_COUNT_W'(pop);
    end
  end

  logic [HOLD_DEPTH-1:0][ENTRY_W-1:0] hold_entry;

  for (genvar index = 0; index < HOLD_DEPTH; index++) begin : g_hold
    logic               hold_clk;
    logic [ENTRY_W-1:0] value;

    srm_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (push && hold_write == HOLD_INDEX_W'(index)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      value <= arrive_entry;
    end

    assign hold_entry[index] = value;
  end

  assign hold_head = hold_entry[hold_read];

  // BEATS
  // Two beats in turn, so that one fills while the other waits for the east port.
  logic                  read_select;
  logic                  close;
  logic [1:0][3:0]       filled;
  logic [1:0]            beat_last_flag;
  logic [1:0]            beat_error_flag;
  logic [1:0][15:0]      beat_tag_value;
  logic [1:0][7:0][31:0] beat_slot;

  assign close = place_last | (place_valid & filled[fill_select] == 4'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      fill_select <= fill_select ^ (place & close);
      read_select <= read_select ^ beat_taken;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        fill_here;
    logic        take_here;
    logic        meta_clk;
    logic        done;
    logic [3:0]  count;
    logic        last;
    logic        error;
    logic [15:0] tag;

    assign fill_here = place & (fill_select == 1'(half));
    assign take_here = beat_taken & (read_select == 1'(half));

    srm_clock_gate u_meta_gate (
      .clk       (clk),
      .enable    (fill_here | take_here),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (reset || take_here) begin
        done <= 1'b0;
        count <= 4'd0;
        last <= 1'b0;
        error <= 1'b0;
      end else begin
        done <= close;
        count <= count + 4'(place_valid);
        last <= place_last;
        error <= place_error;
      end
      tag <= place_tag;
    end

    assign complete[half] = done;
    assign filled[half] = count;
    assign beat_last_flag[half] = last;
    assign beat_error_flag[half] = error;
    assign beat_tag_value[half] = tag;

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] value;

      srm_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (fill_here && place_valid && count == 4'(slot)),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= place_slot;
      end

      assign beat_slot[half][slot] = value;
    end
  end

  assign beat_ready = complete[read_select];

  // Slots past the count still hold an older beat, so they are cleared here, where it costs
  // nothing on the output arbiter's path.
  logic [7:0][31:0] read_slot;

  assign read_slot = beat_slot[read_select];

  for (genvar slot = 0; slot < 8; slot++) begin : g_beat_slot
    assign beat_data[32*slot +: 32] = (beat_count > 4'(slot)) ? read_slot[slot] : 32'd0;
  end

  assign beat_tag = beat_tag_value[read_select];
  assign beat_count = filled[read_select];
  assign beat_last = beat_last_flag[read_select];
  assign beat_error = beat_error_flag[read_select];

  // CREDITS
  // A credit goes back once its entry is placed, except that one is kept back
  // for every closed beat. The tile then never holds more credits than the open
  // beats and the hold can take if every entry ends a row.
  logic [CREDIT_W-1:0] owed;        // placed entries whose credit has not gone back
  logic [CREDIT_W-1:0] owed_placed;
  logic [1:0]          closed_next;
  logic                credit_next;

  assign owed_placed = owed + CREDIT_W'(place);
  assign closed_next = 2'(complete[0]) + 2'(complete[1]) + 2'(place & close) - 2'(beat_taken);
  assign credit_next = owed_placed > CREDIT_W'(closed_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
      res_credit <= 1'b0;
    end else begin
      owed <= owed_placed - CREDIT_W'(credit_next);
      res_credit <= credit_next;
    end
  end

endmodule
