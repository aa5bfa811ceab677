// Bank read path

module sf_bank #(
  parameter int unsigned BANK = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              init_active,
  input  logic [7:0]        init_row,
  input  logic              main_valid,
  input  logic [7:0]        main_row,
  input  logic [1:0]        main_slot,
  input  sf_pkg::tag_t      main_tag,
  input  logic [1:0]        main_op,
  input  sf_pkg::module_t   main_module,
  output logic              main_result_valid,
  output sf_pkg::entry_t    main_result_entry,
  output logic              main_result_hit,
  output logic              main_result_poison,
  output logic              main_result_wrote,
  input  logic              bg_push,
  input  logic [7:0]        bg_row,
  input  logic [1:0]        bg_slot,
  input  logic [6:0]        bg_id,
  output logic              bg_pop,
  output logic              bg_result_valid,
  output logic [6:0]        bg_result_id,
  output logic [7:0]        bg_result_row,
  output logic [1:0]        bg_result_slot,
  output sf_pkg::entry_t    bg_result_entry,
  output logic              bg_result_poison,
  output logic              error_valid,
  output logic              error_uncorrectable,
  output logic [7:0]        error_row,
  output logic [1:0]        error_slot,
  output logic              wb_hit_push,
  output logic [7:0]        wb_hit_row,
  output logic [1:0]        wb_hit_slot,
  output sf_pkg::code_t     wb_hit_code,
  input  logic              wb_has_entry,
  input  logic              wb_head_valid,
  input  logic [7:0]        wb_head_row,
  input  logic [1:0]        wb_head_slot,
  input  sf_pkg::code_t     wb_head_code,
  output logic              wb_head_take,
  output logic [7:0]        wb_lookup_row,
  output logic [1:0]        wb_lookup_slot,
  input  logic              wb_override_valid,
  input  sf_pkg::code_t     wb_override_code,
  output logic              starved,
  output logic              idle
);

  import sf_pkg::*;

  // Code bit that a syndrome names under odd parity: a data bit at its Hamming
  // position, a check bit at a power of two, the parity bit for zero
  function automatic code_t error_bit(logic [5:0] syndrome);
    code_t flip;
    flip = '0;
    for (int unsigned i = 0; i < DATA_BITS; i++) begin
      flip[i] = syndrome == 6'(data_position(i));
    end
    for (int unsigned j = 0; j < 6; j++) begin
      flip[DATA_BITS + j] = syndrome == 6'(1 << j);
    end
    flip[CODE_BITS - 1] = syndrome == 6'd0;
    return flip;
  endfunction

  // Request FIFO
  logic [7:0] fifo_row [4];
  logic [1:0] fifo_slot [4];
  logic [6:0] fifo_id [4];
  logic [1:0] fifo_read;
  logic [1:0] fifo_write;
  logic [2:0] fifo_count;
  logic fifo_valid;

  // Arbitration and macro
  logic main_grant;
  logic queue_grant;
  logic fifo_grant;
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_row;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  // Image queue
  logic queue_override_valid;
  code_t queue_override_code;
  logic queue_hit_ready;
  logic queue_valid;
  logic queue_drain;
  logic queue_full;
  logic queue_entry;
  logic [7:0] queue_row;
  logic [255:0] queue_data;
  logic queue_empty;

  // Stage X
  logic x_main;
  logic x_background;
  logic x_refresh;
  logic x_entry;
  logic [7:0] x_row;
  logic [1:0] x_slot;
  logic [3:0] x_slot_select;
  tag_t x_tag;
  logic [1:0] x_op;
  module_t x_module;
  logic [6:0] x_id;
  logic x_clk;
  code_t macro_code;
  code_t merged_code;
  code_t merged_check;
  logic [5:0] merged_syndrome;
  logic merged_parity;
  logic x_drained;

  // Stage C
  logic c_main;
  logic c_background;
  logic c_refresh;
  logic c_entry;
  logic c_drained;
  logic [7:0] c_row;
  logic [1:0] c_slot;
  tag_t c_tag;
  logic [1:0] c_op;
  module_t c_module;
  logic [6:0] c_id;
  code_t c_code;
  logic [5:0] c_syndrome;
  logic c_parity;
  logic [255:0] row_data;
  logic row_clk;
  logic c_clk;
  logic patch;
  code_t slot_code;
  logic [5:0] syndrome;
  logic parity;
  logic uncorrectable;
  code_t corrected_code;
  entry_t entry;
  presence_t module_bit;
  logic changed;
  logic hit;
  logic hit_write;
  logic hit_to_queue;
  code_t new_code;

  // Last hit write, for the read one stage behind it
  logic x_same_slot;
  logic c_same_slot;
  logic last_valid;
  code_t last_code;
  logic last_clk;

  // Result register
  logic result_main;
  logic result_background;
  logic result_hit;
  logic result_wrote;
  logic result_poison;
  logic result_error;
  entry_t result_entry;
  logic [7:0] result_row;
  logic [1:0] result_slot;
  logic [6:0] result_id;
  logic result_clk;

  // Push and issue background reads
  assign fifo_valid = fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (bg_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_grant) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(bg_push) - 3'(fifo_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (bg_push) begin
      fifo_row[fifo_write] <= bg_row;
      fifo_slot[fifo_write] <= bg_slot;
      fifo_id[fifo_write] <= bg_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bg_pop <= 1'b0;
    end else begin
      bg_pop <= fifo_grant;
    end
  end

  // Stage G: arbitrate and drive the macro
  sf_arbiter u_arbiter (
    .clk(clk),
    .reset(reset),
    .init_active(init_active),
    .init_row(init_row),
    .main_valid(main_valid),
    .main_row(main_row),
    .queue_valid(queue_valid),
    .queue_drain(queue_drain),
    .queue_full(queue_full),
    .queue_row(queue_row),
    .queue_data(queue_data),
    .fifo_valid(fifo_valid),
    .fifo_row(fifo_row[fifo_read]),
    .main_grant(main_grant),
    .queue_grant(queue_grant),
    .fifo_grant(fifo_grant),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_row(sram_row),
    .sram_write_data(sram_write_data),
    .starved(starved)
  );

  sf_sram u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .row(sram_row),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      x_main <= 1'b0;
      x_background <= 1'b0;
      x_refresh <= 1'b0;
    end else begin
      x_main <= main_grant;
      x_background <= fifo_grant;
      x_refresh <= queue_grant & ~queue_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_grant) begin
      x_entry <= queue_entry;
    end
  end

  sf_clock_gate u_x_gate (
    .clk(clk),
    .enable(main_grant | fifo_grant),
    .scan_en(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_row <= main_grant ? main_row : fifo_row[fifo_read];
    x_slot <= main_grant ? main_slot : fifo_slot[fifo_read];
    x_slot_select <= 4'b0001 << (main_grant ? main_slot : fifo_slot[fifo_read]);
    x_tag <= main_tag;
    x_op <= main_op;
    x_module <= main_module;
    x_id <= fifo_id[fifo_read];
  end

  // Stage X: take the slot from the way buffer, the image queue or the macro
  assign wb_lookup_row = x_row;
  assign wb_lookup_slot = x_slot;
  assign macro_code = sram_read_data[64 * x_slot +: 64];

  // Test the image queue first, since its code settles last. A way-buffer write is younger, so it still wins.
  always_comb begin
    if (queue_override_valid & ~wb_override_valid) begin
      merged_code = queue_override_code;
    end else if (wb_override_valid) begin
      merged_code = wb_override_code;
    end else begin
      merged_code = macro_code;
    end
  end

  // Start the decode: syndrome and overall parity of the merged code
  assign merged_check = ecc_encode(merged_code[56:0]);
  assign merged_syndrome = merged_code[62:57] ^ merged_check[62:57];
  assign merged_parity = ^merged_code;

  // Note that stage C holds a lookup of the same slot, whose write this read misses
  assign x_same_slot = c_main & (c_row == x_row) & (c_slot == x_slot);

  // Note a drain of the row read here, which the raw row would miss
  assign x_drained = queue_grant & queue_drain & (queue_row == x_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      c_main <= 1'b0;
      c_background <= 1'b0;
      c_refresh <= 1'b0;
    end else begin
      c_main <= x_main;
      c_background <= x_background;
      c_refresh <= x_refresh;
    end
  end

  always_ff @(posedge clk) begin
    c_entry <= x_entry;
    c_drained <= x_drained;
    c_same_slot <= x_same_slot;
  end

  // Keep the raw row, for a new image or a refresh fill
  sf_clock_gate u_row_gate (
    .clk(clk),
    .enable(x_main | x_background | x_refresh),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= sram_read_data;
  end

  sf_clock_gate u_c_gate (
    .clk(clk),
    .enable(x_main | x_background),
    .scan_en(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_code <= merged_code;
    c_syndrome <= merged_syndrome;
    c_parity <= merged_parity;
    c_row <= x_row;
    c_slot <= x_slot;
    c_tag <= x_tag;
    c_op <= x_op;
    c_module <= x_module;
    c_id <= x_id;
  end

  // Stage C: the hit write of the previous cycle reached the queues after this
  // read was merged, so take its code when it is the same slot
  assign patch = c_same_slot & last_valid;
  assign slot_code = patch ? last_code : c_code;
  assign syndrome = patch ? 6'd0 : c_syndrome;
  assign parity = ~patch & c_parity;

  // Finish the decode that stage X started: an odd parity flips the bit that
  // the syndrome names, an even parity with a nonzero syndrome is
  // uncorrectable. The code of a patch is always clean.
  assign corrected_code = slot_code ^ (parity ? error_bit(syndrome) : '0);
  assign uncorrectable = ~parity & (syndrome != 6'd0);
  assign entry = corrected_code[56:0];

  // Compare
  assign hit = c_main & entry.valid & (entry.tag == c_tag) & ~uncorrectable;

  // Update the entry of a hit. The code is built from early terms: a new
  // sharer adds the code of its bit to the corrected code word, because the
  // code is linear, and a unique owner's code depends on the tag and module only.
  assign module_bit = presence_t'(1) << c_module;

  always_comb begin
    case (opcode_t'(c_op))
      OP_READ_SHARED: begin
        changed = ~entry.presence[c_module];
        new_code = corrected_code ^ ecc_encode(data_t'(module_bit));
      end
      OP_READ_UNIQUE: begin
        changed = entry.presence != module_bit;
        new_code = ecc_encode({1'b1, c_tag, module_bit});
      end
      OP_QUERY: begin
        changed = 1'b0;
        new_code = corrected_code;
      end
      default: begin
        changed = 1'b1;
        new_code = '0;
      end
    endcase
  end

  assign hit_write = hit & changed;

  // Write the hit into the image queue, or into the way buffer behind its
  // older writes of this bank. The raw row is a valid image only when no write
  // of the row is pending, which the queue checks, and no drain of the row
  // passed the read.
  assign hit_to_queue = hit_write & ~wb_has_entry & queue_hit_ready;

  assign wb_hit_push = hit_write & ~hit_to_queue;
  assign wb_hit_row = c_row;
  assign wb_hit_slot = c_slot;
  assign wb_hit_code = new_code;

  sf_image_queue u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lookup_row(x_row),
    .lookup_select(x_slot_select),
    .override_valid(queue_override_valid),
    .override_code(queue_override_code),
    .row_image(row_data),
    .fill_valid(c_refresh),
    .fill_entry(c_entry),
    .hit_valid(hit_write & ~wb_has_entry),
    .hit_has_image(~c_drained),
    .hit_row(c_row),
    .hit_slot(c_slot),
    .hit_code(new_code),
    .hit_ready(queue_hit_ready),
    .head_valid(wb_head_valid),
    .head_row(wb_head_row),
    .head_slot(wb_head_slot),
    .head_code(wb_head_code),
    .head_take(wb_head_take),
    .service_valid(queue_valid),
    .service_drain(queue_drain),
    .service_full(queue_full),
    .service_entry(queue_entry),
    .service_row(queue_row),
    .service_data(queue_data),
    .service_grant(queue_grant),
    .empty(queue_empty)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= hit_write;
    end
  end

  sf_clock_gate u_last_gate (
    .clk(clk),
    .enable(hit_write),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_code <= new_code;
  end

  // Result register
  always_ff @(posedge clk) begin
    if (reset) begin
      result_main <= 1'b0;
      result_background <= 1'b0;
      result_hit <= 1'b0;
      result_wrote <= 1'b0;
      result_poison <= 1'b0;
      result_error <= 1'b0;
    end else begin
      result_main <= c_main;
      result_background <= c_background;
      result_hit <= hit;
      result_wrote <= hit_write;
      result_poison <= (c_main | c_background) & uncorrectable;
      result_error <= (c_main | c_background) & (parity | uncorrectable);
    end
  end

  sf_clock_gate u_result_gate (
    .clk(clk),
    .enable(c_main | c_background),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_entry <= entry;
    result_row <= c_row;
    result_slot <= c_slot;
    result_id <= c_id;
  end

  assign main_result_valid = result_main;
  assign main_result_entry = result_entry;
  assign main_result_hit = result_hit;
  assign main_result_poison = result_poison;
  assign main_result_wrote = result_wrote;

  assign bg_result_valid = result_background;
  assign bg_result_id = result_id;
  assign bg_result_row = result_row;
  assign bg_result_slot = result_slot;
  assign bg_result_entry = result_entry;
  assign bg_result_poison = result_poison;

  assign error_valid = result_error;
  assign error_uncorrectable = result_poison;
  assign error_row = result_row;
  assign error_slot = result_slot;

  assign idle = ~fifo_valid & ~x_main & ~x_background & ~x_refresh & ~c_main & ~c_background & ~c_refresh & queue_empty;

endmodule
