// Result buffer and beat packing for one tile.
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

  localparam int DEPTH = RES_CREDITS;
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

  // Entry: error, last, valid, tag, BF16 value, column.
  assign arrive_entry = {arrive_data[RES_ERROR], arrive_data[RES_LAST], arrive_data[RES_VALID],
                         arrive_data[RES_TAG_LSB +: 16], rounded, arrive_data[15:0]};

  // INPUT BUFFER
  // Eight entries, one for each credit of the tile, and a credit goes back as each entry leaves.
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         used;
  logic               pop;
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [ENTRY_W-1:0] head;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      used <= 4'd0;
      res_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, arrive_valid};
      read_pointer <= read_pointer + {2'd0, pop};
      used <= used + {3'd0, arrive_valid} - {3'd0, pop};
      res_credit <= pop;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    srm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (arrive_valid && write_pointer == 3'(slot)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= arrive_entry;
    end

    assign entry[slot] = value;
  end

  assign head = entry[read_pointer];

  // PACKING
  // Two beats in turn, so that one fills while the other waits for the east port.
  logic              fill_select;
  logic              read_select;
  logic [1:0]        complete;
  logic [1:0][3:0]   filled;
  logic [1:0]        half_last;
  logic [1:0]        half_error;
  logic [1:0][15:0]  half_tag;
  logic [1:0][7:0][31:0] half_slot;
  logic              head_error;
  logic              head_last;
  logic              head_valid;
  logic              close;

  assign head_error = head[50];
  assign head_last = head[49];
  assign head_valid = head[48];
  assign pop = (used != 4'd0) & ~complete[fill_select];
  assign close = head_last | (head_valid & filled[fill_select] == 4'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      fill_select <= fill_select ^ (pop & close);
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

    assign fill_here = pop & (fill_select == 1'(half));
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
      end else begin
        done <= close;
        count <= count + {3'd0, head_valid};
      end
      last <= head_last;
      error <= head_error;
      tag <= head[47:32];
    end

    assign complete[half] = done;
    assign filled[half] = count;
    assign half_last[half] = last;
    assign half_error[half] = error;
    assign half_tag[half] = tag;

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic        slot_clk;
      logic [31:0] value;

      srm_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (fill_here && head_valid && count == 4'(slot)),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= head[31:0];
      end

      assign half_slot[half][slot] = value;
    end
  end

  // BEAT
  assign beat_ready = complete[read_select];
  assign beat_data = half_slot[read_select];
  assign beat_tag = half_tag[read_select];
  assign beat_count = filled[read_select];
  assign beat_last = half_last[read_select];
  assign beat_error = half_error[read_select];

endmodule
