// Small first-in first-out buffer with gated storage.
module srm_merge_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [WIDTH-1:0]     slot [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_slot
    srm_merge_reg #(.WIDTH(WIDTH)) u_slot (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (push & (write_pointer == POINTER_W'(index))),
      .d       (push_data),
      .q       (slot[index])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = slot[read_pointer];

endmodule
