// Slice types and functions

package sf_pkg;

  import sf_hash_pkg::*;

  // Line address and entry fields
  localparam int unsigned ADDR_BITS = 35;
  localparam int unsigned INDEX_BITS = 11;
  localparam int unsigned TAG_BITS = 24;
  localparam int unsigned MODULES = 32;
  localparam int unsigned MODULE_BITS = 5;
  localparam int unsigned DATA_BITS = 57;
  localparam int unsigned CODE_BITS = 64;
  localparam int unsigned ROW_BITS = 256;
  localparam int unsigned ROWS = 256;
  localparam int unsigned SLOTS = 4;
  localparam int unsigned WAYS = 4;
  localparam int unsigned BANKS = 8;

  // Walk contexts, set from the first synthesis
  localparam int unsigned WALK_CONTEXTS = 2;

  typedef logic [ADDR_BITS-1:0] line_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [TAG_BITS-1:0] tag_t;
  typedef logic [MODULES-1:0] presence_t;
  typedef logic [MODULE_BITS-1:0] module_t;
  typedef logic [DATA_BITS-1:0] data_t;
  typedef logic [CODE_BITS-1:0] code_t;

  // Lookup opcodes
  typedef enum logic [1:0] {
    OP_READ_SHARED = 2'd0,
    OP_READ_UNIQUE = 2'd1,
    OP_QUERY = 2'd2,
    OP_INVALIDATE = 2'd3
  } opcode_t;

  // Entry data bits: presence [31:0], tag [55:32], valid [56]
  typedef struct packed {
    logic valid;
    tag_t tag;
    presence_t presence;
  } entry_t;

  // Position of an entry: way and index
  typedef struct packed {
    logic [1:0] way;
    index_t index;
  } position_t;

  // Tag of a line
  function automatic tag_t line_tag(line_t line);
    return line[ADDR_BITS-1:INDEX_BITS];
  endfunction

  // Bank of an index: the parity of its bits, so that lines that differ in one low address bit lie in opposite banks
  function automatic logic index_bank(index_t index);
    return ^index;
  endfunction

  // Index of a bank's row and slot
  function automatic index_t bank_index(logic bank, logic [7:0] row, logic [1:0] slot);
    return {bank ^ (^{row, slot}), row, slot};
  endfunction

  // Way that an insert tries first: the XOR of the line address's bit pairs, so that new lines spread over the ways
  function automatic logic [1:0] insert_start(line_t line);
    logic [1:0] way;
    way = {1'b0, line[ADDR_BITS-1]};
    for (int unsigned i = 0; i < ADDR_BITS - 1; i += 2) begin
      way = way ^ line[i +: 2];
    end
    return way;
  endfunction

  // Hash H_w of a tag
  function automatic index_t tag_hash(logic [1:0] way, tag_t tag);
    index_t result;
    result = '0;
    for (int i = 0; i < TAG_BITS; i++) begin
      if (tag[i]) begin
        result = result ^ HASH_COLUMNS[(24 * way + i) * 11 +: 11];
      end
    end
    return result;
  endfunction

  // Hamming position of each data bit (positions 1 to 63 that are not powers of two)
  function automatic int unsigned data_position(int unsigned bit_number);
    int unsigned position;
    int unsigned count;
    position = 0;
    count = 0;
    for (int unsigned p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == bit_number) begin
          position = p;
        end
        count++;
      end
    end
    return position;
  endfunction

  // Encode (64,57) SEC-DED: code[56:0] data, code[62:57] Hamming checks, code[63] overall parity
  function automatic code_t ecc_encode(data_t data);
    logic [5:0] check;
    code_t code;
    check = '0;
    for (int unsigned i = 0; i < DATA_BITS; i++) begin
      for (int unsigned c = 0; c < 6; c++) begin
        if (((data_position(i) >> c) & 1) != 0) begin
          check[c] = check[c] ^ data[i];
        end
      end
    end
    code = {1'b0, check, data};
    code[63] = ^code[62:0];
    return code;
  endfunction

  // Sharer count
  function automatic logic [5:0] sharer_count(presence_t presence);
    logic [5:0] count;
    count = '0;
    for (int unsigned i = 0; i < MODULES; i++) begin
      count = count + 6'(presence[i]);
    end
    return count;
  endfunction

endpackage
