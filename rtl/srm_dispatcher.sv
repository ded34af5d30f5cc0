// Activation input and row dispatch to the tiles under descriptor credit.
module srm_dispatcher
  import srm_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 tiles_running,
  input  logic [TILES-1:0]     tile_enable,
  input  logic                 act_valid,
  input  logic [106:0]         act_data,
  output logic                 act_ready,
  output logic [TILES-1:0]     disp_valid,
  output logic [DISP_W-1:0]    disp_data,
  input  logic [TILES-1:0]     disp_credit
);

  localparam int BEAT_W = ACT_ROW_NNZ_LSB + 6;
  localparam logic [5:0] SLOTS = 6'(DESC_DEPTH);
  localparam logic [5:0] LONGEST = 6'(MAX_ROW_NNZ);

  function automatic logic [TILES-1:0] round_robin(input logic [TILES-1:0] request, input logic [TILES-1:0] first);
    logic [TILES-1:0] grant;
    for (int tile = 0; tile < TILES; tile++) begin
      logic reach;
      logic idle;
      reach = 1'b0;
      idle = 1'b1;
      for (int distance = 0; distance < TILES; distance++) begin
        reach = reach | (first[(tile - distance + TILES) % TILES] & idle);
        idle = idle & ~request[(tile - distance - 1 + TILES) % TILES];
      end
      grant[tile] = request[tile] & reach;
    end
    return grant;
  endfunction

  // INPUT REGISTER AND SKID BUFFER (EDGE M)
  // The ready is registered, so a beat that arrives in the cycle after the input register stalls goes into the skid register.
  logic              ready;
  logic              accept;
  logic              dispatch;
  logic              in_valid;
  logic              in_free;
  logic              in_load;
  logic              in_clk;
  logic [BEAT_W-1:0] in_beat;
  logic              skid_valid;
  logic              skid_next;
  logic              skid_load;
  logic              skid_clk;
  logic [BEAT_W-1:0] skid_beat;

  // The synchronized reset also masks the registered ready, so that it falls within two edges of the reset.
  assign act_ready = ready & ~reset;
  assign accept = act_valid & act_ready;
  assign in_free = ~in_valid | dispatch;
  assign in_load = in_free & (skid_valid | accept);
  assign skid_load = accept & ~in_free;
  assign skid_next = ~in_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= tiles_running & (|tile_enable) & ~skid_next;
      in_valid <= ~in_free | skid_valid | accept;
      skid_valid <= skid_next;
    end
  end

  srm_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (in_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat <= skid_valid ? skid_beat : act_data;
  end

  srm_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= act_data;
  end

  // BEAT DECODE
  logic             row_open;
  logic [5:0]       row_kept;       // nonzeros of the open row sent so far, at most LONGEST
  logic             row_dropped;
  logic [TILES-1:0] row_tile;
  logic [15:0]      row_tag;
  logic             first_beat;
  logic             last;
  logic [1:0]       count;
  logic [5:0]       kept_before;
  logic [1:0]       kept;
  logic             dropped;
  logic             row_error;
  logic             empty_row;
  logic [1:0]       cost;
  logic [5:0]       row_nnz;
  logic [5:0]       need;
  logic [5:0]       threshold;

  assign first_beat = ~row_open;
  assign last = in_beat[ACT_LAST];
  assign count = in_beat[ACT_COUNT_LSB + 1] ? 2'd2 : {1'b0, in_beat[ACT_COUNT_LSB]};
  assign kept_before = first_beat ? 6'd0 : row_kept;

  // Nonzeros after the 32nd of a row are dropped.
  always_comb begin
    if (kept_before >= LONGEST) begin
      kept = 2'd0;
    end else if (kept_before == LONGEST - 6'd1) begin
      kept = {1'b0, count != 2'd0};
    end else begin
      kept = count;
    end
  end

  assign dropped = kept != count;
  assign row_error = (~first_beat & row_dropped) | dropped;

  // An empty row still takes one descriptor slot.
  assign empty_row = last & (kept_before == 6'd0) & (count == 2'd0);
  assign cost = kept | {1'b0, empty_row};

  assign row_nnz = in_beat[ACT_ROW_NNZ_LSB +: 6];

  always_comb begin
    if (row_nnz > LONGEST) begin
      need = LONGEST;
    end else if (row_nnz == 6'd0) begin
      need = 6'd1;
    end else begin
      need = row_nnz;
    end
  end

  assign threshold = ({4'd0, cost} > need) ? {4'd0, cost} : need;

  // TILE CHOICE
  logic [5:0]       credits [TILES];
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] affordable;
  logic [TILES-1:0] first;          // one-hot, the tile after the last one chosen
  logic [TILES-1:0] pick;
  logic [TILES-1:0] target;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      eligible[tile] = tile_enable[tile] & (credits[tile] >= threshold);
      affordable[tile] = row_tile[tile] & (credits[tile] >= {4'd0, cost});
    end
  end

  assign pick = round_robin(eligible, first);
  assign target = first_beat ? pick : row_tile;
  assign dispatch = in_valid & (first_beat ? |eligible : |affordable);

  // DESCRIPTOR CREDITS
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (reset) begin
        credits[tile] <= SLOTS;
      end else begin
        credits[tile] <= credits[tile] - ((dispatch & target[tile]) ? {4'd0, cost} : 6'd0) + {5'd0, disp_credit[tile]};
      end
    end
  end

  // ROW STATE
  logic row_clk;
  logic start_clk;
  logic row_start;

  assign row_start = dispatch & first_beat;

  srm_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (dispatch),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_open <= 1'b0;
    end else begin
      row_open <= ~last;
    end
    row_kept <= kept_before + {4'd0, kept};
    row_dropped <= row_error;
  end

  srm_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (row_start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (reset) begin
      first <= TILES'(1);
    end else begin
      first <= {pick[TILES-2:0], pick[TILES-1]};
    end
    row_tile <= pick;
    row_tag <= in_beat[ACT_TAG_LSB +: 16];
  end

  // DISPATCH BUS (EDGE M+1)
  logic disp_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= dispatch ? target : '0;
    end
  end

  srm_clock_gate u_disp_gate (
    .clk       (clk),
    .enable    (dispatch),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_data[ACT_TAG_LSB-1:0] <= in_beat[ACT_TAG_LSB-1:0];
    disp_data[ACT_TAG_LSB +: 16] <= first_beat ? in_beat[ACT_TAG_LSB +: 16] : row_tag;
    disp_data[ACT_COUNT_LSB +: 2] <= kept;
    disp_data[ACT_LAST] <= last;
    disp_data[DISP_ERROR] <= last & row_error;
  end

endmodule
