// Testbench hash and register map

package sf_slice_tb_pkg;

  // Cycle count for messages
  longint unsigned bench_cycle;

  // Stop the run with a verdict line
  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, bench_cycle, $realtime);
    $fatal(1, "%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", bench_cycle, message);
  endfunction

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_VALID_COUNT = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_KEY0 = 12'h010;
  localparam logic [11:0] REG_CORRECTED = 12'h020;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_ERROR_LOG = 12'h028;
  localparam logic [11:0] REG_INJECT_LO = 12'h030;
  localparam logic [11:0] REG_INJECT_HI = 12'h034;
  localparam logic [11:0] REG_INJECT_CTRL = 12'h038;

  // Lookup opcodes
  localparam logic [1:0] READ_SHARED = 2'd0;
  localparam logic [1:0] READ_UNIQUE = 2'd1;
  localparam logic [1:0] QUERY = 2'd2;
  localparam logic [1:0] INVALIDATE = 2'd3;

  // Table geometry
  localparam int WAYS = 4;
  localparam int INDEXES = 2048;

  // Hash matrix columns of the four ways, for tag bits 0 to 23
  localparam logic [10:0] HASH_COLUMNS [4][24] = '{
    '{11'h4ec, 11'h676, 11'h33b, 11'h59e, 11'h2cf, 11'h564, 11'h6b2, 11'h759, 11'h3af, 11'h5d4, 11'h6ea, 11'h775,
      11'h3b9, 11'h5df, 11'h2ec, 11'h576, 11'h2bb, 11'h55e, 11'h2af, 11'h154, 11'h4aa, 11'h655, 11'h329, 11'h597},
    '{11'h2c8, 11'h564, 11'h6b2, 11'h359, 11'h5af, 11'h6d4, 11'h36a, 11'h1b5, 11'h0d9, 11'h06f, 11'h034, 11'h01a,
      11'h00d, 11'h005, 11'h401, 11'h603, 11'h302, 11'h181, 11'h0c3, 11'h062, 11'h031, 11'h01b, 11'h00e, 11'h007},
    '{11'h400, 11'h200, 11'h100, 11'h480, 11'h240, 11'h120, 11'h090, 11'h448, 11'h624, 11'h712, 11'h789, 11'h3c7,
      11'h5e0, 11'h6f0, 11'h378, 11'h5bc, 11'h6de, 11'h36f, 11'h5b4, 11'h6da, 11'h36d, 11'h5b5, 11'h6d9, 11'h76f},
    '{11'h3b4, 11'h1da, 11'h0ed, 11'h075, 11'h039, 11'h41f, 11'h20c, 11'h106, 11'h083, 11'h042, 11'h421, 11'h613,
      11'h30a, 11'h185, 11'h4c1, 11'h263, 11'h532, 11'h699, 11'h74f, 11'h7a4, 11'h3d2, 11'h5e9, 11'h6f7, 11'h778}
  };

  // Hash of a tag in one way
  function automatic logic [10:0] tag_hash(int way, logic [23:0] tag);
    logic [10:0] result;
    result = '0;
    for (int i = 0; i < 24; i++) begin
      if (tag[i]) begin
        result = result ^ HASH_COLUMNS[way][i];
      end
    end
    return result;
  endfunction

  // Hash of each tag byte, filled once from tag_hash so that a lookup costs three reads
  logic [10:0] byte_hash[4][3][256];

  function automatic void build_hash_tables();
    for (int way = 0; way < 4; way++) begin
      for (int part = 0; part < 3; part++) begin
        for (int value = 0; value < 256; value++) begin
          byte_hash[way][part][value] = tag_hash(way, 24'(value) << (8 * part));
        end
      end
    end
  endfunction

  function automatic logic [10:0] table_hash(int way, logic [23:0] tag);
    return byte_hash[way][0][tag[7:0]] ^ byte_hash[way][1][tag[15:8]] ^ byte_hash[way][2][tag[23:16]];
  endfunction

  // Index of a line in one way
  function automatic logic [10:0] way_index(int way, logic [34:0] line, logic [10:0] key);
    return line[10:0] ^ table_hash(way, line[34:11]) ^ key;
  endfunction

  // Bank bit of an index within its way: the parity of the index
  function automatic logic index_bank(logic [10:0] index);
    return ^index;
  endfunction

  // Index of a way's bank, row and slot
  function automatic logic [10:0] bank_index(logic bank, logic [7:0] row, logic [1:0] slot);
    return {bank ^ (^{row, slot}), row, slot};
  endfunction

  // Way that an insert tries first: the XOR of the line's address bit pairs
  function automatic int insert_start(logic [34:0] line);
    logic [1:0] way;
    way = {1'b0, line[34]};
    for (int i = 0; i < 34; i += 2) begin
      way = way ^ line[i +: 2];
    end
    return int'(way);
  endfunction

  // Line of a given tag that sits at an index of one way
  function automatic logic [34:0] line_at(int way, logic [10:0] index, logic [23:0] tag, logic [10:0] key);
    return {tag, index ^ table_hash(way, tag) ^ key};
  endfunction

  // Sharer count
  function automatic int sharers(logic [31:0] presence);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(presence[i]);
    end
    return count;
  endfunction

  // Register names for messages, by word offset
  localparam string REGISTER_NAMES[16] = '{"CTRL", "STATUS", "VALID_COUNT", "CONFIG", "KEY0", "KEY1", "KEY2", "KEY3",
                                            "CORRECTED", "UNCORRECTABLE", "ERROR_LOG", "0x02C", "INJECT_LO", "INJECT_HI",
                                            "INJECT_CTRL", "0x03C"};

  function automatic string register_name(logic [11:0] offset);
    if (offset < 12'h040 && offset[1:0] == 2'b00) begin
      return REGISTER_NAMES[offset[5:2]];
    end
    return $sformatf("0x%03h", offset);
  endfunction

  // Opcode name for messages
  function automatic string opcode_name(logic [1:0] op);
    case (op)
      READ_SHARED: return "READ_SHARED";
      READ_UNIQUE: return "READ_UNIQUE";
      QUERY: return "QUERY";
      default: return "INVALIDATE";
    endcase
  endfunction

endpackage
