package srm_tb_model;

  // SIZES
  localparam int RADIX = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 1024;
  localparam int QUEUE_WORDS = 64 / RADIX;
  localparam int MAX_ROW_NNZ = 4 * RADIX;
  localparam int TWO_PASS_ENTRIES = 512;
  localparam int PASS_ENTRIES = 256;

  localparam bit [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam bit [15:0] BF16_NAN = 16'h7FC0;

  typedef struct packed {
    bit [15:0] value;
    bit [2:0] bank;
    bit [9:0] start;
    bit [11:0] length;
  } nonzero_t;

  typedef struct packed {
    bit [15:0] column;
    bit [31:0] sum;
  } entry_t;

  // BF16 MULTIPLY
  function automatic bit [31:0] bf16_multiply(bit [15:0] a, bit [15:0] b);
    bit sign;
    bit a_nan, b_nan, a_inf, b_inf, a_zero, b_zero;
    bit [15:0] product;
    int exponent;
    bit [22:0] fraction;
    sign = a[15] ^ b[15];
    a_nan = a[14:7] == 8'hFF && a[6:0] != 0;
    b_nan = b[14:7] == 8'hFF && b[6:0] != 0;
    a_inf = a[14:7] == 8'hFF && a[6:0] == 0;
    b_inf = b[14:7] == 8'hFF && b[6:0] == 0;
    a_zero = a[14:7] == 0;
    b_zero = b[14:7] == 0;
    if (a_nan || b_nan)
      return FP32_NAN;
    if (a_inf || b_inf)
      return (a_zero || b_zero) ? FP32_NAN : {sign, 8'hFF, 23'd0};
    if (a_zero || b_zero)
      return {sign, 31'd0};
    product = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127 + int'(product[15]);
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign, 31'd0};
    fraction = product[15] ? {product[14:0], 8'd0} : {product[13:0], 9'd0};
    return {sign, exponent[7:0], fraction};
  endfunction

  // FP32 ADD
  // The operands are placed exactly on a 2^-149 grid, so the sum needs no
  // guard bits and rounding sees the whole remainder.
  function automatic bit [31:0] fp32_round(bit sign, bit [279:0] magnitude, int top);
    bit [279:0] remainder, half;
    bit [24:0] significand;
    int msb, shift, exponent;
    if (magnitude < (280'd1 << 23))
      return {sign, 31'd0};
    msb = top;
    while (!magnitude[msb])
      msb--;
    shift = msb - 23;
    significand = 25'(magnitude >> shift);
    if (shift > 0) begin
      remainder = magnitude & ((280'd1 << shift) - 1);
      half = 280'd1 << (shift - 1);
      if (remainder > half || (remainder == half && significand[0]))
        significand++;
    end
    if (significand[24]) begin
      significand = significand >> 1;
      shift++;
    end
    exponent = shift + 1;
    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, exponent[7:0], significand[22:0]};
  endfunction

  function automatic bit [31:0] fp32_add(bit [31:0] x, bit [31:0] y);
    bit x_nan, y_nan, x_inf, y_inf, x_zero, y_zero;
    bit [279:0] mx, my;
    int top;
    x_nan = x[30:23] == 8'hFF && x[22:0] != 0;
    y_nan = y[30:23] == 8'hFF && y[22:0] != 0;
    x_inf = x[30:23] == 8'hFF && x[22:0] == 0;
    y_inf = y[30:23] == 8'hFF && y[22:0] == 0;
    x_zero = x[30:23] == 0;
    y_zero = y[30:23] == 0;
    if (x_nan || y_nan)
      return FP32_NAN;
    if (x_inf && y_inf)
      return (x[31] != y[31]) ? FP32_NAN : x;
    if (x_inf)
      return x;
    if (y_inf)
      return y;
    if (x_zero && y_zero)
      return {x[31] & y[31], 31'd0};
    if (x_zero)
      return y;
    if (y_zero)
      return x;
    mx = 280'({1'b1, x[22:0]}) << (x[30:23] - 1);
    my = 280'({1'b1, y[22:0]}) << (y[30:23] - 1);
    top = (x[30:23] > y[30:23] ? int'(x[30:23]) : int'(y[30:23])) + 24;
    if (x[31] == y[31])
      return fp32_round(x[31], mx + my, top);
    if (mx == my)
      return 32'd0;
    if (mx > my)
      return fp32_round(x[31], mx - my, top);
    return fp32_round(y[31], my - mx, top);
  endfunction

  // FP32 TO BF16
  function automatic bit [15:0] fp32_to_bf16(bit [31:0] x);
    bit [15:0] upper;
    if (x[30:23] == 8'hFF)
      return (x[22:0] != 0) ? BF16_NAN : x[31:16];
    if (x[30:23] == 0)
      return {x[31], 15'd0};
    upper = x[31:16];
    if (x[15:0] > 16'h8000 || (x[15:0] == 16'h8000 && upper[0]))
      upper++;
    return upper;
  endfunction

  // GROUP REDUCTION
  function automatic bit [31:0] reduce_group(bit [31:0] group[$]);
    bit [31:0] even, odd;
    if (group.size() == 1)
      return group[0];
    even = group[0];
    odd = group[1];
    for (int i = 2; i < group.size(); i += 2)
      even = fp32_add(even, group[i]);
    for (int i = 3; i < group.size(); i += 2)
      odd = fp32_add(odd, group[i]);
    return fp32_add(even, odd);
  endfunction

  // One column merged in passes: RADIX products first, then up to RADIX - 1
  // at a time behind the partial sum.
  function automatic bit [31:0] pass_sum(bit [31:0] group[$]);
    bit [31:0] partial;
    bit [31:0] inputs[$];
    for (int i = 0; i < group.size() && i < RADIX; i++)
      inputs.push_back(group[i]);
    partial = reduce_group(inputs);
    for (int first = RADIX; first < group.size(); first += RADIX - 1) begin
      inputs = '{partial};
      for (int i = first; i < group.size() && i < first + RADIX - 1; i++)
        inputs.push_back(group[i]);
      partial = reduce_group(inputs);
    end
    return partial;
  endfunction

  // WEIGHT STORE
  class weight_store;
    bit [63:0] words [BANKS][BANK_WORDS];
    bit [63:0] override_words [int];

    function bit [63:0] word(int bank, int address);
      int key;
      key = bank * BANK_WORDS + address;
      if (override_words.exists(key))
        return override_words[key];
      return words[bank][address];
    endfunction

    function bit [31:0] nonzero(nonzero_t row, int index);
      bit [63:0] data;
      data = word(row.bank, (int'(row.start) + index / 2) % BANK_WORDS);
      return index[0] ? data[63:32] : data[31:0];
    endfunction
  endclass

  function automatic int words_of(nonzero_t row);
    return (int'(row.length) + 1) / 2;
  endfunction

  function automatic bit reads_word(nonzero_t row, int bank, int address);
    int offset;
    if (row.bank != bank[2:0])
      return 0;
    offset = (address - int'(row.start) + BANK_WORDS) % BANK_WORDS;
    return offset < words_of(row);
  endfunction

  // ONE PASS
  // Pairs of inputs merge level by level, and a node lets its left input go
  // first on equal columns. Runs of equal columns leaving the tree are then
  // summed. Inputs need not be sorted, so the tree is followed exactly.
  class row_model;
    weight_store store;
    entry_t result[$];
    bit error;
    int passes;
    int products;
    bit unsorted;

    function new(weight_store store);
      this.store = store;
    endfunction

    function void merge_two(entry_t left[$], entry_t right[$], output entry_t merged[$]);
      int i, j;
      merged.delete();
      i = 0;
      j = 0;
      while (i < left.size() || j < right.size())
        if (i == left.size() || (j < right.size() && right[j].column < left[i].column)) begin
          merged.push_back(right[j]);
          j++;
        end
        else begin
          merged.push_back(left[i]);
          i++;
        end
    endfunction

    function void merge_pass(nonzero_t rows[$], bit with_partial);
      entry_t inputs [RADIX][$];
      entry_t paired [RADIX][$];
      int width;
      int first;
      int index;
      entry_t merged[$];
      first = with_partial ? 1 : 0;
      if (with_partial)
        inputs[0] = result;
      foreach (rows[r]) begin
        for (int i = 0; i < rows[r].length; i++) begin
          bit [31:0] weight;
          entry_t entry;
          weight = store.nonzero(rows[r], i);
          entry.column = weight[15:0];
          entry.sum = bf16_multiply(rows[r].value, weight[31:16]);
          if (inputs[first + r].size() > 0 && inputs[first + r][$].column >= entry.column)
            unsorted = 1;
          inputs[first + r].push_back(entry);
        end
        products += rows[r].length;
      end

      // merge tree
      width = RADIX;
      while (width > 1) begin
        for (int k = 0; k < width / 2; k++)
          merge_two(inputs[2 * k], inputs[2 * k + 1], paired[k]);
        if (width % 2)
          paired[width / 2] = inputs[width - 1];
        width = (width + 1) / 2;
        for (int k = 0; k < width; k++)
          inputs[k] = paired[k];
      end

      // accumulation of equal columns
      merged.delete();
      index = 0;
      while (index < inputs[0].size()) begin
        bit [31:0] group[$];
        entry_t entry;
        group.delete();
        entry.column = inputs[0][index].column;
        while (index < inputs[0].size() && inputs[0][index].column == entry.column) begin
          group.push_back(inputs[0][index].sum);
          index++;
        end
        entry.sum = reduce_group(group);
        merged.push_back(entry);
      end
      result = merged;
      passes++;
    endfunction

    // OUTPUT ORDER
    // Index of the first entry at or below the entry before it, or -1 when
    // the columns ascend strictly.
    function int first_descent();
      for (int i = 1; i < result.size(); i++)
        if (result[i].column <= result[i - 1].column)
          return i;
      return -1;
    endfunction

    function bit output_error();
      return error || first_descent() >= 0;
    endfunction

    // PASS PLANNING
    function int fitting(nonzero_t kept[$], int first, int most, int partial, int capacity);
      int total, taken;
      total = partial;
      taken = 0;
      while (taken < most && first + taken < kept.size()
             && total + int'(kept[first + taken].length) <= capacity) begin
        total += int'(kept[first + taken].length);
        taken++;
      end
      return taken;
    endfunction

    function void evaluate(nonzero_t row[$]);
      nonzero_t kept[$];
      int next;
      bit started;
      result.delete();
      error = 0;
      passes = 0;
      products = 0;
      unsorted = 0;
      kept = row;
      if (kept.size() > MAX_ROW_NNZ) begin
        kept = kept[0:MAX_ROW_NNZ-1];
        error = 1;
      end
      next = 0;
      started = 0;
      forever begin
        int most, left, taken;
        nonzero_t chosen[$];
        chosen.delete();
        most = started ? RADIX - 1 : RADIX;
        left = kept.size() - next;
        if (left <= most) begin
          if (left > 0)
            chosen = kept[next:kept.size()-1];
          if (left > 0 || started)
            merge_pass(chosen, started);
          break;
        end
        if (!started) begin
          taken = fitting(kept, next, most, 0, TWO_PASS_ENTRIES);
          if (left - taken > RADIX - 1)
            taken = fitting(kept, next, most, 0, PASS_ENTRIES);
        end
        else
          taken = fitting(kept, next, most, result.size(), PASS_ENTRIES);
        // a pass that fits no weight row becomes the last, with a full set of inputs
        if (taken == 0) begin
          error = 1;
          chosen = kept[next:next+most-1];
          merge_pass(chosen, started);
          break;
        end
        chosen = kept[next:next+taken-1];
        merge_pass(chosen, started);
        next += taken;
        started = 1;
      end
    endfunction
  endclass

  // ROW BOOKKEEPING
  class row_record;
    bit [15:0] tag;
    nonzero_t nonzeros[$];
    longint first_edge;
    bit input_done;
    bit output_done;
    bit error_seen;
    bit [31:0] entries[$];
    longint beat_edges[$];
  endclass

  class pending_row;
    bit [127:0] beats[$];
    int refill_mark;
  endclass

  typedef struct {
    longint cycle;
    int key;
    bit [63:0] old_word;
    bit [63:0] new_word;
  } refill_record_t;

endpackage
