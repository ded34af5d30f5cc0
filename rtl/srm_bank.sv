// Weight bank of the tile: four 256x64 SRAMs with their read, refill and response registers.
module srm_bank
  import srm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              bank_rd_valid,
  input  logic [16:0]       bank_rd_data,     // word, queue and source tile

  input  logic              bank_wr_valid,
  input  logic [9:0]        bank_wr_addr,
  input  logic [63:0]       bank_wr_data,

  output logic              bank_rsp_valid,
  output logic [RSP_W-1:0]  bank_rsp_data
);

  localparam int SRAMS = 4;

  // BANK READ REGISTER (EDGE 2)
  logic       read_valid;
  logic [9:0] read_word;
  logic [3:0] read_queue;
  logic [2:0] read_source;
  logic       read_clk;

  srm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (bank_rd_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_rd_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_word <= bank_rd_data[9:0];
    read_queue <= bank_rd_data[13:10];
    read_source <= bank_rd_data[16:14];
  end

  // BANK WRITE REGISTER (EDGE 2)
  logic        write_valid;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic        write_clk;

  srm_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (bank_wr_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= bank_wr_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_word <= bank_wr_addr;
    write_data <= bank_wr_data;
  end

  // SRAM ACCESS (EDGE 3)
  logic [SRAMS-1:0] read_hit;
  logic [SRAMS-1:0] write_hit;
  logic [63:0]      sram_data [SRAMS];

  always_comb begin
    for (int i = 0; i < SRAMS; i++) begin
      read_hit[i] = read_valid && (read_word[9:8] == 2'(i));
      write_hit[i] = write_valid && (write_word[9:8] == 2'(i));
    end
  end

  // The arbiter never sends a read to the SRAM that a refill writes. Should both meet, the write wins.
  srm_sram_256x64 u_bank_sram_0 (
    .clk          (clk),
    .chip_enable  (read_hit[0] | write_hit[0]),
    .write_enable (write_hit[0]),
    .address      (write_hit[0] ? write_word[7:0] : read_word[7:0]),
    .write_data   (write_data),
    .read_data    (sram_data[0])
  );

  srm_sram_256x64 u_bank_sram_1 (
    .clk          (clk),
    .chip_enable  (read_hit[1] | write_hit[1]),
    .write_enable (write_hit[1]),
    .address      (write_hit[1] ? write_word[7:0] : read_word[7:0]),
    .write_data   (write_data),
    .read_data    (sram_data[1])
  );

  srm_sram_256x64 u_bank_sram_2 (
    .clk          (clk),
    .chip_enable  (read_hit[2] | write_hit[2]),
    .write_enable (write_hit[2]),
    .address      (write_hit[2] ? write_word[7:0] : read_word[7:0]),
    .write_data   (write_data),
    .read_data    (sram_data[2])
  );

  srm_sram_256x64 u_bank_sram_3 (
    .clk          (clk),
    .chip_enable  (read_hit[3] | write_hit[3]),
    .write_enable (write_hit[3]),
    .address      (write_hit[3] ? write_word[7:0] : read_word[7:0]),
    .write_data   (write_data),
    .read_data    (sram_data[3])
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(|(read_hit & write_hit)));
    end
  end

  // READ ACCESS REGISTER (EDGE 3)
  logic       access_valid;
  logic [1:0] access_sram;
  logic [3:0] access_queue;
  logic [2:0] access_source;
  logic       access_clk;

  srm_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (read_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
    end
  end

  always_ff @(posedge access_clk) begin
    access_sram <= read_word[9:8];
    access_queue <= read_queue;
    access_source <= read_source;
  end

  // BANK RESPONSE REGISTER (EDGE 4)
  logic response_clk;

  srm_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_rsp_valid <= 1'b0;
    end else begin
      bank_rsp_valid <= access_valid;
    end
  end

  logic [63:0] response_word;
  logic [3:0]  response_queue;
  logic [2:0]  response_source;

  always_ff @(posedge response_clk) begin
    response_word <= sram_data[access_sram];
    response_queue <= access_queue;
    response_source <= access_source;
  end

  assign bank_rsp_data = {1'b0, response_source, response_queue, response_word};

endmodule
