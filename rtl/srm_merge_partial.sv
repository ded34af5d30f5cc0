// Read side of the partial-row buffer: streams the previous pass back into input 0.
module srm_merge_partial (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // pass record of input 0, when it reads the partial row
  input  logic        record_valid,
  input  logic        record_both,
  input  logic        record_half,

  // count left by the pass that wrote the buffer
  input  logic        partial_ready,
  input  logic [9:0]  partial_count,
  output logic        partial_take,

  // SRAM read port
  output logic [1:0]  read_enable,
  output logic [7:0]  read_address,
  input  logic [47:0] read_data_0,
  input  logic [47:0] read_data_1,

  output logic        head_valid,
  output logic [16:0] head_key,
  output logic [32:0] head_payload,
  input  logic        head_pop
);

  localparam int DEPTH = 4;

  logic        loaded;
  logic [9:0]  count;
  logic [9:0]  issue_index;
  logic [9:0]  pop_index;
  logic [2:0]  reserved;     // entries buffered or in the SRAM pipeline
  logic [2:0]  stored;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        issue;
  logic        issue_sram;
  logic [1:0]  read_stage;   // SRAM that was read in the previous cycle
  logic [1:0]  capture_stage;
  logic [47:0] capture_0;
  logic [47:0] capture_1;
  logic [47:0] capture_data;
  logic        capture_valid;
  logic [47:0] slot [DEPTH];
  logic        head_end;
  logic        head_entry;
  logic        pop_entry;
  logic        start;

  // START OF A PASS
  assign start = record_valid & ~loaded & partial_ready;
  assign partial_take = start;

  // READ ISSUE
  assign issue = loaded & (issue_index != count) & (reserved != 3'(DEPTH));
  assign issue_sram = record_both ? issue_index[8] : record_half;
  assign read_enable = {issue & issue_sram, issue & ~issue_sram};
  assign read_address = issue_index[7:0];

  // SRAM CAPTURE
  srm_merge_reg #(.WIDTH(48)) u_capture_0 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (read_stage[0]),
    .d       (read_data_0),
    .q       (capture_0)
  );

  srm_merge_reg #(.WIDTH(48)) u_capture_1 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (read_stage[1]),
    .d       (read_data_1),
    .q       (capture_1)
  );

  assign capture_valid = capture_stage != 2'b00;
  assign capture_data = capture_stage[1] ? capture_1 : capture_0;

  // ENTRY BUFFER
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    srm_merge_reg #(.WIDTH(48)) u_slot (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (capture_valid & (write_pointer == 2'(index))),
      .d       (capture_data),
      .q       (slot[index])
    );
  end

  // HEAD ENTRY
  assign head_end = record_valid & loaded & (pop_index == count);
  assign head_entry = record_valid & loaded & (pop_index != count) & (stored != 3'd0);
  assign head_valid = head_end | head_entry;
  assign head_key = head_end ? 17'h1FFFF : {1'b0, slot[read_pointer][15:0]};
  assign head_payload = {1'b1, slot[read_pointer][47:16]};
  assign pop_entry = head_pop & ~head_end;

  // COUNT REGISTER
  logic count_clk;

  srm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= 10'd0;
    end else begin
      count <= partial_count;
    end
  end

  // INDEX COUNTERS
  logic issue_clk;
  logic pop_clk;

  srm_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (start | issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  srm_clock_gate u_pop_gate (
    .clk       (clk),
    .enable    (start | pop_entry),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (reset | start) begin
      issue_index <= 10'd0;
    end else begin
      issue_index <= issue_index + 10'd1;
    end
  end

  always_ff @(posedge pop_clk) begin
    if (reset | start) begin
      pop_index <= 10'd0;
    end else begin
      pop_index <= pop_index + 10'd1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      reserved <= 3'd0;
      stored <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      read_stage <= 2'b00;
      capture_stage <= 2'b00;
    end else begin
      if (start) begin
        loaded <= 1'b1;
      end else if (head_pop & head_end) begin
        loaded <= 1'b0;
      end
      reserved <= reserved + 3'(issue) - 3'(pop_entry);
      stored <= stored + 3'(capture_valid) - 3'(pop_entry);
      write_pointer <= write_pointer + 2'(capture_valid);
      read_pointer <= read_pointer + 2'(pop_entry);
      read_stage <= read_enable;
      capture_stage <= read_stage;
    end
  end

endmodule
