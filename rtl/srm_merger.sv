// Merge tree, multiply and column reduction of one tile, with the partial-row buffer.
module srm_merger
  import srm_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // queue heads from the fetcher
  input  logic [RADIX-1:0]      queue_valid,
  input  logic [RADIX-1:0]      queue_pair,
  input  logic [RADIX-1:0]      queue_last,
  output logic                  queue_pop,
  output logic [QUEUE_ID_W-1:0] queue_pop_id,
  input  logic [63:0]           queue_read_data,

  // pass records from the sequencer
  input  logic                  pass_valid,
  output logic                  pass_ready,
  input  logic [PASS_W-1:0]     pass_data,
  output logic                  pass_done,
  output logic [9:0]            pass_count,

  // result entries
  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [RES_W-1:0]      result_data
);

  localparam int PASS_DEPTH = 4;
  localparam int LEAF_DEPTH = 2;     // queue words held by each input
  localparam int RESULT_DEPTH = 10;  // covers the pipeline from the front register to the result buffer
  localparam int ROOT_LEVEL = $clog2(RADIX);

  function automatic int level_width(int level);
    int width;
    width = RADIX;
    for (int step = 0; step < level; step++) begin
      width = (width + 1) / 2;
    end
    return width;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base = base + level_width(step);
    end
    return base;
  endfunction

  localparam int STREAMS = level_base(ROOT_LEVEL + 1);
  localparam int ROOT = STREAMS - 1;

  // PASS RECORDS
  // One write pointer, one read pointer for every input and one for the output side, which is always
  // the last to leave a record.
  logic [2:0]        pass_write_pointer;
  logic [2:0]        output_pointer;
  logic [2:0]        leaf_pointer [RADIX];
  logic [PASS_W-1:0] pass_entry [PASS_DEPTH];
  logic              pass_accept;

  assign pass_ready = (pass_write_pointer ^ output_pointer) != 3'b100;
  assign pass_accept = pass_valid & pass_ready;

  for (genvar index = 0; index < PASS_DEPTH; index++) begin : g_pass
    srm_merge_reg #(.WIDTH(PASS_W)) u_entry (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (pass_accept & (pass_write_pointer[1:0] == 2'(index))),
      .d       (pass_data),
      .q       (pass_entry[index])
    );
  end

  // STREAMS OF THE TREE
  logic [STREAMS-1:0]        stream_valid;
  logic [STREAMS-1:0]        stream_pop;
  logic [STREAMS-1:0][16:0]  stream_key;
  logic [STREAMS-1:0][32:0]  stream_payload;

  // QUEUE POP
  logic [RADIX-1:0]      leaf_want;
  logic [RADIX-1:0]      pop_request;
  logic [RADIX-1:0]      pop_grant;
  logic [RADIX-1:0]      above_last;
  logic [RADIX-1:0]      request_above;
  logic [QUEUE_ID_W-1:0] last_grant;
  logic                  word_valid;
  logic [QUEUE_ID_W-1:0] word_queue;
  logic                  word_pair;
  logic                  word_last;

  assign pop_request = leaf_want & queue_valid;

  // Round robin: the first request above the last grant, else the first request.
  always_comb begin
    for (int index = 0; index < RADIX; index++) begin
      above_last[index] = QUEUE_ID_W'(index) > last_grant;
    end
  end

  assign request_above = pop_request & above_last;

  always_comb begin
    pop_grant = '0;
    queue_pop_id = '0;
    for (int index = RADIX - 1; index >= 0; index--) begin
      if (request_above != '0) begin
        if (request_above[index]) begin
          pop_grant = RADIX'(1) << index;
          queue_pop_id = QUEUE_ID_W'(index);
        end
      end else if (pop_request[index]) begin
        pop_grant = RADIX'(1) << index;
        queue_pop_id = QUEUE_ID_W'(index);
      end
    end
  end

  assign queue_pop = pop_request != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
      word_valid <= 1'b0;
      word_queue <= '0;
      word_pair <= 1'b0;
      word_last <= 1'b0;
    end else begin
      if (queue_pop) begin
        last_grant <= queue_pop_id;
      end
      word_valid <= queue_pop;
      word_queue <= queue_pop_id;
      word_pair <= (queue_pair & pop_grant) != '0;
      word_last <= (queue_last & pop_grant) != '0;
    end
  end

  // INPUTS
  logic        partial_ready;
  logic [9:0]  partial_count;
  logic        partial_take;
  logic [1:0]  partial_read;
  logic [7:0]  partial_address;
  logic [63:0] sram_read_data [2];
  logic        read_partial;
  logic        partial_valid;
  logic [16:0] partial_key;
  logic [32:0] partial_payload;
  logic        leaf_0_valid;
  logic [16:0] leaf_0_key;
  logic [32:0] leaf_0_payload;

  for (genvar index = 0; index < RADIX; index++) begin : g_leaf
    logic [PASS_W-1:0] record;
    logic              record_valid;
    logic              head_valid;
    logic [16:0]       head_key;
    logic [32:0]       head_payload;
    logic              head_pop;

    assign record = pass_entry[leaf_pointer[index][1:0]];
    assign record_valid = leaf_pointer[index] != pass_write_pointer;

    srm_merge_leaf #(.DEPTH(LEAF_DEPTH)) u_leaf (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .record_valid   (record_valid),
      .record_present (record[PASS_PRESENT_LSB + index]),
      .record_act     (record[PASS_ACT_LSB + 16 * index +: 16]),
      .want           (leaf_want[index]),
      .grant          (pop_grant[index]),
      .word_write     (word_valid & (word_queue == QUEUE_ID_W'(index))),
      .word_data      (queue_read_data),
      .word_pair      (word_pair),
      .word_last      (word_last),
      .head_valid     (head_valid),
      .head_key       (head_key),
      .head_payload   (head_payload),
      .head_pop       (head_pop)
    );

    if (index == 0) begin : g_partial
      assign read_partial = record[PASS_READ_PARTIAL];
      assign leaf_0_valid = head_valid;
      assign leaf_0_key = head_key;
      assign leaf_0_payload = head_payload;
      assign head_pop = stream_pop[0] & ~read_partial;

      srm_merge_partial u_partial_read (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .record_valid  (record_valid & read_partial),
        .record_both   (record[PASS_READ_BOTH]),
        .record_half   (record[PASS_READ_HALF]),
        .partial_ready (partial_ready),
        .partial_count (partial_count),
        .partial_take  (partial_take),
        .read_enable   (partial_read),
        .read_address  (partial_address),
        .read_data_0   (sram_read_data[0][47:0]),
        .read_data_1   (sram_read_data[1][47:0]),
        .head_valid    (partial_valid),
        .head_key      (partial_key),
        .head_payload  (partial_payload),
        .head_pop      (stream_pop[0] & read_partial)
      );

      assign stream_valid[0] = read_partial ? partial_valid : leaf_0_valid;
      assign stream_key[0] = read_partial ? partial_key : leaf_0_key;
      assign stream_payload[0] = read_partial ? partial_payload : leaf_0_payload;
    end else begin : g_queue
      assign head_pop = stream_pop[index];
      assign stream_valid[index] = head_valid;
      assign stream_key[index] = head_key;
      assign stream_payload[index] = head_payload;
    end

    // An input leaves its record when the tree takes its end of stream.
    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_pointer[index] <= 3'd0;
      end else if (stream_pop[index] & stream_key[index][16]) begin
        leaf_pointer[index] <= leaf_pointer[index] + 3'd1;
      end
    end
  end

  // MERGE TREE
  // An odd stream at the end of a level passes to the next level without a node.
  for (genvar level = 0; level < ROOT_LEVEL; level++) begin : g_level
    for (genvar index = 0; index < level_width(level + 1); index++) begin : g_node
      localparam int LEFT = level_base(level) + 2 * index;
      localparam int RIGHT = LEFT + 1;
      localparam int OUT = level_base(level + 1) + index;

      if (2 * index + 1 < level_width(level)) begin : g_merge
        srm_merge_node u_node (
          .clk           (clk),
          .reset         (reset),
          .scan_en       (scan_en),
          .left_valid    (stream_valid[LEFT]),
          .left_key      (stream_key[LEFT]),
          .left_payload  (stream_payload[LEFT]),
          .left_pop      (stream_pop[LEFT]),
          .right_valid   (stream_valid[RIGHT]),
          .right_key     (stream_key[RIGHT]),
          .right_payload (stream_payload[RIGHT]),
          .right_pop     (stream_pop[RIGHT]),
          .out_valid     (stream_valid[OUT]),
          .out_key       (stream_key[OUT]),
          .out_payload   (stream_payload[OUT]),
          .out_pop       (stream_pop[OUT])
        );
      end else begin : g_through
        assign stream_valid[OUT] = stream_valid[LEFT];
        assign stream_key[OUT] = stream_key[LEFT];
        assign stream_payload[OUT] = stream_payload[LEFT];
        assign stream_pop[LEFT] = stream_pop[OUT];
      end
    end
  end

  // FRONT REGISTER
  // An entry waits here until the next one is known, so that it leaves marked as last of its group.
  logic        front_valid;
  logic [16:0] front_key;
  logic [32:0] front_payload;
  logic        front_end;
  logic        front_advance;
  logic        root_pop;
  logic        front_last;
  logic        front_pass_last;
  logic        credit_ok;
  logic [3:0]  credits_used;     // result entries buffered or on their way

  assign front_end = front_key[16];
  assign front_advance = front_valid & (front_end | stream_valid[ROOT]) & credit_ok;
  assign root_pop = stream_valid[ROOT] & (~front_valid | front_advance);
  assign stream_pop[ROOT] = root_pop;
  assign front_last = stream_key[ROOT][16] | (stream_key[ROOT][15:0] != front_key[15:0]);
  assign front_pass_last = stream_key[ROOT][16];

  srm_merge_reg #(.WIDTH(17 + 33)) u_front (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (root_pop),
    .d       ({stream_key[ROOT], stream_payload[ROOT]}),
    .q       ({front_key, front_payload})
  );

  // GROUP POSITION
  logic first_next;
  logic previous_later;
  logic previous_odd;
  logic previous_bank;
  logic pass_has_entry;
  logic position_later;
  logic position_odd;
  logic position_bank;
  logic front_produces;

  assign position_later = ~first_next & (previous_later | previous_odd);
  assign position_odd = ~first_next & ~previous_odd;
  assign position_bank = first_next ? ~previous_bank : previous_bank;
  assign front_produces = front_end ? ~pass_has_entry : front_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      first_next <= 1'b1;
      previous_later <= 1'b0;
      previous_odd <= 1'b0;
      previous_bank <= 1'b0;
      pass_has_entry <= 1'b0;
    end else begin
      front_valid <= root_pop | (front_valid & ~front_advance);
      if (front_advance) begin
        if (front_end) begin
          first_next <= 1'b1;
          pass_has_entry <= 1'b0;
        end else begin
          first_next <= front_last;
          previous_later <= position_later;
          previous_odd <= position_odd;
          previous_bank <= position_bank;
          pass_has_entry <= 1'b1;
        end
      end
    end
  end

  // MULTIPLY
  logic        stage_valid;
  logic        stage_end;
  logic        stage_empty;
  logic        stage_last;
  logic        stage_pass_last;
  logic        stage_later;
  logic        stage_odd;
  logic        stage_bank;
  logic [15:0] stage_column;
  logic [31:0] product;

  srm_bf16_mul u_multiply (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (front_advance),
    .in_bypass (front_payload[32]),
    .in_a      (front_payload[31:16]),
    .in_b      (front_payload[15:0]),
    .in_value  (front_payload[31:0]),
    .out_value (product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= front_advance;
    end
  end

  srm_merge_reg #(.WIDTH(7 + 16)) u_stage (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (front_advance),
    .d       ({front_end, ~pass_has_entry, front_last, front_pass_last, position_later, position_odd,
               position_bank, front_key[15:0]}),
    .q       ({stage_end, stage_empty, stage_last, stage_pass_last, stage_later, stage_odd, stage_bank,
               stage_column})
  );

  // REDUCTION
  logic        sum_valid;
  logic        sum_end;
  logic        sum_empty;
  logic        sum_pass_last;
  logic [15:0] sum_column;
  logic [31:0] sum_value;

  srm_merge_reduce u_reduce (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (stage_valid),
    .in_end        (stage_end),
    .in_empty      (stage_empty),
    .in_last       (stage_last),
    .in_pass_last  (stage_pass_last),
    .in_later      (stage_later),
    .in_odd        (stage_odd),
    .in_bank       (stage_bank),
    .in_column     (stage_column),
    .in_value      (product),
    .out_valid     (sum_valid),
    .out_end       (sum_end),
    .out_empty     (sum_empty),
    .out_pass_last (sum_pass_last),
    .out_column    (sum_column),
    .out_sum       (sum_value)
  );

  // OUTPUT SIDE
  logic [PASS_W-1:0] output_record;
  logic              output_final;
  logic              output_produces;
  logic              result_push;
  logic              result_pop;
  logic [RES_W-1:0]  result_entry;
  logic              buffer_write;
  logic              pass_retire;
  logic [9:0]        write_count;

  assign output_record = pass_entry[output_pointer[1:0]];
  assign output_final = output_record[PASS_FINAL];
  assign output_produces = sum_valid & (~sum_end | sum_empty);
  assign result_push = output_produces & output_final;
  assign buffer_write = sum_valid & ~sum_end & ~output_final;
  assign pass_retire = sum_valid & sum_end;

  always_comb begin
    result_entry = '0;
    result_entry[15:0] = sum_end ? 16'd0 : sum_column;
    result_entry[RES_SUM_LSB +: 32] = sum_end ? 32'd0 : sum_value;
    result_entry[RES_TAG_LSB +: 16] = output_record[PASS_TAG_LSB +: 16];
    result_entry[RES_LAST] = sum_end | sum_pass_last;
    result_entry[RES_ERROR] = (sum_end | sum_pass_last) & output_record[PASS_ERROR];
    result_entry[RES_VALID] = ~sum_end;
  end

  srm_merge_fifo #(.WIDTH(RES_W), .DEPTH(RESULT_DEPTH)) u_result (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_data  (result_entry),
    .head_valid (result_valid),
    .head_data  (result_data),
    .pop        (result_pop)
  );

  assign result_pop = result_valid & result_ready;

  // RESULT CREDITS
  // Every entry that can reach the result buffer takes a credit when it leaves the front register.
  logic credit_take;
  logic credit_drop;

  assign credit_ok = credits_used != 4'(RESULT_DEPTH);
  assign credit_take = front_advance & front_produces;
  assign credit_drop = output_produces & ~output_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + 4'(credit_take) - 4'(credit_drop) - 4'(result_pop);
    end
  end

  // BUFFER WRITE
  logic        write_valid;
  logic        write_sram;
  logic [7:0]  write_address;
  logic [47:0] write_data;
  logic        count_clk;

  srm_merge_reg #(.WIDTH(1 + 8 + 48)) u_write (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (buffer_write),
    .d       ({output_record[PASS_WRITE_BOTH] ? write_count[8] : output_record[PASS_WRITE_HALF],
               write_count[7:0], sum_value, sum_column}),
    .q       ({write_sram, write_address, write_data})
  );

  srm_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (buffer_write | pass_retire),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset | pass_retire) begin
      write_count <= 10'd0;
    end else begin
      write_count <= write_count + 10'd1;
    end
  end

  // PASS DONE
  logic count_load;
  logic done_clk;

  assign count_load = pass_retire & ~output_final;

  srm_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (pass_retire),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (reset) begin
      pass_count <= 10'd0;
    end else begin
      pass_count <= output_final ? 10'd0 : write_count;
    end
  end

  srm_merge_reg #(.WIDTH(10)) u_partial_count (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (count_load),
    .d       (write_count),
    .q       (partial_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_write_pointer <= 3'd0;
      output_pointer <= 3'd0;
      pass_done <= 1'b0;
      partial_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (pass_accept) begin
        pass_write_pointer <= pass_write_pointer + 3'd1;
      end
      if (pass_retire) begin
        output_pointer <= output_pointer + 3'd1;
      end
      pass_done <= pass_retire;
      if (count_load) begin
        partial_ready <= 1'b1;
      end else if (partial_take) begin
        partial_ready <= 1'b0;
      end
      write_valid <= buffer_write;
    end
  end

  // PARTIAL-ROW BUFFER
  // Reads and writes never meet on one SRAM: a pass reads only after the previous pass has written
  // its last entry, and it writes the other SRAM.
  logic write_0;
  logic write_1;

  assign write_0 = write_valid & ~write_sram;
  assign write_1 = write_valid & write_sram;

  srm_sram_256x64 u_partial_0 (
    .clk          (clk),
    .chip_enable  (write_0 | partial_read[0]),
    .write_enable (write_0),
    .address      (write_0 ? write_address : partial_address),
    .write_data   ({16'd0, write_data}),
    .read_data    (sram_read_data[0])
  );

  srm_sram_256x64 u_partial_1 (
    .clk          (clk),
    .chip_enable  (write_1 | partial_read[1]),
    .write_enable (write_1),
    .address      (write_1 ? write_address : partial_address),
    .write_data   ({16'd0, write_data}),
    .read_data    (sram_read_data[1])
  );

endmodule
