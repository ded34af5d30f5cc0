// Reference arithmetic, merge and pass planning of one tile.
package tile_ref_pkg;

  import srm_pkg::*;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  typedef struct {
    int          column;
    logic [31:0] value;     // FP32
  } entry_t;

  typedef struct {
    logic [15:0] value;     // BF16 activation
    int          bank;
    int          start;
    int          length;
  } nonzero_t;

  // FP32 HELPERS
  function automatic logic is_nan(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic is_zero(input logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  function automatic real to_real(input logic [31:0] x);
    logic [63:0] bits;
    if (is_zero(x)) begin
      return x[31] ? -0.0 : 0.0;
    end
    bits = {x[31], 11'(int'(x[30:23]) - 127 + 1023), x[22:0], 29'd0};
    return $bitstoreal(bits);
  endfunction

  // Rounds to FP32 (nearest even), gives infinity on overflow and zero of the sign below 2^-126.
  function automatic logic [31:0] from_real(input real r);
    logic [63:0] bits;
    logic [53:0] mantissa;
    logic [24:0] kept;
    logic [28:0] rest;
    int          exponent;
    bits = $realtobits(r);
    if (bits[62:52] == 0) begin
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent < 1) begin
      return {bits[63], 31'd0};
    end
    mantissa = {2'b01, bits[51:0]};
    kept = mantissa[53:29];
    rest = mantissa[28:0];
    if (rest > 29'h1000_0000 || (rest == 29'h1000_0000 && kept[0])) begin
      kept = kept + 1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] multiply(input logic [15:0] a, input logic [15:0] w);
    logic [31:0] x;
    logic [31:0] y;
    logic        sign;
    x = {a, 16'd0};
    y = {w, 16'd0};
    sign = x[31] ^ y[31];
    if (is_nan(x) || is_nan(y)) begin
      return QUIET_NAN;
    end
    if ((is_inf(x) && is_zero(y)) || (is_inf(y) && is_zero(x))) begin
      return QUIET_NAN;
    end
    if (is_inf(x) || is_inf(y)) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (is_zero(x) || is_zero(y)) begin
      return {sign, 31'd0};
    end
    return from_real(to_real(x) * to_real(y));
  endfunction

  function automatic logic [31:0] add(input logic [31:0] x, input logic [31:0] y);
    real sum;
    if (is_nan(x) || is_nan(y)) begin
      return QUIET_NAN;
    end
    if (is_inf(x) && is_inf(y)) begin
      return (x[31] != y[31]) ? QUIET_NAN : x;
    end
    if (is_inf(x)) begin
      return x;
    end
    if (is_inf(y)) begin
      return y;
    end
    if (is_zero(x) && is_zero(y)) begin
      return {x[31] & y[31], 31'd0};
    end
    if (is_zero(x)) begin
      return y;
    end
    if (is_zero(y)) begin
      return x;
    end
    sum = to_real(x) + to_real(y);
    if (sum == 0.0) begin
      return 32'd0;
    end
    return from_real(sum);
  endfunction

  // Even positions, odd positions, then E + O.
  function automatic logic [31:0] reduce(input logic [31:0] group[$]);
    logic [31:0] even_sum;
    logic [31:0] odd_sum;
    if (group.size() == 1) begin
      return group[0];
    end
    even_sum = group[0];
    for (int k = 2; k < group.size(); k += 2) begin
      even_sum = add(even_sum, group[k]);
    end
    odd_sum = group[1];
    for (int k = 3; k < group.size(); k += 2) begin
      odd_sum = add(odd_sum, group[k]);
    end
    return add(even_sum, odd_sum);
  endfunction

  // MERGE OF ONE PASS
  // The partial row is input 0 of its groups. Weight rows follow in input order.
  function automatic void merge_pass(input entry_t partial[$], input nonzero_t rows[$],
                                     ref logic [63:0] memory[1024], output entry_t merged[$]);
    logic [31:0] groups[int][$];
    int          columns[$];
    foreach (partial[i]) begin
      groups[partial[i].column].push_back(partial[i].value);
    end
    foreach (rows[r]) begin
      for (int k = 0; k < rows[r].length; k++) begin
        logic [63:0] word;
        logic [31:0] weight;
        word = memory[(rows[r].start + k / 2) % 1024];
        weight = (k % 2 == 0) ? word[31:0] : word[63:32];
        groups[int'(weight[15:0])].push_back(multiply(rows[r].value, weight[31:16]));
      end
    end
    merged.delete();
    foreach (groups[column]) begin
      entry_t item;
      item.column = column;
      item.value = reduce(groups[column]);
      merged.push_back(item);
    end
  endfunction

  // ROW THROUGH ITS PASSES
  // Returns the result entries, the cut flag and the number of passes.
  function automatic void merge_row(input nonzero_t row[$], ref logic [63:0] memory[1024],
                                    output entry_t result[$], output logic cut, output int passes);
    entry_t   partial[$];
    nonzero_t taken[$];
    int       position;
    int       count;
    int       capacity;
    int       limit;
    int       sum;
    int       fit;
    cut = 1'b0;
    passes = 0;
    position = 0;
    partial.delete();
    count = row.size();
    forever begin
      passes++;
      limit = (passes == 1) ? RADIX : RADIX - 1;
      taken.delete();
      if (count - position <= limit) begin
        for (int i = position; i < count; i++) begin
          taken.push_back(row[i]);
        end
        merge_pass(partial, taken, memory, result);
        return;
      end
      capacity = PARTIAL_HALF;
      if (passes == 1) begin
        sum = 0;
        fit = 0;
        for (int i = 0; i < RADIX; i++) begin
          if (sum + row[i].length <= 2 * PARTIAL_HALF && fit == i) begin
            sum += row[i].length;
            fit++;
          end
        end
        if (count - fit <= RADIX - 1) begin
          capacity = 2 * PARTIAL_HALF;
        end
      end
      sum = partial.size();
      fit = 0;
      for (int i = 0; i < limit; i++) begin
        if (sum + row[position + i].length <= capacity && fit == i) begin
          sum += row[position + i].length;
          fit++;
        end
      end
      if (fit == 0) begin
        cut = 1'b1;
        for (int i = position; i < position + limit; i++) begin
          taken.push_back(row[i]);
        end
        merge_pass(partial, taken, memory, result);
        return;
      end
      for (int i = position; i < position + fit; i++) begin
        taken.push_back(row[i]);
      end
      merge_pass(partial, taken, memory, partial);
      position += fit;
    end
  endfunction

endpackage
