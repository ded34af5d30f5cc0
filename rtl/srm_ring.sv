// Configuration ring node, its registers, and the crossing of TILE_ENABLE to core_clk.
module srm_ring
  import srm_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_reset,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             ring_reset_core,
  input  logic             scan_en,
  input  logic [7:0]       ring_in_data,
  input  logic             ring_in_frame,
  output logic [7:0]       ring_out_data,
  output logic             ring_out_frame,
  output logic [TILES-1:0] tile_enable      // core_clk copy, 0 until the first crossing after a core reset
);

  localparam logic [6:0] ADDR_TILE_ENABLE = 7'h00;
  localparam logic [6:0] ADDR_STATUS = 7'h01;
  localparam logic [6:0] ADDR_RADIX = 7'h02;

  // INPUT STAGE
  logic       in_clk;
  logic [7:0] in_data;
  logic       in_frame;
  logic [1:0] in_position;    // byte of the frame in in_data, 3 for every byte after the data byte
  logic       in_gap;         // ring_in_frame seen at 0 since the reset, so the next frame starts whole

  srm_clock_gate u_in_gate (
    .clk       (ring_clk),
    .enable    (ring_in_frame),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  // A frame under way when the reset ends has lost its head, so it is dropped whole
  // and the node takes the first frame that starts after a gap.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_gap <= !ring_in_frame;
    end else if (!ring_in_frame) begin
      in_gap <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= ring_in_frame && in_gap;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= ring_in_data;
    if (ring_reset || !in_frame) begin
      in_position <= 2'd0;
    end else if (in_position != 2'd3) begin
      in_position <= in_position + 2'd1;
    end
  end

  // PACKET DECODE
  logic       command_clk;
  logic [7:0] command;
  logic       target;
  logic       hop_byte;
  logic       command_byte;
  logic       data_byte;

  assign hop_byte = in_frame && in_position == 2'd0;
  assign command_byte = in_frame && in_position == 2'd1;
  assign data_byte = in_frame && in_position == 2'd2;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      target <= 1'b0;
    end else if (hop_byte) begin
      target <= in_data == 8'd0;
    end
  end

  srm_clock_gate u_command_gate (
    .clk       (ring_clk),
    .enable    (command_byte),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= in_data;
  end

  // REGISTERS
  logic       enable_clk;
  logic [7:0] ring_tile_enable;
  logic [7:0] acknowledged;     // last value taken by the core domain
  logic       status_pending;
  logic       write_tile_enable;
  logic [7:0] read_value;

  assign write_tile_enable = data_byte && target && !command[7] && command[6:0] == ADDR_TILE_ENABLE;

  srm_clock_gate u_enable_gate (
    .clk       (ring_clk),
    .enable    (write_tile_enable),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (ring_reset) begin
      ring_tile_enable <= 8'hFF;
    end else begin
      ring_tile_enable <= in_data;
    end
  end

  assign status_pending = ring_tile_enable != acknowledged;

  always_comb begin
    case (command[6:0])
      ADDR_TILE_ENABLE: read_value = ring_tile_enable;
      ADDR_STATUS:      read_value = {7'd0, status_pending};
      ADDR_RADIX:       read_value = 8'(RADIX);
      default:          read_value = 8'd0;
    endcase
  end

  // OUTPUT STAGE
  logic       out_clk;
  logic [7:0] out_next;

  always_comb begin
    out_next = in_data;
    if (hop_byte) begin
      out_next = (in_data == 8'd0) ? 8'hFF : in_data - 8'd1;
    end else if (data_byte && target && command[7]) begin
      out_next = read_value;
    end
  end

  srm_clock_gate u_out_gate (
    .clk       (ring_clk),
    .enable    (in_frame),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_next;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= in_frame;
    end
  end

  // CROSSING, RING SIDE
  logic       request;
  logic       request_clk;
  logic [7:0] request_data;     // held while request is 1
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       start;
  logic       finish;
  logic       acknowledged_clk;

  srm_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // After a ring reset the handshake starts only once the core side has dropped its acknowledge.
  assign start = !ring_reset && !request && !acknowledge_sync;
  assign finish = request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // The data keeps its value through a ring reset, because the core side may be taking it.
  srm_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (start),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (start) begin
      request_data <= ring_tile_enable;
    end
  end

  srm_clock_gate u_acknowledged_gate (
    .clk       (ring_clk),
    .enable    (finish),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (acknowledged_clk)
  );

  always_ff @(posedge acknowledged_clk) begin
    if (ring_reset) begin
      acknowledged <= 8'hFF;
    end else begin
      acknowledged <= request_data;
    end
  end

  // CROSSING, CORE SIDE
  logic request_sync;
  logic capture;
  logic capture_clk;

  srm_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // A transfer already under way when the core reset ends may carry a value older than the ring register.
  // It is acknowledged but not taken, and the core waits for the next one, so primed is set once req is seen low.
  logic primed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      primed <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      primed <= primed | !request_sync;
    end
  end

  assign capture = request_sync && !acknowledge && primed && !ring_reset_core;

  srm_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (core_reset) begin
      tile_enable <= '0;
    end else begin
      tile_enable <= request_data;
    end
  end

endmodule
