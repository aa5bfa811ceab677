// Eviction engine

module sf_evict #(
  parameter int unsigned REQUESTER = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  init_active,
  input  logic [3:0][10:0]      keys,

  // Eviction port
  input  logic                  evt_valid,
  output logic                  evt_ready,
  input  sf_pkg::line_t         evt_addr,
  input  sf_pkg::module_t       evt_module,

  // Age against lookups
  input  logic [7:0]            lookup_sequence,
  input  logic [7:0]            oldest_sequence,

  // Evictions for the hold check at H
  output logic [4:0]            eviction_valid,
  output logic [4:0][34:0]      eviction_line,
  output logic [4:0]            eviction_aged,
  output logic [4:0][7:0]       eviction_mark,

  // Engine line and positions
  output sf_pkg::line_t         engine_line,
  output logic [3:0][10:0]      engine_index,
  input  logic                  engine_hold,
  output logic                  in_flight,

  // Background reads
  output logic [3:0]            read_valid,
  output logic [3:0]            read_bank,
  output logic [3:0][7:0]       read_row,
  output logic [3:0][1:0]       read_slot,
  output logic [3:0][3:0]       read_tag,
  input  logic [3:0]            read_grant,
  input  logic [7:0]            result_valid,
  input  logic [7:0][6:0]       result_id,
  input  sf_pkg::entry_t [7:0]  result_entry,
  input  logic [7:0]            result_poison,

  // Background write
  output logic                  write_valid,
  output logic [1:0]            write_way,
  output logic                  write_bank,
  output logic [7:0]            write_row,
  output logic [1:0]            write_slot,
  output sf_pkg::entry_t        write_entry,
  input  logic                  write_grant,
  output logic                  valid_decrement,

  output logic                  idle
);

  import sf_pkg::*;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_READ,
    ENGINE_DECIDE,
    ENGINE_WRITE,
    ENGINE_WRITTEN
  } engine_state_t;

  // Queue
  logic queue_push;
  logic [47:0] queue_in;
  logic queue_valid;
  logic [47:0] queue_out;
  logic queue_aged;
  logic [3:0] queue_entry_valid;
  logic [3:0][47:0] queue_entry;
  logic [3:0] queue_entry_aged;
  logic [3:0] queue_age_set;
  logic queue_pop;

  // Engine
  engine_state_t state;
  module_t engine_module;
  logic [7:0] engine_mark;
  logic engine_aged;
  logic [3:0][23:0] hash_tag;
  logic [3:0][10:0] hash_base;
  logic [3:0][10:0] hash_index;
  logic [7:0] engine_distance;
  logic engine_clk;
  logic [3:0] read_pending;
  logic [3:0] read_done;
  entry_t [3:0] read_entry;
  logic [3:0] slot_hit;
  logic [1:0] hit_way;
  entry_t hit_entry;
  presence_t module_bit;
  presence_t cleared;
  logic change;
  entry_t new_entry;
  entry_t write_data;
  logic write_clears;

  // Eviction queue behind the port
  assign queue_push = evt_valid & evt_ready;
  assign queue_in = {lookup_sequence, evt_module, evt_addr};

  // Age each queued eviction once no older lookup is in flight
  for (genvar entry = 0; entry < 4; entry++) begin : gen_age
    logic [7:0] distance;

    assign distance = oldest_sequence - queue_entry[entry][47:40];
    assign queue_age_set[entry] = queue_entry_valid[entry] & ~distance[7];
  end

  sf_fifo #(
    .WIDTH(48),
    .DEPTH(4),
    .FLAGS(1'b1)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .allow(enable & ~init_active),
    .ready(evt_ready),
    .push(queue_push),
    .push_data(queue_in),
    .push_flag(1'b0),
    .pop(queue_pop),
    .out_valid(queue_valid),
    .out_data(queue_out),
    .out_flag(queue_aged),
    .flag_set(queue_age_set),
    .entry_valid(queue_entry_valid),
    .entry_data(queue_entry),
    .entry_flag(queue_entry_aged),
    .count()
  );

  // Show the queue and the engine to the hold check
  for (genvar entry = 0; entry < 4; entry++) begin : gen_hold
    assign eviction_valid[entry] = queue_entry_valid[entry];
    assign eviction_line[entry] = queue_entry[entry][34:0];
    assign eviction_aged[entry] = queue_entry_aged[entry];
    assign eviction_mark[entry] = queue_entry[entry][47:40];
  end

  assign eviction_valid[4] = state != ENGINE_IDLE;
  assign eviction_line[4] = engine_line;
  assign eviction_aged[4] = engine_aged;
  assign eviction_mark[4] = engine_mark;

  // Take the oldest eviction and hash its positions
  assign queue_pop = (state == ENGINE_IDLE) & queue_valid;

  for (genvar way = 0; way < 4; way++) begin : gen_hash_input
    assign hash_tag[way] = line_tag(queue_out[34:0]);
    assign hash_base[way] = queue_out[INDEX_BITS-1:0];
  end

  sf_hash u_hash (
    .tag(hash_tag),
    .base(hash_base),
    .key(keys),
    .index(hash_index)
  );

  sf_clock_gate u_engine_gate (
    .clk(clk),
    .enable(queue_pop),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_line <= queue_out[34:0];
    engine_module <= queue_out[39:35];
    engine_mark <= queue_out[47:40];
    engine_index <= hash_index;
  end

  assign engine_distance = oldest_sequence - engine_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_aged <= 1'b0;
    end else if (queue_pop) begin
      engine_aged <= queue_aged | queue_age_set[0];
    end else if (state == ENGINE_WAIT) begin
      engine_aged <= engine_aged | ~engine_distance[7];
    end
  end

  // Read the four positions
  for (genvar way = 0; way < 4; way++) begin : gen_read
    assign read_valid[way] = (state == ENGINE_READ) & read_pending[way];
    assign read_bank[way] = index_bank(engine_index[way]);
    assign read_row[way] = engine_index[way][9:2];
    assign read_slot[way] = engine_index[way][1:0];
    assign read_tag[way] = 4'(way);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      read_done <= '0;
    end else if (state == ENGINE_WAIT) begin
      read_pending <= '1;
      read_done <= '0;
    end else begin
      read_pending <= read_pending & ~read_grant;
      for (int bank = 0; bank < 8; bank++) begin
        if (result_valid[bank] && result_id[bank][6:4] == 3'(REQUESTER)) begin
          read_done[bank / 2] <= 1'b1;
        end
      end
    end
  end

  // Keep each read, and whether it holds the line: valid, tag equal, not poisoned
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (result_valid[bank] && result_id[bank][6:4] == 3'(REQUESTER)) begin
        read_entry[bank / 2] <= result_entry[bank];
        slot_hit[bank / 2] <= result_entry[bank].valid & (result_entry[bank].tag == line_tag(engine_line)) & ~result_poison[bank];
      end
    end
  end

  // Clear the module's bit in the line's entry

  always_comb begin
    hit_way = 2'd0;
    hit_entry = read_entry[0];
    for (int way = 3; way >= 0; way--) begin
      if (slot_hit[way]) begin
        hit_way = 2'(way);
        hit_entry = read_entry[way];
      end
    end
  end

  assign module_bit = presence_t'(1) << engine_module;
  assign cleared = hit_entry.presence & ~module_bit;
  assign change = (|slot_hit) & hit_entry.presence[engine_module];

  always_comb begin
    new_entry = hit_entry;
    new_entry.presence = cleared;
    if (cleared == '0) begin
      new_entry = '0;
    end
  end

  // Write the slot through the background write port
  always_ff @(posedge clk) begin
    if (state == ENGINE_DECIDE) begin
      write_way <= hit_way;
      write_data <= new_entry;
      write_clears <= cleared == '0;
    end
  end

  assign write_valid = state == ENGINE_WRITE;
  assign write_bank = index_bank(engine_index[write_way]);
  assign write_row = engine_index[write_way][9:2];
  assign write_slot = engine_index[write_way][1:0];
  assign write_entry = write_data;
  assign valid_decrement = (state == ENGINE_WRITE) & write_grant & write_clears;

  // Engine sequence. The engine waits, unaged or held, before its first read,
  // and stays in flight until the way buffer has taken its write.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ENGINE_IDLE;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (queue_valid) begin
            state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (engine_aged && !engine_hold) begin
            state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (read_done == 4'hf) begin
            state <= ENGINE_DECIDE;
          end
        end
        ENGINE_DECIDE: begin
          state <= change ? ENGINE_WRITE : ENGINE_IDLE;
        end
        ENGINE_WRITE: begin
          if (write_grant) begin
            state <= ENGINE_WRITTEN;
          end
        end
        default: begin
          state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign in_flight = (state == ENGINE_READ) | (state == ENGINE_DECIDE) | (state == ENGINE_WRITE) | (state == ENGINE_WRITTEN);
  assign idle = (state == ENGINE_IDLE) & ~queue_valid;

endmodule
