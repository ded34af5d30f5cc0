// Tree input for one queue: a small word buffer that turns queue words into merge entries.
module srm_merge_leaf #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // pass record of this input
  input  logic        record_valid,
  input  logic        record_present,
  input  logic [15:0] record_act,

  // queue words
  output logic        want,
  input  logic        grant,
  input  logic        word_write,
  input  logic [63:0] word_data,
  input  logic        word_pair,
  input  logic        word_last,

  output logic        head_valid,
  output logic [16:0] head_key,
  output logic [32:0] head_payload,
  input  logic        head_pop
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0]   reserved;     // words held or on their way
  logic [COUNT_W-1:0]   stored;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 high_half;
  logic                 row_done;
  logic [65:0]          slot [DEPTH];
  logic [65:0]          head_word;
  logic                 head_end;
  logic                 head_entry;
  logic                 pop_entry;
  logic                 free_word;

  // WORD BUFFER
  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    srm_merge_reg #(.WIDTH(66)) u_slot (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (word_write & (write_pointer == POINTER_W'(index))),
      .d       ({word_last, word_pair, word_data}),
      .q       (slot[index])
    );
  end

  assign head_word = slot[read_pointer];
  assign want = reserved < COUNT_W'(DEPTH);

  // HEAD ENTRY
  assign head_end = record_valid & (~record_present | row_done);
  assign head_entry = record_valid & record_present & ~row_done & (stored != '0);
  assign head_valid = head_end | head_entry;
  assign head_key = head_end ? 17'h1FFFF : {1'b0, high_half ? head_word[47:32] : head_word[15:0]};
  assign head_payload = {1'b0, high_half ? head_word[63:48] : head_word[31:16], record_act};

  assign pop_entry = head_pop & ~head_end;
  assign free_word = pop_entry & (high_half | ~head_word[64]);

  // POINTERS AND STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      high_half <= 1'b0;
      row_done <= 1'b0;
    end else begin
      reserved <= reserved + COUNT_W'(grant) - COUNT_W'(free_word);
      stored <= stored + COUNT_W'(word_write) - COUNT_W'(free_word);
      if (word_write) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (free_word) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (pop_entry) begin
        high_half <= ~free_word;
      end
      if (head_pop & head_end) begin
        row_done <= 1'b0;
      end else if (free_word & head_word[65]) begin
        row_done <= 1'b1;
      end
    end
  end

endmodule
