// Spine of the engine: dispatch, refill, crossbar, collector and configuration ring around eight tiles.
module srm_top
  import srm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         act_valid,
  input  logic [127:0] act_data,
  output logic         act_ready,
  input  logic         refill_valid,
  input  logic [127:0] refill_data,
  output logic         refill_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [15:0]  out_tag,
  output logic [3:0]   out_count,
  output logic         out_last,
  output logic         out_error,
  input  logic         out_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // RESETS
  logic             core_reset;
  logic             ring_reset;
  logic             ring_reset_core;
  logic [TILES-1:0] tile_rst_n;
  logic             tiles_running;

  srm_reset_sync u_reset_sync (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .ring_reset_core (ring_reset_core),
    .tile_rst_n      (tile_rst_n),
    .tiles_running   (tiles_running)
  );

  // CONFIGURATION RING
  logic [TILES-1:0] tile_enable;

  srm_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .tile_enable     (tile_enable)
  );

  // DISPATCH
  logic [TILES-1:0]  disp_valid;
  logic [DISP_W-1:0] disp_data;
  logic [TILES-1:0]  disp_credit;

  srm_dispatcher u_dispatcher (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tiles_running (tiles_running),
    .tile_enable   (tile_enable),
    .act_valid     (act_valid),
    .act_data      (act_data[106:0]),
    .act_ready     (act_ready),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_credit   (disp_credit)
  );

  // REFILL
  logic [TILES-1:0] bank_write;
  logic [3:0]       sram_write;
  logic [9:0]       write_address;
  logic [63:0]      write_data;

  srm_refill u_refill (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tiles_running (tiles_running),
    .refill_valid  (refill_valid),
    .refill_data   (refill_data[76:0]),
    .refill_ready  (refill_ready),
    .bank_write    (bank_write),
    .sram_write    (sram_write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // CROSSBAR
  logic [TILES-1:0]            req_valid;
  logic [TILES-1:0][REQ_W-1:0] req_data;
  logic [TILES-1:0]            req_credit;
  logic [TILES-1:0]            bank_rd_valid;
  logic [TILES-1:0][REQ_W-1:0] bank_rd_data;
  logic [TILES-1:0]            bank_rsp_valid;
  logic [TILES-1:0][RSP_W-1:0] bank_rsp_data;
  logic [TILES-1:0]            rsp_valid;
  logic [TILES-1:0][RSP_W-1:0] rsp_data;

  srm_xbar u_xbar (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_credit     (req_credit),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_data   (bank_rd_data),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .refill_bank    (bank_write),
    .refill_sram    (sram_write)
  );

  // COLLECTOR
  logic [TILES-1:0]            res_valid;
  logic [TILES-1:0][RES_W-1:0] res_data;
  logic [TILES-1:0]            res_credit;

  srm_collector u_collector (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_count  (out_count),
    .out_last   (out_last),
    .out_error  (out_error),
    .out_ready  (out_ready)
  );

  // TILES
  // South row 0, 2, 4, 6 and north row 1, 3, 5, 7, from west to east.
  srm_tile u_tile_0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[0]),
    .disp_valid     (disp_valid[0]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[0]),
    .req_valid      (req_valid[0]),
    .req_data       (req_data[0]),
    .req_credit     (req_credit[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_data       (rsp_data[0]),
    .bank_rd_valid  (bank_rd_valid[0]),
    .bank_rd_data   (bank_rd_data[0]),
    .bank_wr_valid  (bank_write[0]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[0]),
    .bank_rsp_data  (bank_rsp_data[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_credit     (res_credit[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  srm_tile u_tile_1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[1]),
    .disp_valid     (disp_valid[1]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[1]),
    .req_valid      (req_valid[1]),
    .req_data       (req_data[1]),
    .req_credit     (req_credit[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_data       (rsp_data[1]),
    .bank_rd_valid  (bank_rd_valid[1]),
    .bank_rd_data   (bank_rd_data[1]),
    .bank_wr_valid  (bank_write[1]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[1]),
    .bank_rsp_data  (bank_rsp_data[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_credit     (res_credit[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  srm_tile u_tile_2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[2]),
    .disp_valid     (disp_valid[2]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[2]),
    .req_valid      (req_valid[2]),
    .req_data       (req_data[2]),
    .req_credit     (req_credit[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_data       (rsp_data[2]),
    .bank_rd_valid  (bank_rd_valid[2]),
    .bank_rd_data   (bank_rd_data[2]),
    .bank_wr_valid  (bank_write[2]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[2]),
    .bank_rsp_data  (bank_rsp_data[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_credit     (res_credit[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  srm_tile u_tile_3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[3]),
    .disp_valid     (disp_valid[3]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[3]),
    .req_valid      (req_valid[3]),
    .req_data       (req_data[3]),
    .req_credit     (req_credit[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_data       (rsp_data[3]),
    .bank_rd_valid  (bank_rd_valid[3]),
    .bank_rd_data   (bank_rd_data[3]),
    .bank_wr_valid  (bank_write[3]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[3]),
    .bank_rsp_data  (bank_rsp_data[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_credit     (res_credit[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  srm_tile u_tile_4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[4]),
    .disp_valid     (disp_valid[4]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[4]),
    .req_valid      (req_valid[4]),
    .req_data       (req_data[4]),
    .req_credit     (req_credit[4]),
    .rsp_valid      (rsp_valid[4]),
    .rsp_data       (rsp_data[4]),
    .bank_rd_valid  (bank_rd_valid[4]),
    .bank_rd_data   (bank_rd_data[4]),
    .bank_wr_valid  (bank_write[4]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[4]),
    .bank_rsp_data  (bank_rsp_data[4]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[4]),
    .res_credit     (res_credit[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  srm_tile u_tile_5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[5]),
    .disp_valid     (disp_valid[5]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[5]),
    .req_valid      (req_valid[5]),
    .req_data       (req_data[5]),
    .req_credit     (req_credit[5]),
    .rsp_valid      (rsp_valid[5]),
    .rsp_data       (rsp_data[5]),
    .bank_rd_valid  (bank_rd_valid[5]),
    .bank_rd_data   (bank_rd_data[5]),
    .bank_wr_valid  (bank_write[5]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[5]),
    .bank_rsp_data  (bank_rsp_data[5]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[5]),
    .res_credit     (res_credit[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  srm_tile u_tile_6 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[6]),
    .disp_valid     (disp_valid[6]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[6]),
    .req_valid      (req_valid[6]),
    .req_data       (req_data[6]),
    .req_credit     (req_credit[6]),
    .rsp_valid      (rsp_valid[6]),
    .rsp_data       (rsp_data[6]),
    .bank_rd_valid  (bank_rd_valid[6]),
    .bank_rd_data   (bank_rd_data[6]),
    .bank_wr_valid  (bank_write[6]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[6]),
    .bank_rsp_data  (bank_rsp_data[6]),
    .res_valid      (res_valid[6]),
    .res_data       (res_data[6]),
    .res_credit     (res_credit[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  srm_tile u_tile_7 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_rst_n[7]),
    .disp_valid     (disp_valid[7]),
    .disp_data      (disp_data),
    .disp_credit    (disp_credit[7]),
    .req_valid      (req_valid[7]),
    .req_data       (req_data[7]),
    .req_credit     (req_credit[7]),
    .rsp_valid      (rsp_valid[7]),
    .rsp_data       (rsp_data[7]),
    .bank_rd_valid  (bank_rd_valid[7]),
    .bank_rd_data   (bank_rd_data[7]),
    .bank_wr_valid  (bank_write[7]),
    .bank_wr_addr   (write_address),
    .bank_wr_data   (write_data),
    .bank_rsp_valid (bank_rsp_valid[7]),
    .bank_rsp_data  (bank_rsp_data[7]),
    .res_valid      (res_valid[7]),
    .res_data       (res_data[7]),
    .res_credit     (res_credit[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Top chains are stitched at scan insertion.
  assign scan_out[33:32] = 2'b00;

endmodule
