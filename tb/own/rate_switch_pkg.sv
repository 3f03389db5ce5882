// ============================================================================
// rate_switch_pkg.sv
// Group contents for the rate-switch bench
// ============================================================================

// Every group's base, line formats and deltas follow from its tag, so the
// scheduler model and the response checker agree without shared state.

package rate_switch_pkg;

  localparam logic [1:0] FORMAT_ZERO = 2'd0;
  localparam logic [1:0] FORMAT_D8   = 2'd1;
  localparam logic [1:0] FORMAT_D16  = 2'd2;

  localparam logic [2:0] OP_FETCH_HEADER = 3'd0;
  localparam logic [2:0] OP_FETCH_SLOT   = 3'd1;

  localparam logic [2:0] STATUS_HIT    = 3'd0;
  localparam logic [2:0] STATUS_MISS   = 3'd2;
  localparam logic [2:0] STATUS_RETRY  = 3'd3;

  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_FILL_COUNT = 12'h01C;

  // ---------------------------------------------------------------- hash
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // ---------------------------------------------------------------- group contents
  function automatic logic [31:0] group_base(logic [29:0] tag);
    return mix({2'b01, tag});
  endfunction

  // About a quarter of the lines are ZERO, the rest D8 or D16
  function automatic logic [1:0] line_format(logic [29:0] tag, int line);
    logic [31:0] hash;
    hash = mix({2'b10, tag} ^ (32'(line) * 32'h9e3779b9));
    case (hash[2:0])
      3'd0, 3'd1:       return FORMAT_ZERO;
      3'd2, 3'd3, 3'd4: return FORMAT_D8;
      default:          return FORMAT_D16;
    endcase
  endfunction

  function automatic logic [255:0] line_slot(logic [29:0] tag, int line);
    logic [255:0] slot;
    logic [1:0]   format;
    logic [31:0]  hash;
    slot   = '0;
    format = line_format(tag, line);
    for (int word = 0; word < 16; word++) begin
      hash = mix({2'b11, tag} ^ (32'(line) << 8) ^ (32'(word) << 16));
      if (format == FORMAT_D8)  slot[8 * word +: 8]   = hash[7:0];
      if (format == FORMAT_D16) slot[16 * word +: 16] = hash[15:0];
    end
    return slot;
  endfunction

  // The decoded 64-byte line, word i in bits 32i+31:32i
  function automatic logic [511:0] line_value(logic [29:0] tag, int line);
    logic [511:0] value;
    logic [255:0] slot;
    logic [1:0]   format;
    logic [31:0]  base;
    value  = '0;
    slot   = line_slot(tag, line);
    format = line_format(tag, line);
    base   = group_base(tag);
    for (int word = 0; word < 16; word++) begin
      if (format == FORMAT_D8)  value[32 * word +: 32] = base + {{24{slot[8 * word + 7]}}, slot[8 * word +: 8]};
      if (format == FORMAT_D16) value[32 * word +: 32] = base + {{16{slot[16 * word + 15]}}, slot[16 * word +: 16]};
    end
    return value;
  endfunction

  // Header beat: base in bytes 0 to 3, one format byte per line in bytes 4
  // to 19, the tag in bytes 20 to 23, flags in byte 24
  function automatic logic [255:0] header_beat(logic [29:0] tag);
    logic [255:0] beat;
    beat         = '0;
    beat[31:0]   = group_base(tag);
    for (int line = 0; line < 16; line++) beat[32 + 8 * line +: 8] = {6'd0, line_format(tag, line)};
    beat[160 +: 32] = {2'b00, tag};
    return beat;
  endfunction

  function automatic int nonzero_lines(logic [29:0] tag);
    int count;
    count = 0;
    for (int line = 0; line < 16; line++) if (line_format(tag, line) != FORMAT_ZERO) count++;
    return count;
  endfunction

endpackage
