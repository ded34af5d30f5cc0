// Refill pipeline from the west port to the bank write registers of the tiles.
module srm_refill
  import srm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             tiles_running,
  input  logic             refill_valid,
  input  logic [76:0]      refill_data,
  output logic             refill_ready,
  output logic [TILES-1:0] bank_write,      // middle register, one-hot bank, 0 when idle
  output logic [3:0]       sram_write,      // middle register, one-hot SRAM of the word
  output logic [9:0]       write_address,
  output logic [63:0]      write_data
);

  // WEST INPUT REGISTER (EDGE 0)
  logic        ready;
  logic        accept;
  logic        in_valid;
  logic        in_clk;
  logic [76:0] in_beat;

  // The synchronized reset also masks the registered ready, so that it falls within two edges of the reset.
  assign refill_ready = ready & ~reset;
  assign accept = refill_valid & refill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready <= tiles_running;
      in_valid <= accept;
    end
  end

  srm_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat <= refill_data;
  end

  // MIDDLE REFILL REGISTER (EDGE 1)
  logic       middle_clk;
  logic [2:0] bank;
  logic [9:0] word;

  assign bank = in_beat[REFILL_BANK_LSB +: 3];
  assign word = in_beat[REFILL_WORD_LSB +: 10];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_write <= '0;
    end else begin
      bank_write <= in_valid ? TILES'(1) << bank : '0;
    end
  end

  srm_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    sram_write <= 4'd1 << word[9:8];
    write_address <= word;
    write_data <= in_beat[63:0];
  end

endmodule
