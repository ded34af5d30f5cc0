// Sum of each group of equal columns as even chain plus odd chain, one product a cycle.
module srm_merge_reduce (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_end,        // end of pass
  input  logic        in_empty,      // end of a pass that had no entry
  input  logic        in_last,       // last entry of its group
  input  logic        in_pass_last,  // last entry of its pass
  input  logic        in_later,      // position two or more in its group
  input  logic        in_odd,        // odd position in its group
  input  logic        in_bank,
  input  logic [15:0] in_column,
  input  logic [31:0] in_value,

  output logic        out_valid,
  output logic        out_end,
  output logic        out_empty,
  output logic        out_pass_last,
  output logic [15:0] out_column,
  output logic [31:0] out_sum
);

  // INPUT REGISTER
  logic        entry_valid;
  logic        entry_end;
  logic        entry_empty;
  logic        entry_last;
  logic        entry_pass_last;
  logic        entry_later;
  logic        entry_odd;
  logic        entry_bank;
  logic [15:0] entry_column;
  logic [31:0] entry_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  srm_merge_reg #(.WIDTH(7 + 16 + 32)) u_entry (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({in_end, in_empty, in_last, in_pass_last, in_later, in_odd, in_bank, in_column, in_value}),
    .q       ({entry_end, entry_empty, entry_last, entry_pass_last, entry_later, entry_odd, entry_bank,
               entry_column, entry_value})
  );

  // CHAIN REGISTERS
  // Groups take the two banks in turn, so a group can start while the previous one still combines.
  logic        chain_add;
  logic        chain_start;
  logic        add_valid;
  logic        add_bank;
  logic        add_odd;
  logic [31:0] add_sum;
  logic [31:0] chain [2][2];     // [bank][odd]

  assign chain_add = entry_valid & ~entry_end & entry_later;
  assign chain_start = entry_valid & ~entry_end & ~entry_later;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar odd = 0; odd < 2; odd++) begin : g_chain
      logic start_here;
      logic add_here;

      assign start_here = chain_start & (entry_bank == 1'(bank)) & (entry_odd == 1'(odd));
      assign add_here = add_valid & (add_bank == 1'(bank)) & (add_odd == 1'(odd));

      srm_merge_reg #(.WIDTH(32)) u_chain (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .enable  (start_here | add_here),
        .d       (add_here ? add_sum : entry_value),
        .q       (chain[bank][odd])
      );
    end
  end

  // CHAIN ADDER
  srm_fp32_add u_chain_add (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (chain_add),
    .in_a     (chain[entry_bank][entry_odd]),
    .in_b     (entry_value),
    .out_sum  (add_sum)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
      add_bank <= 1'b0;
      add_odd <= 1'b0;
    end else begin
      add_valid <= chain_add;
      add_bank <= entry_bank;
      add_odd <= entry_odd;
    end
  end

  // GROUP DELAY
  // Only group ends and pass ends go on. The combine starts two cycles after the last entry,
  // when the chain adder has written its final value.
  logic        wait_valid [2];
  logic        wait_end [2];
  logic        wait_empty [2];
  logic        wait_pass_last [2];
  logic        wait_single [2];
  logic        wait_bank [2];
  logic [15:0] wait_column [2];
  logic        group_end;

  assign group_end = entry_valid & (entry_end | entry_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= group_end;
      wait_valid[1] <= wait_valid[0];
    end
  end

  srm_merge_reg #(.WIDTH(5 + 16)) u_wait_0 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (group_end),
    .d       ({entry_end, entry_empty, entry_pass_last, ~entry_later & ~entry_odd, entry_bank, entry_column}),
    .q       ({wait_end[0], wait_empty[0], wait_pass_last[0], wait_single[0], wait_bank[0], wait_column[0]})
  );

  srm_merge_reg #(.WIDTH(5 + 16)) u_wait_1 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (wait_valid[0]),
    .d       ({wait_end[0], wait_empty[0], wait_pass_last[0], wait_single[0], wait_bank[0], wait_column[0]}),
    .q       ({wait_end[1], wait_empty[1], wait_pass_last[1], wait_single[1], wait_bank[1], wait_column[1]})
  );

  // COMBINE E + O
  // A group of one adds -0, which returns every value unchanged, -0 included.
  logic        combine;
  logic [31:0] combine_b;
  logic [31:0] combine_sum;

  assign combine = wait_valid[1] & ~wait_end[1];
  assign combine_b = wait_single[1] ? 32'h8000_0000 : chain[wait_bank[1]][1];

  // The combine is outside the chain loop, so it takes one more register.
  srm_fp32_add #(.MIDDLE_STAGE(1'b1)) u_combine (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .in_valid (combine),
    .in_a     (chain[wait_bank[1]][0]),
    .in_b     (combine_b),
    .out_sum  (combine_sum)
  );

  logic [1:0]  sum_valid;
  logic        sum_end [2];
  logic        sum_empty [2];
  logic        sum_pass_last [2];
  logic [15:0] sum_column [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 2'b00;
      out_valid <= 1'b0;
    end else begin
      sum_valid <= {sum_valid[0], wait_valid[1]};
      out_valid <= sum_valid[1];
    end
  end

  srm_merge_reg #(.WIDTH(3 + 16)) u_sum_0 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (wait_valid[1]),
    .d       ({wait_end[1], wait_empty[1], wait_pass_last[1], wait_column[1]}),
    .q       ({sum_end[0], sum_empty[0], sum_pass_last[0], sum_column[0]})
  );

  srm_merge_reg #(.WIDTH(3 + 16)) u_sum_1 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (sum_valid[0]),
    .d       ({sum_end[0], sum_empty[0], sum_pass_last[0], sum_column[0]}),
    .q       ({sum_end[1], sum_empty[1], sum_pass_last[1], sum_column[1]})
  );

  // RESULT REGISTER
  srm_merge_reg #(.WIDTH(3 + 16 + 32)) u_result (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (sum_valid[1]),
    .d       ({sum_end[1], sum_empty[1], sum_pass_last[1], sum_column[1], combine_sum}),
    .q       ({out_end, out_empty, out_pass_last, out_column, out_sum})
  );

endmodule
