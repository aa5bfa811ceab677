// Replacement walk context

module sf_walk #(
  parameter int unsigned CONTEXT = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [3:0][10:0]      keys,

  // Allocation queue head
  output logic                  free,
  input  logic                  take,
  input  sf_pkg::line_t         take_line,
  input  sf_pkg::module_t       take_module,
  input  logic [3:0]            take_hint_valid,
  input  logic [3:0][23:0]      take_hint_tag,

  // Lock table
  output logic                  lock_request,
  output logic                  lock_second,
  output logic [1:0]            request_way,
  output logic [10:0]           request_position,
  input  logic                  lock_grant,
  input  logic                  lock_deny,
  input  logic                  drain_valid,
  input  logic [6:1]            drain_stages,
  input  logic                  drain_eviction,
  input  logic                  eviction_in_flight,
  output logic                  main_locked,
  output logic [3:0][10:0]      main_position,
  output logic                  second_locked,
  output logic [1:0]            second_way,
  output logic [10:0]           second_position,
  output logic [5:0]            hold_valid,
  output logic [5:0][34:0]      hold_line,

  // Background reads
  output logic [3:0]            read_valid,
  output logic [3:0]            read_bank,
  output logic [3:0][7:0]       read_row,
  output logic [3:0][1:0]       read_slot,
  output logic [3:0][3:0]       read_tag,
  input  logic [3:0]            read_grant,
  input  logic [7:0]            result_valid,
  input  logic [7:0][6:0]       result_id,
  input  logic [7:0][7:0]       result_row,
  input  logic [7:0][1:0]       result_slot,
  input  sf_pkg::entry_t [7:0]  result_entry,
  input  logic [7:0]            result_poison,
  input  logic [7:0][5:0]       result_count,

  // Background write
  output logic                  write_valid,
  output logic [1:0]            write_way,
  output logic                  write_bank,
  output logic [7:0]            write_row,
  output logic [1:0]            write_slot,
  output sf_pkg::entry_t        write_entry,
  input  logic                  write_grant,
  output logic                  valid_increment,

  // Back-invalidation
  input  logic [4:0]            responses_queued,
  input  logic [4:0]            responses_sent,
  output logic                  binv_request,
  output sf_pkg::line_t         binv_line,
  output sf_pkg::presence_t     binv_presence,
  input  logic                  binv_take,
  input  logic                  binv_done,

  output logic                  idle
);

  import sf_pkg::*;

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_LOCK,
    WALK_DRAIN,
    WALK_READ,
    WALK_CHOOSE_GROUP,
    WALK_CHOOSE_FINAL,
    WALK_DECIDE,
    WALK_LOCK_SECOND,
    WALK_DRAIN_SECOND,
    WALK_REREAD,
    WALK_COMMIT,
    WALK_WRITTEN,
    WALK_FLUSH
  } walk_state_t;

  localparam logic [2:0] HASH_DONE = 3'd5;

  // Occupant of a level-two candidate number
  function automatic logic [1:0] first_way_of(logic [3:0] number);
    return 2'((number - 4'd4) / 4'd3);
  endfunction

  // Number of the level-two candidate that moves occupant first into way second
  function automatic logic [3:0] level_two_number(logic [1:0] first, logic [1:0] second);
    logic [1:0] offset;
    offset = (second < first) ? second : second - 2'd1;
    return 4'd4 + 4'd3 * 4'(first) + 4'(offset);
  endfunction

  // Compare two candidate keys {cost, number} by halves, so that no carry chain spans the key
  function automatic logic key_less(logic [9:0] left, logic [9:0] right);
    logic upper_less;
    logic upper_equal;
    logic lower_less;
    upper_less = left[9:5] < right[9:5];
    upper_equal = left[9:5] == right[9:5];
    lower_less = left[4:0] < right[4:0];
    return upper_less | (upper_equal & lower_less);
  endfunction

  walk_state_t state;
  walk_state_t state_next;

  // New line and its positions
  line_t new_line;
  module_t new_module;
  logic [3:0][10:0] position;
  logic new_clk;

  // Hints: the occupants the walk locks and checks its reads against
  logic [3:0] hint_valid;
  logic [3:0][23:0] hint_tag;
  logic hint_clk;

  // Level-one occupants read under the lock
  logic [3:0] occupant_valid;
  logic [3:0][23:0] occupant_tag;
  presence_t [3:0] occupant_presence;
  logic [3:0] occupant_poison;
  logic [3:0][5:0] occupant_cost;
  logic [3:0] occupant_mismatch;
  logic [3:0][10:0] occupant_low;
  logic speculate;

  // Hash unit and the level-two positions
  logic [2:0] hash_step;
  logic idle_copy;
  logic hash_first;
  logic [1:0] hash_occupant;
  logic [23:0] common_tag;
  logic [10:0] common_base;
  logic [3:0][23:0] hash_tag;
  logic [3:0][10:0] hash_base;
  logic [3:0][10:0] hash_out;
  logic hash_clk;
  logic stage_load;
  logic [11:0][10:0] candidate_position;
  logic [11:0] candidate_need;
  logic [11:0] candidate_loaded;
  logic [3:0][3:0] level_two_pick;
  logic [3:0][10:0] level_two_position;
  logic [3:0] level_two_pending;

  // Reads
  logic [3:0] level_one_need;
  logic [3:0] level_one_got;
  logic [7:0] bank_mismatch;
  logic reread_need;
  logic reread_flight;
  logic [3:0] reread_id;
  logic reread_got;
  logic reread_match;
  logic early_started;
  logic [1:0] early_age;
  logic early_trust;
  logic [11:0] resolved;
  logic [3:0] zero_ready;
  logic choose_now;
  logic [3:0] level_one_flight;
  logic [11:0] level_two_flight;
  logic [11:0] level_two_return;
  logic outstanding;
  logic [3:0] read_level_one;
  logic [3:0] read_reread;
  logic [3:0] read_level_two;
  logic [3:0] granted;
  logic [7:0] mine;
  logic [3:0] level_one_capture;
  logic [3:0] level_one_upper;
  logic [3:0] way_reread;
  logic [7:0] reread_bank_hit;
  logic [7:0] reread_bank_same;
  logic [3:0] reread_way_one_hot;
  logic reread_capture;
  presence_t reread_presence;
  logic reread_same;

  // Best level-two candidate of each way, kept as the reads return
  logic [3:0] best_present;
  logic [3:0][3:0] best_number;
  logic [3:0][5:0] best_cost;
  logic [3:0] best_valid;
  logic [3:0][23:0] best_tag;
  logic [3:0][10:0] best_position;
  logic [3:0] best_update;
  logic [7:0] offer_valid;
  logic [7:0][9:0] offer_key;
  logic [7:0] offer_entry_valid;
  logic [7:0][23:0] offer_tag;
  logic [7:0][10:0] offer_position;
  logic [3:0] denied;

  // Choice
  logic [5:0] one_cost;
  logic [1:0] one_way;
  logic two_present;
  logic [5:0] two_cost;
  logic [3:0] two_number;
  logic [1:0] two_way;
  logic [5:0] group_one_cost;
  logic [1:0] group_one_way;
  logic group_two_present;
  logic [5:0] group_two_cost;
  logic [3:0] group_two_number;
  logic [1:0] group_two_way;
  logic take_two;
  logic [3:0] choice;
  logic choice_level_two;
  logic choice_valid;
  logic [23:0] choice_tag;
  logic [5:0] choice_cost;
  logic [10:0] choice_position;
  logic [1:0] choice_first;
  logic [1:0] choice_way;
  logic choice_clk;
  logic second_first_cycle;

  // Commit
  logic commit_insert;
  logic [1:0] insert_way;
  logic [1:0] new_way;
  logic move_write;
  logic new_done;
  logic move_done;
  logic writes_done;
  logic enter_commit;
  logic commit_victim;
  logic commit_from_decide;
  logic [1:0] first_way;
  logic [1:0] first_empty;

  // Locks and drains
  logic hold_new;
  logic lock_main;
  logic lock_position;
  logic lock_victim;
  line_t victim_line;
  presence_t victim_presence;
  logic drain_seen;
  logic [6:1] drain_mask;
  logic drain_wait_eviction;
  logic [6:1] drain_current;
  logic drain_eviction_current;
  logic drained;

  // Back-invalidation
  logic binv_pending;
  logic [4:0] binv_mark;
  logic binv_reached;

  // Step strobes
  logic enter_lock;
  logic enter_second;
  logic redo_level_one;
  logic redo_reread;
  logic release_main;
  logic release_position;
  logic release_victim_now;
  logic release_new;

  // Hash unit: the positions of the line offered by the allocation queue, the occupant lines,
  // each occupant's positions in the other ways, then the victim line
  assign hash_occupant = 2'(hash_step - 3'd1);

  // Select the hash inputs from copies of the state decode, so that the state register does not
  // drive every input select. The first step is the cycle after a lock request starts.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_copy <= 1'b1;
      hash_first <= 1'b0;
    end else begin
      idle_copy <= state_next == WALK_IDLE;
      hash_first <= enter_lock;
    end
  end

  always_comb begin
    if (idle_copy) begin
      common_tag = line_tag(take_line);
      common_base = take_line[INDEX_BITS-1:0];
    end else if (hash_step == HASH_DONE) begin
      common_tag = choice_tag;
      common_base = choice_position;
    end else begin
      common_tag = hint_tag[hash_occupant];
      common_base = occupant_low[hash_occupant];
    end
  end

  for (genvar way = 0; way < 4; way++) begin : gen_hash_input
    assign hash_tag[way] = hash_first ? hint_tag[way] : common_tag;
    assign hash_base[way] = hash_first ? position[way] : common_base;
  end

  sf_hash u_hash (
    .tag(hash_tag),
    .base(hash_base),
    .key(keys),
    .index(hash_out)
  );

  // Hash sequence: the occupant lines at every lock request, then one occupant's level-two
  // positions a step
  assign stage_load = (hash_step != 3'd0) & (hash_step < HASH_DONE) & (state_next != WALK_FLUSH);

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_step <= HASH_DONE;
    end else if (enter_lock) begin
      hash_step <= 3'd0;
    end else if (state_next == WALK_FLUSH || state_next == WALK_CHOOSE_GROUP) begin
      hash_step <= HASH_DONE;
    end else if (hash_step == 3'd0) begin
      hash_step <= speculate ? 3'd1 : HASH_DONE;
    end else if (stage_load) begin
      hash_step <= hash_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_lock) begin
      speculate <= (state == WALK_IDLE) ? (&take_hint_valid) : (&occupant_valid);
    end
  end

  // Hints from the allocation queue, or from the reads of the last attempt
  sf_clock_gate u_hint_gate (
    .clk(clk),
    .enable(enter_lock),
    .scan_en(scan_en),
    .gated_clk(hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    if (state == WALK_IDLE) begin
      hint_valid <= take_hint_valid;
      hint_tag <= take_hint_tag;
    end else begin
      hint_valid <= occupant_valid;
      hint_tag <= occupant_tag;
    end
  end

  sf_clock_gate u_hash_gate (
    .clk(clk),
    .enable(hash_step == 3'd0),
    .scan_en(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    occupant_low <= hash_out;
  end

  // Level-two positions of each occupant; skip one that is a position of the new line
  for (genvar index = 0; index < 12; index++) begin : gen_candidate
    localparam logic [1:0] FIRST = 2'(index / 3);
    localparam logic [1:0] SECOND = 2'((index % 3 < index / 3) ? index % 3 : index % 3 + 1);

    logic load;
    logic need_read;
    logic candidate_clk;

    assign load = stage_load & (hash_occupant == FIRST);

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      candidate_position[index] <= hash_out[SECOND];
    end

    // Compare the registered position with the new line's in the cycle after the hash
    always_ff @(posedge clk) begin
      if (reset || enter_lock || state_next == WALK_FLUSH) begin
        candidate_loaded[index] <= 1'b0;
      end else begin
        candidate_loaded[index] <= load;
      end
    end

    assign need_read = candidate_position[index] != position[SECOND];

    // Decided: skipped, or read
    always_ff @(posedge clk) begin
      if (reset || enter_lock) begin
        resolved[index] <= 1'b0;
      end else if (level_two_return[index] || (candidate_loaded[index] && !need_read)) begin
        resolved[index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || enter_lock || state_next == WALK_FLUSH) begin
        candidate_need[index] <= 1'b0;
      end else if (candidate_loaded[index]) begin
        candidate_need[index] <= need_read;
      end else if (granted[SECOND] && read_level_two[SECOND] && level_two_pick[SECOND] == 4'(index)) begin
        candidate_need[index] <= 1'b0;
      end
    end
  end

  // Each way reads its lowest-numbered pending level-two candidate
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      level_two_pending[way] = 1'b0;
      level_two_pick[way] = '0;
      level_two_position[way] = '0;
      for (int first = 3; first >= 0; first--) begin
        if (first != way) begin
          if (candidate_need[level_two_number(2'(first), 2'(way)) - 4'd4]) begin
            level_two_pending[way] = 1'b1;
            level_two_pick[way] = level_two_number(2'(first), 2'(way)) - 4'd4;
            level_two_position[way] = candidate_position[level_two_number(2'(first), 2'(way)) - 4'd4];
          end
        end
      end
    end
  end

  // Drain: wait until the lookups and the eviction that were in flight when the lock was set
  // have passed
  assign drain_current = drain_valid ? drain_stages : drain_mask;
  assign drain_eviction_current = (drain_valid ? drain_eviction : drain_wait_eviction) & eviction_in_flight;
  assign drained = (drain_valid | drain_seen) & (drain_current == '0) & ~drain_eviction_current;

  always_ff @(posedge clk) begin
    if (reset || lock_grant) begin
      drain_seen <= 1'b0;
      drain_mask <= '0;
      drain_wait_eviction <= 1'b0;
    end else begin
      drain_seen <= drain_seen | drain_valid;
      drain_mask <= {drain_current[5:1], 1'b0};
      drain_wait_eviction <= drain_eviction_current;
    end
  end

  // Pick each way's read: level one, then the re-read, then level two
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      read_level_one[way] = level_one_need[way] & ((state == WALK_LOCK) | (state == WALK_DRAIN) | (state == WALK_READ));
      read_reread[way] = reread_need & ~reread_flight & (choice_way == 2'(way))
                       & ((state == WALK_LOCK_SECOND) | (state == WALK_DRAIN_SECOND) | (state == WALK_REREAD));
      read_level_two[way] = level_two_pending[way] & ~read_level_one[way] & ~read_reread[way]
                          & ((state == WALK_LOCK) | (state == WALK_DRAIN) | (state == WALK_READ));
      read_valid[way] = read_level_one[way] | read_reread[way] | read_level_two[way];
      if (read_level_one[way]) begin
        read_bank[way] = index_bank(position[way]);
        read_row[way] = position[way][9:2];
        read_slot[way] = position[way][1:0];
        read_tag[way] = 4'(way);
      end else if (read_reread[way]) begin
        read_bank[way] = index_bank(choice_position);
        read_row[way] = choice_position[9:2];
        read_slot[way] = choice_position[1:0];
        read_tag[way] = choice;
      end else begin
        read_bank[way] = index_bank(level_two_position[way]);
        read_row[way] = level_two_position[way][9:2];
        read_slot[way] = level_two_position[way][1:0];
        read_tag[way] = 4'd4 + level_two_pick[way];
      end
    end
  end

  assign granted = read_valid & read_grant;

  // Match the returning reads
  for (genvar bank = 0; bank < 8; bank++) begin : gen_mine
    assign mine[bank] = result_valid[bank] & (result_id[bank][6:4] == 3'(CONTEXT));
  end

  for (genvar way = 0; way < 4; way++) begin : gen_level_one_capture
    assign level_one_upper[way] = mine[2 * way + 1] & (result_id[2 * way + 1][3:0] == 4'(way));
    assign level_one_capture[way] = level_one_upper[way] | (mine[2 * way] & (result_id[2 * way][3:0] == 4'(way)));
  end

  // The re-read may return before its lock is granted; keep its outcome until the drain decides
  assign reread_capture = reread_flight & (|(way_reread & reread_way_one_hot));

  // Compare every bank's result with the choice, then take the bank of the re-read way that
  // answered. The re-read way is one-hot, so that no wide select comes before the compares.
  for (genvar bank = 0; bank < 8; bank++) begin : gen_reread
    assign reread_bank_hit[bank] = reread_way_one_hot[bank / 2] & mine[bank] & (result_id[bank][3:0] == reread_id);
    assign reread_bank_same[bank] = ~result_poison[bank] & (result_entry[bank].valid == choice_valid)
                                  & (~choice_valid | ((result_entry[bank].tag == choice_tag) & (result_count[bank] == choice_cost)));
  end

  always_comb begin
    reread_presence = '0;
    for (int bank = 0; bank < 8; bank++) begin
      reread_presence = reread_presence | (reread_bank_hit[bank] ? result_entry[bank].presence : '0);
    end
  end

  assign reread_same = |(reread_bank_hit & reread_bank_same);

  // Reads in flight
  always_comb begin
    level_two_return = '0;
    for (int index = 0; index < 12; index++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (mine[bank] && result_id[bank][3:0] == 4'(4 + index)) begin
          level_two_return[index] = 1'b1;
        end
      end
    end
  end

  assign outstanding = (|level_one_flight) | (|level_two_flight) | reread_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      level_one_flight <= '0;
      level_two_flight <= '0;
      level_one_need <= '0;
      level_one_got <= '0;
      reread_need <= 1'b0;
      reread_flight <= 1'b0;
      reread_got <= 1'b0;
    end else begin
      level_one_flight <= (level_one_flight | (granted & read_level_one)) & ~level_one_capture;
      for (int way = 0; way < 4; way++) begin
        if (granted[way] && read_level_two[way]) begin
          level_two_flight[level_two_pick[way]] <= 1'b1;
        end
      end
      for (int index = 0; index < 12; index++) begin
        if (level_two_return[index]) begin
          level_two_flight[index] <= 1'b0;
        end
      end
      level_one_need <= level_one_need & ~(granted & read_level_one);
      level_one_got <= level_one_got | level_one_capture;
      if (|(granted & read_reread)) begin
        reread_need <= 1'b0;
        reread_flight <= 1'b1;
      end
      if (reread_capture) begin
        reread_flight <= 1'b0;
        if (reread_id == choice) begin
          reread_got <= 1'b1;
        end
      end
      if (enter_lock || redo_level_one) begin
        level_one_need <= 4'hf;
        level_one_got <= '0;
      end
      if (enter_second || redo_reread) begin
        reread_need <= 1'b1;
        reread_got <= 1'b0;
      end
      if (state_next == WALK_FLUSH) begin
        level_one_need <= '0;
        reread_need <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|(granted & read_reread)) begin
      reread_id <= choice;
      reread_way_one_hot <= 4'(1) << choice_way;
    end
    if (reread_capture && reread_id == choice) begin
      reread_match <= reread_same;
    end
  end

  // Trust the reads issued with the lock request only when the lock came at most a cycle after
  // the first of them and the drain found nothing in flight. A read reaches the macro two cycles
  // after its grant at the earliest, so it then comes after the cycle in which the lock is first
  // seen, and sees every write that the drain does not wait for. A bank request FIFO with a
  // bypass would break this.
  always_ff @(posedge clk) begin
    if (reset || enter_lock || enter_second) begin
      early_started <= 1'b0;
      early_age <= '0;
    end else if (early_started) begin
      if (early_age != 2'd3) begin
        early_age <= early_age + 2'd1;
      end
    end else if (|(granted & (read_level_one | read_reread))) begin
      early_started <= 1'b1;
      early_age <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lock_grant) begin
      early_trust <= ~early_started | (early_age <= 2'd1);
    end else if (drain_valid && !drained) begin
      early_trust <= 1'b0;
    end
  end

  // Choose before the last level-two read when a free position has the lowest number left
  for (genvar way = 0; way < 4; way++) begin : gen_zero
    logic [11:0] lower;

    assign lower = (12'd1 << (best_number[way] - 4'd4)) - 12'd1;
    assign zero_ready[way] = best_present[way] & (best_cost[way] == '0) & ((resolved & lower) == lower);
  end

  assign choose_now = |zero_ready;

  // Level-one occupants. Compare every bank's result with its way's hint before the bank select,
  // so that no wide select comes before the compare.
  for (genvar bank = 0; bank < 8; bank++) begin : gen_mismatch
    assign bank_mismatch[bank] = (result_entry[bank].valid != hint_valid[bank / 2])
                               | (result_entry[bank].valid & (result_entry[bank].tag != hint_tag[bank / 2]));
  end

  for (genvar way = 0; way < 4; way++) begin : gen_occupant
    logic load;
    logic occupant_clk;
    entry_t entry;

    assign load = level_one_capture[way];
    assign entry = level_one_upper[way] ? result_entry[2 * way + 1] : result_entry[2 * way];

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(occupant_clk)
    );

    always_ff @(posedge occupant_clk) begin
      occupant_mismatch[way] <= level_one_upper[way] ? bank_mismatch[2 * way + 1] : bank_mismatch[2 * way];
      occupant_valid[way] <= entry.valid;
      occupant_tag[way] <= entry.tag;
      occupant_presence[way] <= entry.presence;
      occupant_poison[way] <= level_one_upper[way] ? result_poison[2 * way + 1] : result_poison[2 * way];
      occupant_cost[way] <= level_one_upper[way] ? result_count[2 * way + 1] : result_count[2 * way];
    end
  end

  // Register each bank's level-two result as an offer, then keep the cheapest eligible
  // level-two candidate of each way in the next cycle, lowest number on a tie
  for (genvar bank = 0; bank < 8; bank++) begin : gen_offer
    logic level_two;
    logic offer;
    logic offer_clk;

    assign level_two = mine[bank] & (result_id[bank][3:2] != 2'd0);
    assign offer = level_two & ~result_poison[bank] & ~(reread_flight & way_reread[bank / 2]);

    always_ff @(posedge clk) begin
      if (reset) begin
        offer_valid[bank] <= 1'b0;
      end else begin
        offer_valid[bank] <= offer;
      end
    end

    sf_clock_gate u_offer_gate (
      .clk(clk),
      .enable(level_two),
      .scan_en(scan_en),
      .gated_clk(offer_clk)
    );

    always_ff @(posedge offer_clk) begin
      offer_key[bank] <= {result_entry[bank].valid ? result_count[bank] : 6'd0, result_id[bank][3:0]};
      offer_entry_valid[bank] <= result_entry[bank].valid;
      offer_tag[bank] <= result_entry[bank].tag;
      offer_position[bank] <= bank_index(1'(bank % 2), result_row[bank], result_slot[bank]);
    end
  end

  for (genvar way = 0; way < 4; way++) begin : gen_way_reread
    assign way_reread[way] = (mine[2 * way] & (result_id[2 * way][3:2] != 2'd0) & (result_id[2 * way][3:0] == reread_id))
                           | (mine[2 * way + 1] & (result_id[2 * way + 1][3:2] != 2'd0) & (result_id[2 * way + 1][3:0] == reread_id));
  end

  for (genvar way = 0; way < 4; way++) begin : gen_best
    logic lower_offer;
    logic upper_offer;
    logic [9:0] lower_key;
    logic [9:0] upper_key;
    logic [9:0] best_key;
    logic upper_first;
    logic lower_better;
    logic upper_better;
    logic upper;
    logic best_clk;

    assign lower_offer = offer_valid[2 * way];
    assign upper_offer = offer_valid[2 * way + 1];
    assign lower_key = offer_key[2 * way];
    assign upper_key = offer_key[2 * way + 1];
    assign best_key = {best_cost[way], best_number[way]};

    // Compare the two offers and the kept candidate side by side
    assign upper_first = key_less(upper_key, lower_key);
    assign lower_better = ~best_present[way] | key_less(lower_key, best_key);
    assign upper_better = ~best_present[way] | key_less(upper_key, best_key);
    assign upper = upper_offer & (~lower_offer | upper_first);
    assign best_update[way] = (upper_offer & upper_better & (~lower_offer | upper_first))
                            | (lower_offer & lower_better & (~upper_offer | ~upper_first));

    always_ff @(posedge clk) begin
      if (reset || enter_lock) begin
        best_present[way] <= 1'b0;
      end else if (best_update[way]) begin
        best_present[way] <= 1'b1;
      end
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(best_update[way]),
      .scan_en(scan_en),
      .gated_clk(best_clk)
    );

    always_ff @(posedge best_clk) begin
      best_number[way] <= upper ? upper_key[3:0] : lower_key[3:0];
      best_cost[way] <= upper ? upper_key[9:4] : lower_key[9:4];
      best_valid[way] <= upper ? offer_entry_valid[2 * way + 1] : offer_entry_valid[2 * way];
      best_tag[way] <= upper ? offer_tag[2 * way + 1] : offer_tag[2 * way];
      best_position[way] <= upper ? offer_position[2 * way + 1] : offer_position[2 * way];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || enter_lock) begin
      denied <= '0;
    end else if (state == WALK_LOCK_SECOND && lock_deny) begin
      denied[choice_way] <= 1'b1;
    end
  end

  // Choose: the cheapest level-one occupant and the cheapest level-two way, each by a tree of
  // pairs, then the two. A tie goes to the lower number.
  always_comb begin
    logic [1:0][5:0] pair_cost;
    logic [1:0][1:0] pair_way;
    logic [1:0] pair_present;
    logic [1:0][9:0] pair_key;
    logic [3:0] eligible_way;
    for (int pair = 0; pair < 2; pair++) begin
      if (occupant_cost[2 * pair + 1] < occupant_cost[2 * pair]) begin
        pair_cost[pair] = occupant_cost[2 * pair + 1];
        pair_way[pair] = 2'(2 * pair + 1);
      end else begin
        pair_cost[pair] = occupant_cost[2 * pair];
        pair_way[pair] = 2'(2 * pair);
      end
    end
    if (pair_cost[1] < pair_cost[0]) begin
      one_cost = pair_cost[1];
      one_way = pair_way[1];
    end else begin
      one_cost = pair_cost[0];
      one_way = pair_way[0];
    end
    eligible_way = best_present & ~denied;
    for (int pair = 0; pair < 2; pair++) begin
      if (eligible_way[2 * pair + 1] && (!eligible_way[2 * pair]
          || key_less({best_cost[2 * pair + 1], best_number[2 * pair + 1]}, {best_cost[2 * pair], best_number[2 * pair]}))) begin
        pair_key[pair] = {best_cost[2 * pair + 1], best_number[2 * pair + 1]};
        pair_way[pair] = 2'(2 * pair + 1);
      end else begin
        pair_key[pair] = {best_cost[2 * pair], best_number[2 * pair]};
        pair_way[pair] = 2'(2 * pair);
      end
      pair_present[pair] = eligible_way[2 * pair] | eligible_way[2 * pair + 1];
    end
    two_present = |pair_present;
    if (pair_present[1] && (!pair_present[0] || key_less(pair_key[1], pair_key[0]))) begin
      {two_cost, two_number} = pair_key[1];
      two_way = pair_way[1];
    end else begin
      {two_cost, two_number} = pair_key[0];
      two_way = pair_way[0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_CHOOSE_GROUP) begin
      group_one_cost <= one_cost;
      group_one_way <= one_way;
      group_two_present <= two_present;
      group_two_cost <= two_cost;
      group_two_number <= two_number;
      group_two_way <= two_way;
    end
  end

  // A level-one candidate has the lower number, so it wins a tie
  assign take_two = group_two_present & (group_two_cost < group_one_cost);

  sf_clock_gate u_choice_gate (
    .clk(clk),
    .enable(state == WALK_CHOOSE_FINAL),
    .scan_en(scan_en),
    .gated_clk(choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice <= take_two ? group_two_number : {2'b00, group_one_way};
    choice_level_two <= take_two;
    choice_first <= take_two ? first_way_of(group_two_number) : group_one_way;
    choice_way <= take_two ? group_two_way : group_one_way;
    choice_valid <= best_valid[group_two_way];
    choice_tag <= best_tag[group_two_way];
    choice_cost <= best_cost[group_two_way];
    choice_position <= best_position[group_two_way];
  end

  // Commit: the new line first, then the moved occupant of a level-two choice
  assign new_way = commit_insert ? insert_way : choice_first;
  assign move_write = ~commit_insert & choice_level_two;

  // Insert at the first empty position from the line's own starting way
  assign first_way = insert_start(new_line);

  always_comb begin
    first_empty = first_way;
    for (int step = 3; step >= 0; step--) begin
      if (!occupant_valid[first_way + 2'(step)]) begin
        first_empty = first_way + 2'(step);
      end
    end
  end

  assign write_valid = (state == WALK_COMMIT) & (~new_done | (move_write & ~move_done));

  always_comb begin
    if (!new_done) begin
      write_way = new_way;
      write_bank = index_bank(position[new_way]);
      write_row = position[new_way][9:2];
      write_slot = position[new_way][1:0];
      write_entry.valid = 1'b1;
      write_entry.tag = line_tag(new_line);
      write_entry.presence = presence_t'(1) << new_module;
    end else begin
      write_way = choice_way;
      write_bank = index_bank(choice_position);
      write_row = choice_position[9:2];
      write_slot = choice_position[1:0];
      write_entry.valid = 1'b1;
      write_entry.tag = occupant_tag[choice_first];
      write_entry.presence = occupant_presence[choice_first];
    end
  end

  assign writes_done = write_grant & (new_done | ~move_write);

  always_ff @(posedge clk) begin
    if (enter_commit) begin
      commit_insert <= state == WALK_READ;
      insert_way <= first_empty;
      new_done <= 1'b0;
      move_done <= 1'b0;
    end else if (state == WALK_COMMIT && write_grant) begin
      if (!new_done) begin
        new_done <= 1'b1;
      end else begin
        move_done <= 1'b1;
      end
    end
  end

  assign valid_increment = enter_commit & ~commit_victim;

  // Next state and the strobes of each step
  always_comb begin
    state_next = state;
    enter_lock = 1'b0;
    enter_second = 1'b0;
    redo_level_one = 1'b0;
    redo_reread = 1'b0;
    release_main = 1'b0;
    release_position = 1'b0;
    release_victim_now = 1'b0;
    release_new = 1'b0;
    enter_commit = 1'b0;
    commit_victim = 1'b0;
    commit_from_decide = 1'b0;
    case (state)
      WALK_IDLE: begin
        if (take) begin
          state_next = WALK_LOCK;
          enter_lock = 1'b1;
        end
      end
      WALK_LOCK: begin
        if (lock_grant) begin
          state_next = WALK_DRAIN;
        end
      end
      WALK_DRAIN: begin
        if (drained) begin
          if (early_trust) begin
            state_next = WALK_READ;
          end else if (level_one_need == '0 && level_one_got == 4'hf) begin
            state_next = WALK_READ;
            redo_level_one = 1'b1;
          end
        end
      end
      WALK_READ: begin
        if (level_one_got == 4'hf) begin
          if (|occupant_poison) begin
            // A poisoned position covers the new line, so end without a write
            state_next = WALK_FLUSH;
            release_main = 1'b1;
            release_new = 1'b1;
          end else if (|occupant_mismatch) begin
            state_next = WALK_FLUSH;
            release_main = 1'b1;
          end else if (~&occupant_valid) begin
            state_next = WALK_COMMIT;
            enter_commit = 1'b1;
          end else if ((hash_step == HASH_DONE && candidate_loaded == '0 && candidate_need == '0 && ~outstanding) || choose_now) begin
            state_next = WALK_CHOOSE_GROUP;
          end
        end
      end
      WALK_CHOOSE_GROUP: begin
        state_next = WALK_CHOOSE_FINAL;
      end
      WALK_CHOOSE_FINAL: begin
        state_next = WALK_DECIDE;
      end
      WALK_DECIDE: begin
        if (!choice_level_two) begin
          if (!lock_victim) begin
            state_next = WALK_COMMIT;
            enter_commit = 1'b1;
            commit_victim = 1'b1;
            commit_from_decide = 1'b1;
          end
        end else if (!(choice_valid && lock_victim)) begin
          state_next = WALK_LOCK_SECOND;
          enter_second = 1'b1;
        end
      end
      WALK_LOCK_SECOND: begin
        if (lock_grant) begin
          state_next = WALK_DRAIN_SECOND;
        end else if (lock_deny) begin
          state_next = WALK_CHOOSE_GROUP;
        end
      end
      WALK_DRAIN_SECOND: begin
        if (drained) begin
          if (early_trust) begin
            state_next = WALK_REREAD;
          end else if (!reread_need && !reread_flight) begin
            state_next = WALK_REREAD;
            redo_reread = 1'b1;
          end
        end
      end
      WALK_REREAD: begin
        if (reread_got) begin
          if (reread_match) begin
            state_next = WALK_COMMIT;
            enter_commit = 1'b1;
            commit_victim = choice_valid;
          end else begin
            state_next = WALK_FLUSH;
            release_main = 1'b1;
            release_position = 1'b1;
            release_victim_now = choice_valid;
          end
        end
      end
      WALK_COMMIT: begin
        if (writes_done) begin
          state_next = WALK_WRITTEN;
        end
      end
      WALK_WRITTEN: begin
        // The way buffer takes the last write at the end of this cycle
        state_next = WALK_IDLE;
        release_main = 1'b1;
        release_position = 1'b1;
        release_new = 1'b1;
      end
      default: begin
        if (~outstanding) begin
          if (hold_new) begin
            state_next = WALK_LOCK;
            enter_lock = 1'b1;
          end else begin
            state_next = WALK_IDLE;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // New line, taken from the allocation queue, and its positions
  sf_clock_gate u_new_gate (
    .clk(clk),
    .enable(state == WALK_IDLE & take),
    .scan_en(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_line <= take_line;
    new_module <= take_module;
  end

  always_ff @(posedge new_clk) begin
    position <= hash_out;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_first_cycle <= 1'b0;
    end else begin
      second_first_cycle <= (state != WALK_LOCK_SECOND) & (state_next == WALK_LOCK_SECOND);
    end
  end

  // Locks
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_new <= 1'b0;
      lock_main <= 1'b0;
      lock_position <= 1'b0;
      lock_victim <= 1'b0;
    end else begin
      if (state == WALK_IDLE && take) begin
        hold_new <= 1'b1;
      end else if (release_new) begin
        hold_new <= 1'b0;
      end
      if (state == WALK_LOCK && lock_grant) begin
        lock_main <= 1'b1;
      end else if (release_main) begin
        lock_main <= 1'b0;
      end
      if (state == WALK_LOCK_SECOND && lock_grant) begin
        lock_position <= 1'b1;
      end else if (release_position) begin
        lock_position <= 1'b0;
      end
      if ((state == WALK_LOCK_SECOND && lock_grant && choice_valid) || commit_from_decide) begin
        lock_victim <= 1'b1;
      end else if (release_victim_now || binv_done) begin
        lock_victim <= 1'b0;
      end
    end
  end

  // Victim line and presence
  always_ff @(posedge clk) begin
    if (second_first_cycle && choice_valid) begin
      victim_line <= {choice_tag, hash_out[choice_way]};
    end else if (commit_from_decide) begin
      victim_line <= {occupant_tag[choice_first], occupant_low[choice_first]};
    end
    if (commit_from_decide) begin
      victim_presence <= occupant_presence[choice_first];
    end else if (reread_capture && reread_id == choice && choice_valid) begin
      victim_presence <= reread_presence;
    end
  end

  // Back-invalidation after every response queued before the commit has left. The counts of
  // queued and sent responses wrap at 32; at most 16 wait, so the sent count reaches the mark
  // exactly, one at a time.
  always_ff @(posedge clk) begin
    if (reset) begin
      binv_pending <= 1'b0;
      binv_reached <= 1'b0;
    end else if (enter_commit && commit_victim) begin
      binv_pending <= 1'b1;
      binv_reached <= 1'b0;
      binv_mark <= responses_queued;
    end else begin
      binv_reached <= binv_reached | (responses_sent == binv_mark);
      if (binv_take) begin
        binv_pending <= 1'b0;
      end
    end
  end

  assign binv_request = binv_pending & binv_reached;
  assign binv_line = victim_line;
  assign binv_presence = victim_presence;

  // Lock table view
  assign lock_request = state == WALK_LOCK;
  assign lock_second = state == WALK_LOCK_SECOND;
  assign request_way = choice_way;
  assign request_position = choice_position;
  assign main_locked = lock_main;
  assign main_position = position;
  assign second_locked = lock_position;
  assign second_way = choice_way;
  assign second_position = choice_position;

  // Lines held at H
  assign hold_valid[0] = hold_new;
  assign hold_line[0] = new_line;
  for (genvar way = 0; way < 4; way++) begin : gen_hold
    assign hold_valid[1 + way] = lock_main & hint_valid[way];
    assign hold_line[1 + way] = {hint_tag[way], occupant_low[way]};
  end
  assign hold_valid[5] = lock_victim;
  assign hold_line[5] = victim_line;

  assign free = (state == WALK_IDLE) & (~outstanding);
  assign idle = (state == WALK_IDLE) & ~lock_victim & ~binv_pending;

endmodule
