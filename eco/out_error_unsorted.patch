diff --git a/design.json b/design.json
index 2279dd4..2e904b5 100644
--- a/design.json
+++ b/design.json
@@ -28,6 +28,7 @@
     "rtl/srm_xbar_queue.sv",
     "rtl/srm_xbar_arbiter.sv",
     "rtl/srm_xbar.sv",
+    "rtl/srm_collector_order.sv",
     "rtl/srm_collector_lane.sv",
     "rtl/srm_collector.sv",
     "rtl/srm_top.sv"
@@ -79,7 +80,8 @@
       "+test=refill_race +verilator+rand+reset+2 +verilator+seed+13",
       "+test=reset +verilator+rand+reset+2 +verilator+seed+14",
       "+test=ring +verilator+rand+reset+2 +verilator+seed+15",
-      "+test=reset_crossing"
+      "+test=reset_crossing",
+      "+test=unsorted +verilator+rand+reset+2 +verilator+seed+16"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/srm_model.py b/model/srm_model.py
index 2bedb2c..e4d3697 100644
--- a/model/srm_model.py
+++ b/model/srm_model.py
@@ -384,12 +384,19 @@ class Beat:
         return data
 
 
+def ascending(entries):
+    """True when every column of the row is above the one before it."""
+    return all(later[0] > earlier[0] for earlier, later in zip(entries, entries[1:]))
+
+
+# The tile flags only a cut row. The collector adds an unsorted row, which
+# only a weight row against the ascending-column rule can cause.
 def output_beats(result):
     rounded = [(column, fp32_to_bf16(value)) for column, value in result.entries]
     pieces = [rounded[index:index + BEAT_ENTRIES] for index in range(0, len(rounded), BEAT_ENTRIES)] or [[]]
     beats = [Beat(result.tag, piece, False, False) for piece in pieces]
     beats[-1].last = True
-    beats[-1].error = result.error
+    beats[-1].error = result.error or not ascending(result.entries)
     return beats
 
 
diff --git a/rtl/srm_collector_lane.sv b/rtl/srm_collector_lane.sv
index ec97f08..dfd4a8d 100644
--- a/rtl/srm_collector_lane.sv
+++ b/rtl/srm_collector_lane.sv
@@ -69,8 +69,19 @@ module srm_collector_lane
     .rounded (rounded)
   );
 
+  // COLUMN ORDER
+  logic unsorted;
+
+  srm_collector_order u_order (
+    .clk         (clk),
+    .reset       (reset),
+    .entry_valid (arrive_valid),
+    .entry       (arrive_data),
+    .unsorted    (unsorted)
+  );
+
   // Entry: error, last, valid, tag, BF16 value, column.
