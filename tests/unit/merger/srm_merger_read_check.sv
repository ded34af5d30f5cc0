// Reference model of the merger's queue-read round robin, bound into every srm_merger.
module srm_merger_read_check
  import srm_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic [RADIX-1:0]      leaf_want,
  input logic [RADIX-1:0]      queue_valid,
  input logic                  queue_pop,
  input logic [QUEUE_ID_W-1:0] queue_pop_id,
  input logic [RADIX-1:0]      pop_grant
);

  logic [RADIX-1:0]      request;
  logic                  expected_pop;
  logic [QUEUE_ID_W-1:0] expected_id;
  logic [QUEUE_ID_W-1:0] last_read;
  logic                  armed = 1'b0;

  assign request = leaf_want & queue_valid;

  // EXPECTED READ
  // The first requesting queue after the last one read, counting up and wrapping past RADIX - 1.
  always_comb begin
    expected_pop = request != '0;
    expected_id = '0;
    for (int step = RADIX; step >= 1; step--) begin
      int queue;
      queue = (int'(last_read) + step) % RADIX;
      if (request[queue]) begin
        expected_id = QUEUE_ID_W'(queue);
      end
    end
  end

  // The model keeps its own last read, so a wrong grant is not copied into it.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_read <= '0;
      armed <= 1'b1;
    end else if (expected_pop) begin
      last_read <= expected_id;
    end
  end

  // COMPARE
  always_ff @(posedge clk) begin
    if (armed && !reset) begin
      if (queue_pop !== expected_pop) begin
        $error("queue read %b with requests %b, expected %b", queue_pop, request, expected_pop);
      end else if (expected_pop && (queue_pop_id !== expected_id || pop_grant !== RADIX'(1) << expected_id)) begin
        $error("read queue %0d (grant %b) with requests %b after queue %0d, expected queue %0d",
               queue_pop_id, pop_grant, request, last_read, expected_id);
      end
    end
  end

endmodule

bind srm_merger srm_merger_read_check u_read_check (
  .clk          (clk),
  .reset        (reset),
  .leaf_want    (leaf_want),
  .queue_valid  (queue_valid),
  .queue_pop    (queue_pop),
  .queue_pop_id (queue_pop_id),
  .pop_grant    (pop_grant)
);
