// Two-input merge node on the 17-bit key with a two-entry output buffer.
module srm_merge_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        left_valid,
  input  logic [16:0] left_key,
  input  logic [32:0] left_payload,
  output logic        left_pop,

  input  logic        right_valid,
  input  logic [16:0] right_key,
  input  logic [32:0] right_payload,
  output logic        right_pop,

  output logic        out_valid,
  output logic [16:0] out_key,
  output logic [32:0] out_payload,
  input  logic        out_pop
);

  localparam int ENTRY_W = 17 + 33;

  logic [1:0]         count;
  logic               write_pointer;
  logic               read_pointer;
  logic               push;
  logic               take_left;
  logic               both_end;
  logic [ENTRY_W-1:0] entry_in;
  logic [ENTRY_W-1:0] slot [2];

  // COMPARE AND SELECT
  assign push = left_valid & right_valid & (count != 2'd2);
  assign take_left = left_key <= right_key;
  assign both_end = left_key[16] & right_key[16];
  assign left_pop = push & take_left;
  assign right_pop = push & (~take_left | both_end);
  assign entry_in = take_left ? {left_key, left_payload} : {right_key, right_payload};

  // BUFFER
  for (genvar index = 0; index < 2; index++) begin : g_slot
    srm_merge_reg #(.WIDTH(ENTRY_W)) u_slot (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (push & (write_pointer == 1'(index))),
      .d       (entry_in),
      .q       (slot[index])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, out_pop};
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ out_pop;
    end
  end

  assign out_valid = count != 2'd0;
  assign {out_key, out_payload} = slot[read_pointer];

endmodule