-  assign arrive_entry = {arrive_data[RES_ERROR], arrive_data[RES_LAST], arrive_data[RES_VALID],
+  assign arrive_entry = {arrive_data[RES_ERROR] | unsorted, arrive_data[RES_LAST], arrive_data[RES_VALID],
                          arrive_data[RES_TAG_LSB +: 16], rounded, arrive_data[15:0]};
 
   // PLACEMENT
diff --git a/rtl/srm_collector_order.sv b/rtl/srm_collector_order.sv
new file mode 100644
index 0000000..f315cd9
--- /dev/null
+++ b/rtl/srm_collector_order.sv
@@ -0,0 +1,41 @@
+// Column order check of one tile's result rows.
+module srm_collector_order
+  import srm_pkg::*;
+(
+  input  logic             clk,
+  input  logic             reset,
+  input  logic             entry_valid,   // an entry arrives from the tile
+  input  logic [RES_W-1:0] entry,
+  output logic             unsorted       // this entry or an earlier one of its row is out of order
+);
+
+  // The registers load through enables rather than a clock gate, so that they
+  // can hang on the collector's existing clock tree.
+  logic [15:0] last_column;
+  logic        have_column;
+  logic        descent_seen;
+  logic        descent;
+
+  // The fields are read from the bus in place. A one-bit name for one of them would
+  // rename a west lane's arrival register in synthesis, and the released netlist's
+  // register names must stand.
+  assign descent = entry[RES_VALID] & have_column & (entry[15:0] <= last_column);
+  assign unsorted = descent_seen | descent;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      have_column <= 1'b0;
+      descent_seen <= 1'b0;
+    end else if (entry_valid) begin
+      have_column <= ~entry[RES_LAST] & (have_column | entry[RES_VALID]);
+      descent_seen <= ~entry[RES_LAST] & unsorted;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (entry_valid & entry[RES_VALID]) begin
+      last_column <= entry[15:0];
+    end
+  end
+
+endmodule
diff --git a/tb/srm_tb.sv b/tb/srm_tb.sv
index 4c21865..b00433b 100644
--- a/tb/srm_tb.sv
+++ b/tb/srm_tb.sv
@@ -130,6 +130,8 @@ module srm_tb;
   int nonzeros_accepted = 0;
   int rows_lost = 0;
   bit [15:0] next_tag = 16'd0;
+  bit unsorted_allowed = 1'b0;            // weight rows may break the ascending-column rule
+  int rows_unsorted = 0;                  // rows checked with out_error 1 from their column order
 
   longint cycle = 0;
   real core_edge_time = 0.0;
@@ -159,6 +161,14 @@ module srm_tb;
     return 0;
   endfunction
 
+  function automatic string descent_text(int descent);
+    if (descent == -1)
+      return "none";
+    if (descent == -2)
+      return "any";
+    return $sformatf("entry %0d of beat %0d", descent % 8, descent / 8);
+  endfunction
+
   // ROW CHECK
   // A refill accepted after the row's first beat may or may not be seen, so
   // every such word is tried at its value at the first beat and after each
@@ -173,6 +183,8 @@ module srm_tb;
     bit matched;
     bit [31:0] expected[$];
     bit expected_error;
+    bit expected_cut;
+    int expected_descent;
     int passes;
 
     foreach (refill_log[i])
@@ -224,19 +236,23 @@ module srm_tb;
         stride *= option_count[k];
       end
       model.evaluate(row.nonzeros);
-      if (model.unsorted)
+      if (model.unsorted && !unsorted_allowed)
         fail($sformatf("tag %0d: the bench sent a weight row with unsorted columns", row.tag));
       foreach (model.result[i])
         candidate.push_back({fp32_to_bf16(model.result[i].sum), model.result[i].column});
       if (c == 0) begin
         expected = candidate;
-        expected_error = model.error;
+        expected_error = model.output_error();
+        expected_cut = model.error;
+        expected_descent = model.first_descent();
         passes = model.passes;
       end
-      if (candidate == row.entries && model.error == row.error_seen)
+      if (candidate == row.entries && model.output_error() == row.error_seen)
         matched = 1;
     end
     store.override_words.delete();
+    if (matched && model.first_descent() >= 0)
+      rows_unsorted++;
 
     if (!matched) begin
       int first_difference;
@@ -253,8 +269,9 @@ module srm_tb;
         fail($sformatf("tag %0d (first beat at cycle %0d, %0d nonzeros, %0d passes): expected %0d entries, got %0d",
                        row.tag, row.first_edge, row.nonzeros.size(), passes, expected.size(), row.entries.size()));
       else
-        fail($sformatf("tag %0d (first beat at cycle %0d, %0d nonzeros, %0d passes): expected out_error %0d, got %0d",
-                       row.tag, row.first_edge, row.nonzeros.size(), passes, expected_error, row.error_seen));
+        fail($sformatf("tag %0d (first beat at cycle %0d, %0d nonzeros, %0d passes, %0d entries): expected out_error %0d (cut %0d, first descent %s), got %0d",
+                       row.tag, row.first_edge, row.nonzeros.size(), passes, expected.size(), expected_error, expected_cut,
+                       descent_text(expected_descent), row.error_seen));
       if (keys.size() > 0)
         note($sformatf("tag %0d raced with refills to %0d words; no combination of their old and new values matched", row.tag, keys.size()));
     end
@@ -1003,7 +1020,7 @@ module srm_tb;
     model = new(store);
     model.evaluate(nonzeros);
     passes = model.passes;
-    error = model.error;
+    error = model.output_error();
   endfunction
 
   task automatic wait_rows(string what);
@@ -2304,6 +2321,422 @@ module srm_tb;
     stop_traffic();
   endtask
 
+  // UNSORTED WEIGHT ROWS
+  // Each directed case is a list of weight rows placed at the same words of
+  // every bank, so that a row sent to any tile can read every bank. The model
+  // must show what the case is meant to show before the row is sent.
+  class unsorted_case;
+    string name;
+    int starts[$];
+    int lengths[$];
+    bit cut;                              // row cut expected
+    int descent;                          // first descending entry, -1 for none, -2 for any
+    int passes;                           // fewest passes expected
+  endclass
+
+  unsorted_case unsorted_cases[$];
+  unsorted_case held_cases[$];            // also sent with every beat held
+  unsorted_case long_case;                // long enough to be cut off by a core reset
+  nonzero_t unsorted_pool[$];
+  int case_word = 0;
+
+  function automatic int place_columns(int columns[$]);
+    int start;
+    start = case_word;
+    /* verilator unroll_disable */
+    for (int b = 0; b < BANKS; b++)
+      load_weight_row(b, start, columns);
+    case_word += (columns.size() + 1) / 2;
+    return start;
+  endfunction
+
+  // Ascending in steps of 10, with a single descent of 5 into index position
+  function automatic void stepped_columns(int count, int position, output int columns[$], input int first = 100);
+    columns.delete();
+    /* verilator unroll_disable */
+    for (int i = 0; i < count; i++)
+      columns.push_back(first + 10 * i - ((i >= position) ? 15 : 0));
+  endfunction
+
+  function automatic unsorted_case add_case(string name, int descent, bit cut = 0, int passes = 1);
+    unsorted_case entry;
+    entry = new;
+    entry.name = name;
+    entry.descent = descent;
+    entry.cut = cut;
+    entry.passes = passes;
+    unsorted_cases.push_back(entry);
+    return entry;
+  endfunction
+
+  function automatic void add_weight_row(unsorted_case entry, int start, int length);
+    entry.starts.push_back(start);
+    entry.lengths.push_back(length);
+  endfunction
+
+  function automatic void add_columns(unsorted_case entry, int columns[$]);
+    add_weight_row(entry, place_columns(columns), columns.size());
+  endfunction
+
+  function automatic void add_position_case(int count, int position);
+    unsorted_case entry;
+    int columns[$];
+    entry = add_case($sformatf("%0d entries, descent into entry %0d of beat %0d", count, position % 8, position / 8), position);
+    stepped_columns(count, position, columns);
+    add_columns(entry, columns);
+    held_cases.push_back(entry);
+  endfunction
+
+  task automatic load_unsorted_cases();
+    int sorted_rows[$], sorted_lengths[$], columns[$];
+    int falling, falling_length;
+    unsorted_case entry;
+
+    // sorted weight rows over overlapping columns
+    /* verilator unroll_disable */
+    for (int i = 0; i < 3; i++) begin
+      random_columns(12 - 2 * i, 0, 200, columns);
+      sorted_rows.push_back(place_columns(columns));
+      sorted_lengths.push_back(columns.size());
+    end
+    columns = '{150, 160, 90, 100, 10};
+    falling = place_columns(columns);
+    falling_length = columns.size();
+
+    entry = add_case("sorted, three weight rows", -1);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 3; i++)
+      add_weight_row(entry, sorted_rows[i], sorted_lengths[i]);
+    held_cases.push_back(entry);
+
+    // one descent at each place in a beat, from a single weight row
+    add_position_case(12, 1);
+    add_position_case(12, 7);
+    add_position_case(12, 8);
+    add_position_case(20, 9);
+    add_position_case(20, 15);
+    add_position_case(20, 16);
+    add_position_case(19, 18);
+    add_position_case(17, 16);
+    add_position_case(16, 15);
+    add_position_case(16, 8);
+    add_position_case(2, 1);
+    long_case = add_case("64 entries, descent into entry 1 of beat 0", 1);
+    stepped_columns(64, 1, columns);
+    add_columns(long_case, columns);
+
+    // whole column width
+    entry = add_case("descent from 0xFFFF to 0", 2);
+    add_columns(entry, '{16'h1234, 16'hFFFF, 16'h0000, 16'h0005});
+    entry = add_case("descent in the lowest column bit", 2);
+    add_columns(entry, '{16'h0050, 16'h0101, 16'h0100, 16'h0200});
+    entry = add_case("descent in the highest column bit alone", 2);
+    add_columns(entry, '{16'h8001, 16'h8002, 16'h7FFF});
+    entry = add_case("0x8000 to 0x7FFF, ending at 0xFFFF", 2);
+    add_columns(entry, '{16'h0001, 16'h8000, 16'h7FFF, 16'hFFFF});
+    entry = add_case("sorted from column 0 to 0xFFFF", -1);
+    add_columns(entry, '{16'h0000, 16'h0001, 16'h00FF, 16'h0100, 16'h7FFF, 16'h8000, 16'hFFFE, 16'hFFFF});
+    entry = add_case("single entry", -1);
+    add_columns(entry, '{77});
+
+    // repeated columns
+    entry = add_case("repeated column 3, 5, 5, 7", -1);
+    add_columns(entry, '{3, 5, 5, 7});
+    entry = add_case("repeated column across a beat boundary", -1);
+    add_columns(entry, '{10, 11, 12, 13, 14, 15, 16, 17, 17, 18, 19});
+    entry = add_case("one column four times", -1);
+    add_columns(entry, '{4, 4, 4, 4});
+    entry = add_case("repeated columns met in the tree", -1);
+    add_columns(entry, '{3, 5, 5, 7});
+    add_columns(entry, '{5, 6});
+    add_columns(entry, '{2, 5});
+    entry = add_case("repeated column after a fall, 5, 3, 5", 1);
+    add_columns(entry, '{5, 3, 5});
+    entry = add_case("empty row", -1, 0, 0);
+
+    // unsorted inputs meeting in the tree
+    entry = add_case("4, 2 against 2, 4", 2);
+    add_columns(entry, '{4, 2});
+    add_columns(entry, '{2, 4});
+    entry = add_case("unsorted rows on all four inputs", -2);
+    add_columns(entry, '{30, 10, 20, 10, 40});
+    add_columns(entry, '{20, 10, 30});
+    add_columns(entry, '{25, 15, 10, 35, 5, 45});
+    add_columns(entry, '{10, 20, 10});
+
+    // multi-pass rows
+    entry = add_case("descent in pass 1 of two", -2, 0, 2);
+    add_weight_row(entry, falling, falling_length);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 5; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    entry = add_case("sorted, three passes", -1, 0, 3);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 9; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    entry = add_case("descent in pass 1 of three", -2, 0, 3);
+    add_weight_row(entry, falling, falling_length);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 8; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    entry = add_case("descent in the last pass", -2, 0, 2);
+    /* verilator unroll_disable */
+    for (int i = 0; i < 5; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    add_weight_row(entry, falling, falling_length);
+    entry = add_case("repeated column in two passes", -1, 0, 2);
+    add_columns(entry, '{3, 5, 5, 7});
+    /* verilator unroll_disable */
+    for (int i = 0; i < 5; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    entry = add_case("longest row, descent in pass 1", -2, 0, 5);
+    add_weight_row(entry, falling, falling_length);
+    /* verilator unroll_disable */
+    for (int i = 0; i < MAX_ROW_NNZ - 1; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+
+    // cut rows
+    entry = add_case("cut and unsorted", -2, 1, 5);
+    add_weight_row(entry, falling, falling_length);
+    /* verilator unroll_disable */
+    for (int i = 0; i < MAX_ROW_NNZ; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    entry = add_case("cut, the dropped weight row unsorted", -1, 1, 5);
+    /* verilator unroll_disable */
+    for (int i = 0; i < MAX_ROW_NNZ; i++)
+      add_weight_row(entry, sorted_rows[i % 3], sorted_lengths[i % 3]);
+    add_weight_row(entry, falling, falling_length);
+    entry = add_case("empty weight row", -1);
+    add_weight_row(entry, falling, 0);
+  endtask
+
+  // Weight rows of random kinds over few columns, so that inputs collide
+  task automatic load_unsorted_pool();
+    /* verilator unroll_disable */
+    for (int i = 0; i < 48; i++) begin
+      int columns[$];
+      int length, bank, start;
+      length = pick(1, 24);
+      bank = i % BANKS;
+      start = 512 + (i / BANKS) * 12;
+      columns.delete();
+      case (i % 5)
+        0: random_columns(length, 0, 96, columns);
+        1: begin
+          /* verilator unroll_disable */
+          for (int k = 0; k < length; k++)
+            columns.push_back(pick(0, 63));
+          columns.sort();
+        end
+        2: begin
+          /* verilator unroll_disable */
+          for (int k = 0; k < length; k++)
+            columns.push_back(pick(0, 63));
+        end
+        3: stepped_columns(length, pick(1, length), columns, pick(0, 40));
+        default: begin
+          /* verilator unroll_disable */
+          for (int k = 0; k < length; k++)
+            columns.push_back(pick(0, 65535));
+        end
+      endcase
+      load_weight_row(bank, start, columns);
+      unsorted_pool.push_back(make_nonzero(16'd0, bank, start, length));
+    end
+  endtask
+
+  task automatic feed_pool_row();
+    nonzero_t row[$];
+    int count;
+    count = chance(5) ? MAX_ROW_NNZ + 1 : pick(0, 10);
+    /* verilator unroll_disable */
+    for (int i = 0; i < count; i++)
+      row.push_back(with_value(unsorted_pool[pick(0, unsorted_pool.size() - 1)]));
+    feed(row, pick(0, 2));
+  endtask
+
+  function automatic void send_case(unsorted_case entry, int lane, bit report);
+    nonzero_t row[$];
+    row_model model;
+    int descent;
+    /* verilator unroll_disable */
+    foreach (entry.starts[i])
+      row.push_back(make_nonzero(random_value(118, 136), (lane + i) % BANKS, entry.starts[i], entry.lengths[i]));
+    model = new(store);
+    model.evaluate(row);
+    descent = model.first_descent();
+    if (model.error != entry.cut || model.passes < entry.passes || (entry.descent == -1 && descent >= 0)
+        || (entry.descent == -2 && descent < 0) || (entry.descent >= 0 && descent != entry.descent))
+      fail($sformatf("case '%s': the model gives cut %0d, %0d passes, first descent %s, not cut %0d, %0d passes, first descent %s",
+                     entry.name, model.error, model.passes, descent_text(descent), entry.cut, entry.passes, descent_text(entry.descent)));
+    if (report)
+      note($sformatf("case '%s': %0d weight rows, %0d passes, %0d entries, cut %0d, first descent %s, out_error %0d expected",
+                     entry.name, row.size(), model.passes, model.result.size(), model.error, descent_text(descent), model.output_error()));
+    send_row(row, pick(0, 2));
+  endfunction
+
+  // ROW ORDER
+  // With one tile enabled, every beat must belong to the oldest row not yet
+  // finished, so rows of the tile neither interleave nor overtake each other.
+  bit order_check = 1'b0;
+  bit order_in_row = 1'b0;
+  bit [15:0] order_tags[$];
+  bit [15:0] previous_tag = 16'd0;
+  bit previous_last = 1'b1;
+  int interleaved = 0;                    // beats taken while another row was unfinished
+
+  always @(posedge core_clk) begin : order_monitor
+    if (out_valid && out_ready) begin
+      if (out_tag != previous_tag && !previous_last)
+        interleaved++;
+      previous_tag = out_tag;
+      previous_last = out_last;
+    end
+    if (order_check) begin
+      if (act_valid && act_ready) begin
+        if (!order_in_row)
+          order_tags.push_back(act_data[97:82]);
+        order_in_row = !act_data[100];
+      end
+      if (out_valid && out_ready) begin
+        if (order_tags.size() == 0)
+          fail($sformatf("tile alone: beat of tag %0d with no row open", out_tag));
+        else if (out_tag != order_tags[0])
+          fail($sformatf("tile alone: beat of tag %0d while tag %0d, accepted earlier, is not finished", out_tag, order_tags[0]));
+        else if (out_last)
+          void'(order_tags.pop_front());
+      end
+    end
+  end
+
+  // OUTPUT BACK-PRESSURE
+  // Every beat is offered for hold cycles with out_ready 0 before it is
+  // taken, so stalls fall on both sides of each descent.
+  task automatic hold_beats(int hold, output int held, output int beats);
+    int waited;
+    held = 0;
+    beats = 0;
+    waited = 0;
+    out_manual = 1;
+    @(negedge core_clk);
+    out_ready <= 1'b0;
+    /* verilator unroll_disable */
+    while (!idle()) begin
+      @(posedge core_clk);
+      if (out_valid && out_ready) begin
+        beats++;
+        waited = 0;
+      end
+      else if (out_valid) begin
+        held++;
+        waited++;
+      end
+      @(negedge core_clk);
+      out_ready <= waited >= hold;
+    end
+    out_manual = 0;
+  endtask
+
+  task automatic test_unsorted();
+    int rows_before, unsorted_before, held, beats;
+    unsorted_allowed = 1;
+    load_unsorted_cases();
+    load_unsorted_pool();
+    wait_refills();
+    note($sformatf("%0d directed cases, %0d of them also with every beat held, %0d pool weight rows",
+                   unsorted_cases.size(), held_cases.size(), unsorted_pool.size()));
+
+    // each tile alone
+    /* verilator unroll_disable */
+    for (int lane = 0; lane < BANKS; lane++) begin
+      set_tile_enable(8'd1 << lane);
+      wait_act_ready(100, $sformatf("with only tile %0d enabled", lane));
+      rows_before = rows_finished;
+      unsorted_before = rows_unsorted;
+      order_tags.delete();
+      order_in_row = 0;
+      order_check = 1;
+
+      out_ready_percent = 100;
+      /* verilator unroll_disable */
+      foreach (unsorted_cases[k])
+        send_case(unsorted_cases[k], lane, lane == 0);
+      wait_idle($sformatf("for the directed cases on tile %0d", lane));
+
+      /* verilator unroll_disable */
+      foreach (held_cases[k])
+        send_case(held_cases[k], lane, 0);
+      hold_beats(4 + lane, held, beats);
+      if (held != (4 + lane) * beats)
+        fail($sformatf("tile %0d: %0d beats held %0d cycles in all, not %0d each", lane, beats, held, 4 + lane));
+
+      out_ready_percent = pick(30, 90);
+      /* verilator unroll_disable */
+      for (int r = 0; r < 12; r++)
+        feed_pool_row();
+      wait_idle($sformatf("for the pool rows on tile %0d", lane));
+      order_check = 0;
+      if (order_tags.size() != 0)
+        fail($sformatf("tile %0d: %0d rows accepted but not finished", lane, order_tags.size()));
+      note($sformatf("tile %0d alone: %0d rows in the order accepted, %0d of them with out_error 1 from their column order, %0d beats held %0d cycles each",
+                     lane, rows_finished - rows_before, rows_unsorted - unsorted_before, beats, 4 + lane));
+    end
+
+    // core reset with a descent already in the collector
+    // The row is longer than the collector holds with out_ready 0, so the
+    // reset falls between its entries. The rows that the same tile sends
+    // after the reset must not inherit its flag.
+    set_tile_enable(8'h01);
+    wait_act_ready(100, "before the core reset");
+    send_case(long_case, 0, 0);
+    out_manual = 1;
+    @(negedge core_clk);
+    out_ready <= 1'b0;
+    /* verilator unroll_disable */
+    while (!out_valid)
+      @(posedge core_clk);
+    core_reset_pulse();
+    out_manual = 0;
+    first_access("core reset with a descent in the collector");
+    if (rows_lost == 0)
+      fail("the core reset met no row in flight");
+    rewrite_uncertain();
+    wait_refills();
+    rows_before = rows_finished;
+    send_case(held_cases[0], 0, 0);
+    wait_idle("after the core reset");
+    note($sformatf("core reset with a descent in tile 0's lane: %0d rows after it checked", rows_finished - rows_before));
+
+    // all tiles, rows interleaved at the output
+    set_tile_enable(8'hFF);
+    rows_before = rows_finished;
+    unsorted_before = rows_unsorted;
+    interleaved = 0;
+    act_gap_percent = 20;
+    act_gap_longest = 3;
+    feeding = 1;
+    fork
+      /* verilator unroll_disable */
+      while (feeding || act_queue.size() > 0 || live.size() > 0) begin
+        out_ready_percent = pick(20, 100);
+        wait_cycles(pick(20, 120));
+      end
+    join_none
+    /* verilator unroll_disable */
+    foreach (unsorted_cases[k])
+      send_case(unsorted_cases[k], k, 0);
+    /* verilator unroll_disable */
+    for (int r = 0; r < 48; r++)
+      feed_pool_row();
+    feeding = 0;
+    wait_idle("for the rows on all tiles");
+    out_ready_percent = 100;
+    if (interleaved == 0)
+      fail("all tiles: the beats of rows from different tiles never interleaved");
+    note($sformatf("all tiles: %0d rows, %0d of them with out_error 1 from their column order, %0d beats taken while another row was unfinished",
+                   rows_finished - rows_before, rows_unsorted - unsorted_before, interleaved));
+  endtask
+
   // RUN
   initial begin : run
     int unsigned seed;
@@ -2388,6 +2821,7 @@ module srm_tb;
       "reset": test_reset();
       "ring": test_ring();
       "reset_crossing": test_reset_crossing();
+      "unsorted": test_unsorted();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle("at the end of the run");
diff --git a/tb/srm_tb_model.sv b/tb/srm_tb_model.sv
index 9a3bab1..a3818ae 100644
--- a/tb/srm_tb_model.sv
+++ b/tb/srm_tb_model.sv
@@ -197,8 +197,9 @@ package srm_tb_model;
   endfunction
 
   // ONE PASS
-  // Inputs hold ascending columns, so equal columns leave the tree in input
-  // order and the merge reduces to a scan over the heads.
+  // Pairs of inputs merge level by level, and a node lets its left input go
+  // first on equal columns. Runs of equal columns leaving the tree are then
+  // summed. Inputs need not be sorted, so the tree is followed exactly.
   class row_model;
     weight_store store;
     entry_t result[$];
@@ -211,14 +212,30 @@ package srm_tb_model;
       this.store = store;
     endfunction
 
+    function void merge_two(entry_t left[$], entry_t right[$], output entry_t merged[$]);
+      int i, j;
+      merged.delete();
+      i = 0;
+      j = 0;
+      while (i < left.size() || j < right.size())
+        if (i == left.size() || (j < right.size() && right[j].column < left[i].column)) begin
+          merged.push_back(right[j]);
+          j++;
+        end
+        else begin
+          merged.push_back(left[i]);
+          i++;
+        end
+    endfunction
+
     function void merge_pass(nonzero_t rows[$], bit with_partial);
       entry_t inputs [RADIX][$];
-      int heads [RADIX];
+      entry_t paired [RADIX][$];
       int width;
       int first;
+      int index;
       entry_t merged[$];
       first = with_partial ? 1 : 0;
-      width = first + rows.size();
       if (with_partial)
         inputs[0] = result;
       foreach (rows[r]) begin
@@ -234,25 +251,31 @@ package srm_tb_model;
         end
         products += rows[r].length;
       end
-      for (int i = 0; i < RADIX; i++)
-        heads[i] = 0;
-      forever begin
-        int lowest;
+
+      // merge tree
+      width = RADIX;
+      while (width > 1) begin
+        for (int k = 0; k < width / 2; k++)
+          merge_two(inputs[2 * k], inputs[2 * k + 1], paired[k]);
+        if (width % 2)
+          paired[width / 2] = inputs[width - 1];
+        width = (width + 1) / 2;
+        for (int k = 0; k < width; k++)
+          inputs[k] = paired[k];
+      end
+
+      // accumulation of equal columns
+      merged.delete();
+      index = 0;
+      while (index < inputs[0].size()) begin
         bit [31:0] group[$];
         entry_t entry;
         group.delete();
-        lowest = 1 << 16;
-        for (int i = 0; i < width; i++)
-          if (heads[i] < inputs[i].size() && int'(inputs[i][heads[i]].column) < lowest)
-            lowest = int'(inputs[i][heads[i]].column);
-        if (lowest == (1 << 16))
-          break;
-        for (int i = 0; i < width; i++)
-          if (heads[i] < inputs[i].size() && int'(inputs[i][heads[i]].column) == lowest) begin
-            group.push_back(inputs[i][heads[i]].sum);
-            heads[i]++;
-          end
-        entry.column = 16'(lowest);
+        entry.column = inputs[0][index].column;
+        while (index < inputs[0].size() && inputs[0][index].column == entry.column) begin
+          group.push_back(inputs[0][index].sum);
+          index++;
+        end
         entry.sum = reduce_group(group);
         merged.push_back(entry);
       end
@@ -260,6 +283,20 @@ package srm_tb_model;
       passes++;
     endfunction
 
+    // OUTPUT ORDER
+    // Index of the first entry at or below the entry before it, or -1 when
+    // the columns ascend strictly.
+    function int first_descent();
+      for (int i = 1; i < result.size(); i++)
+        if (result[i].column <= result[i - 1].column)
+          return i;
+      return -1;
+    endfunction
+
+    function bit output_error();
+      return error || first_descent() >= 0;
+    endfunction
+
     // PASS PLANNING
     function int fitting(nonzero_t kept[$], int first, int most, int partial, int capacity);
       int total, taken;
diff --git a/tests/test_model.py b/tests/test_model.py
index e0ee492..9f0e7c4 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -236,8 +236,48 @@ def test_unsorted_weight_rows_follow_the_tree():
     engine.refill(model.refill_beat(0, 0, [(4, 0x3F80), (2, 0x3F80)]))
     engine.refill(model.refill_beat(1, 0, [(2, 0x3F80), (4, 0x3F80)]))
     row = model.ActivationRow(3, [model.Nonzero(0x3F80, 0, 0, 2), model.Nonzero(0x4000, 1, 0, 2)])
-    entries = model.output_beats(run_row(engine, row))[0].entries
-    assert entries == [(2, 0x4000), (4, 0x3F80), (2, 0x3F80), (4, 0x4000)]
+    beats = model.output_beats(run_row(engine, row))
+    assert beats[0].entries == [(2, 0x4000), (4, 0x3F80), (2, 0x3F80), (4, 0x4000)]
+    assert beats[0].error
+
+
+def test_repeated_column_in_a_weight_row_is_summed_and_not_flagged():
+    engine = model.Engine()
+    engine.refill(model.refill_beat(0, 0, [(3, 0x3F80), (3, 0x3F80)]))
+    engine.refill(model.refill_beat(0, 1, [(5, 0x3F80), (0, 0)]))
+    row = model.ActivationRow(4, [model.Nonzero(0x3F80, 0, 0, 3)])
+    beats = model.output_beats(run_row(engine, row))
+    assert beats[0].entries == [(3, 0x4000), (5, 0x3F80)]
+    assert not beats[0].error
+    assert not run_row(engine, row).error
+
+
+def test_descent_in_a_partial_row_survives_the_last_pass():
+    engine = model.Engine()
+    engine.refill(model.refill_beat(0, 0, [(9, 0x3F80), (1, 0x3F80)]))
+    for bank in range(1, 8):
+        engine.refill(model.refill_beat(bank, 0, [(20 + bank, 0x3F80), (0, 0)]))
+    nonzeros = [model.Nonzero(0x3F80, 0, 0, 2)] + [model.Nonzero(0x3F80, bank, 0, 1) for bank in range(1, 8)]
+    row = model.ActivationRow(5, nonzeros)
+    result = run_row(engine, row)
+    assert len(result.passes) > 1
+    assert not result.error
+    columns = [column for column, _ in result.entries]
+    assert columns.index(9) < columns.index(1)
+    assert model.output_beats(result)[-1].error
+
+
+def test_unsorted_flag_spans_beats_and_sits_on_the_last():
+    engine = model.Engine()
+    engine.refill(model.refill_beat(0, 0, [(1, 0x3F80), (2, 0x3F80)]))
+    engine.refill(model.refill_beat(0, 1, [(3, 0x3F80), (4, 0x3F80)]))
+    engine.refill(model.refill_beat(0, 2, [(5, 0x3F80), (6, 0x3F80)]))
+    engine.refill(model.refill_beat(0, 3, [(7, 0x3F80), (8, 0x3F80)]))
+    engine.refill(model.refill_beat(0, 4, [(0, 0x3F80), (10, 0x3F80)]))
+    row = model.ActivationRow(6, [model.Nonzero(0x3F80, 0, 0, 10)])
+    beats = model.output_beats(run_row(engine, row))
+    assert [beat.count for beat in beats] == [8, 2]
+    assert [beat.error for beat in beats] == [False, True]
 
 
 def test_equal_columns_leave_the_tree_in_input_order():
