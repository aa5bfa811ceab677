// Testbench filter model

package sf_slice_tb_model;

  import sf_slice_tb_pkg::*;

  typedef struct {
    logic [1:0] op;
    logic [4:0] module_id;
    logic [34:0] addr;
    bit accepted;
    longint unsigned accept_cycle;
    bit responded;
    longint unsigned response_cycle;
    bit hit;
    logic [31:0] presence;
    bit error;
    bit allocated;
    int walk_number;
  } lookup_record_t;

  typedef struct {
    bit is_lookup;
    longint unsigned id;
    logic [4:0] module_id;
  } line_event_t;

  typedef struct {
    logic [34:0] line;
    int way;
    int sharer_count;
  } placement_t;

  // Filter state as the bench expects it, the placement of entries, and the builders of scenarios
  class sf_filter_model;

    // Stimulus generator
    longint unsigned random_state;

    // Filter state, applied in age order
    logic [10:0] keys[4];
    logic [31:0] tracked[logic [34:0]];
    logic [31:0] holders[logic [34:0]];
    logic [31:0] evictions_queued[logic [34:0]];
    line_event_t line_events[logic [34:0]][$];
    bit poisoned[logic [12:0]];
    bit single_errors[logic [12:0]];
    logic [34:0] held_lines[$];
    int held_slot[logic [34:0]];
    int reading_count[logic [39:0]];
    logic [31:0] reading[logic [34:0]];
    longint unsigned expected_corrected;
    longint unsigned expected_uncorrectable;
    int inject_kind;
    bit last_allocated;

    // Placement of entries
    bit placement_valid;
    bit occupied[4][2048];
    logic [34:0] occupant[4][2048];
    logic [12:0] position_of[logic [34:0]];
    logic [34:0] expected_victims[$];
    logic [31:0] early_victims[logic [34:0]];
    logic [12:0] injected_position;
    int last_walk_number;
    int choice_number;
    int choice_way;
    int choice_other;
    int choice_cost;

    // Scenario plans
    placement_t plan[$];
    bit planned[logic [12:0]];
    bit keep_empty[logic [12:0]];
    bit reserved[logic [34:0]];
    int filler_sharers;
    logic [31:0] pending_sharer_mask[logic [34:0]];
    logic [23:0] crowd_basis[$];
    logic [34:0] crowd_lines[$];
    logic [23:0] crowd_tag;
    logic [4:0] crowd_index;
    bit claimed[logic [12:0]];

    function automatic void note_lookup_queued(logic [34:0] line, logic [4:0] module_id);
      logic [31:0] mask;
      if (reading_count.exists({line, module_id})) begin
        reading_count[{line, module_id}]++;
      end else begin
        reading_count[{line, module_id}] = 1;
        mask = reading.exists(line) ? reading[line] : 32'h0;
        reading[line] = mask | (32'h1 << module_id);
      end
    endfunction

    function automatic void note_lookup_done(logic [34:0] line, logic [4:0] module_id);
      if (!reading_count.exists({line, module_id})) begin
        return;
      end
      reading_count[{line, module_id}]--;
      if (reading_count[{line, module_id}] == 0) begin
        reading_count.delete({line, module_id});
        reading[line] = reading[line] & ~(32'h1 << module_id);
        if (reading[line] == 32'h0) begin
          reading.delete(line);
        end
      end
    endfunction

    function automatic logic [31:0] readers_of(logic [34:0] line);
      return reading.exists(line) ? reading[line] : 32'h0;
    endfunction

    // Xorshift stimulus generator, seeded by +seed
    function automatic logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0];
    endfunction

    function automatic int random_below(int limit);
      return int'(random32() % unsigned'(limit));
    endfunction

    function automatic logic [34:0] random_line();
      return {random32()[2:0], random32()};
    endfunction

    function automatic logic [23:0] random_tag();
      return random32()[23:0];
    endfunction

    function automatic logic [4:0] random_module();
      return random32()[4:0];
    endfunction

    function automatic logic [12:0] position(int way, logic [10:0] index);
      return {2'(way), index};
    endfunction

    function automatic logic [12:0] line_position(int way, logic [34:0] line);
      return position(way, way_index(way, line, keys[way]));
    endfunction

    function automatic bit covered_by_poison(logic [34:0] line);
      for (int w = 0; w < WAYS; w++) begin
        if (poisoned.exists(line_position(w, line))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic logic [31:0] holders_of(logic [34:0] line);
      return holders.exists(line) ? holders[line] : 32'h0;
    endfunction

    // Keep the list of held lines for random picks
    function automatic void set_holders(logic [34:0] line, logic [31:0] value);
      int slot;
      logic [34:0] last;
      if (value == 32'h0) begin
        if (holders.exists(line)) begin
          holders.delete(line);
          slot = held_slot[line];
          last = held_lines[held_lines.size() - 1];
          held_lines[slot] = last;
          held_slot[last] = slot;
          void'(held_lines.pop_back());
          held_slot.delete(line);
        end
      end else begin
        if (!holders.exists(line)) begin
          held_slot[line] = held_lines.size();
          held_lines.push_back(line);
        end
        holders[line] = value;
      end
    endfunction

    function automatic void mark_eviction_queued(logic [34:0] line, logic [4:0] module_id);
      logic [31:0] mask;
      mask = evictions_queued.exists(line) ? evictions_queued[line] : 32'h0;
      evictions_queued[line] = mask | (32'h1 << module_id);
    endfunction

    function automatic void model_clear();
      tracked.delete();
      holders.delete();
      evictions_queued.delete();
      line_events.delete();
      poisoned.delete();
      single_errors.delete();
      held_lines.delete();
      held_slot.delete();
      expected_victims.delete();
      reading_count.delete();
      reading.delete();
      inject_kind = 0;
      clear_placement();
    endfunction

    function automatic void model_lookup_accepted(longint unsigned id, logic [34:0] line, logic [4:0] module_id);
      line_event_t event_entry;
      event_entry.is_lookup = 1'b1;
      event_entry.id = id;
      event_entry.module_id = module_id;
      line_events[line].push_back(event_entry);
    endfunction

    // The module drops the line when its notice is accepted
    function automatic void model_eviction_accepted(logic [34:0] line, logic [4:0] module_id);
      line_event_t event_entry;
      event_entry.is_lookup = 1'b0;
      event_entry.id = 0;
      event_entry.module_id = module_id;
      line_events[line].push_back(event_entry);
      set_holders(line, holders_of(line) & ~(32'h1 << module_id));
      if (evictions_queued.exists(line)) begin
        evictions_queued[line] = evictions_queued[line] & ~(32'h1 << module_id);
        if (evictions_queued[line] == 32'h0) begin
          evictions_queued.delete(line);
        end
      end
    endfunction

    // An entry is written again, which clears a corrected error in it
    function automatic void entry_written(logic [34:0] line);
      if (position_of.exists(line)) begin
        single_errors.delete(position_of[line]);
      end
    endfunction

    function automatic void remove_tracked(logic [34:0] line);
      entry_written(line);
      tracked.delete(line);
      unplace(line);
    endfunction

    function automatic void apply_eviction(logic [34:0] line, logic [4:0] module_id);
      if (tracked.exists(line) && tracked[line][module_id]) begin
        tracked[line][module_id] = 1'b0;
        if (tracked[line] == 32'h0) begin
          remove_tracked(line);
        end else begin
          entry_written(line);
          apply_injection(line);
        end
      end
    endfunction

    // Apply the notices of a line that are older than all of its lookups
    function automatic void apply_leading_notices(logic [34:0] line);
      while (line_events.exists(line) && line_events[line].size() != 0 && !line_events[line][0].is_lookup) begin
        apply_eviction(line, line_events[line][0].module_id);
        void'(line_events[line].pop_front());
      end
      if (line_events.exists(line) && line_events[line].size() == 0) begin
        line_events.delete(line);
      end
    endfunction

    // The armed mask lands on the entry that this write leaves
    function automatic void apply_injection(logic [34:0] line);
      logic [12:0] where;
      if (inject_kind == 0 || !position_of.exists(line)) begin
        return;
      end
      where = position_of[line];
      if (inject_kind == 1) begin
        single_errors[where] = 1'b1;
      end else begin
        poisoned[where] = 1'b1;
        tracked.delete(line);
        position_of.delete(line);
      end
      injected_position = where;
      inject_kind = 0;
    endfunction

    function automatic void allocate(logic [34:0] line, logic [4:0] module_id);
      tracked[line] = 32'h1 << module_id;
      last_allocated = 1'b1;
      if (placement_valid) begin
        predict_walk(line);
        apply_injection(line);
      end
    endfunction

    // Count the error reads of a lookup's four positions
    function automatic void count_error_reads(logic [34:0] line);
      for (int w = 0; w < WAYS; w++) begin
        if (single_errors.exists(line_position(w, line))) begin
          expected_corrected++;
        end
        if (poisoned.exists(line_position(w, line))) begin
          expected_uncorrectable++;
        end
      end
    endfunction

    // Check a response against the requests applied one at a time in age order
    function automatic bit model_response(longint unsigned id, lookup_record_t record, string description);
      logic [34:0] line;
      logic [31:0] module_bit;
      logic [31:0] previous;
      logic [31:0] held;
      bit was_tracked;
      bit covered;
      bit expect_hit;
      bit expect_error;
      logic [31:0] expect_presence;
      last_allocated = 1'b0;
      line = record.addr;
      module_bit = 32'h1 << record.module_id;

      // Apply the older eviction notices of the line
      while (line_events.exists(line) && line_events[line].size() != 0 && !line_events[line][0].is_lookup) begin
        apply_eviction(line, line_events[line][0].module_id);
        void'(line_events[line].pop_front());
      end
      if (!line_events.exists(line) || line_events[line].size() == 0 || line_events[line][0].id != id) begin
        fail($sformatf("bench: %s is not the oldest request of its line", description));
      end
      void'(line_events[line].pop_front());
      if (line_events[line].size() == 0) begin
        line_events.delete(line);
      end

      // Expected answer
      count_error_reads(line);
      covered = covered_by_poison(line);
      was_tracked = tracked.exists(line);
      previous = was_tracked ? tracked[line] : 32'h0;
      expect_hit = covered || was_tracked;
      expect_presence = covered ? 32'hFFFF_FFFF : previous;
      expect_error = covered;
      if (record.hit !== expect_hit || record.presence !== expect_presence || record.error !== expect_error) begin
        fail($sformatf("%s answered hit %b presence %08h error %b at cycle %0d, expected hit %b presence %08h error %b",
                       description, record.hit, record.presence, record.error, record.response_cycle,
                       expect_hit, expect_presence, expect_error));
      end
      held = holders_of(line);
      if ((held & record.presence) != held) begin
        fail($sformatf("%s: modules %08h hold the line but the presence is %08h", description, held, record.presence));
      end

      // Apply the lookup
      case (record.op)
        READ_SHARED: begin
          if (was_tracked) begin
            if ((previous & module_bit) == 32'h0) begin
              tracked[line] = previous | module_bit;
              entry_written(line);
            end
          end else if (!covered) begin
            allocate(line, record.module_id);
          end
          set_holders(line, held | module_bit);
        end
        READ_UNIQUE: begin
          if (was_tracked) begin
            if (previous != module_bit) begin
              tracked[line] = module_bit;
              entry_written(line);
            end
          end else if (!covered) begin
            allocate(line, record.module_id);
          end
          set_holders(line, module_bit);
        end
        INVALIDATE: begin
          if (was_tracked) begin
            remove_tracked(line);
          end
          set_holders(line, 32'h0);
        end
        default: begin
        end
      endcase
      return last_allocated;
    endfunction

    // A back-invalidation removes a tracked line; notices of it that are not yet ordered may fall on either side
    function automatic void model_binv(logic [34:0] line, logic [31:0] presence);
      logic [31:0] state;
      logic [31:0] held;
      bit matched;
      int unresolved;
      if (!tracked.exists(line)) begin
        fail($sformatf("back-invalidation of line %09h (presence %08h), which is not tracked", line, presence));
      end
      state = tracked[line];
      matched = presence == state && state != 32'h0;
      unresolved = 0;
      if (line_events.exists(line)) begin
        while (unresolved < line_events[line].size() && !line_events[line][unresolved].is_lookup) begin
          state[line_events[line][unresolved].module_id] = 1'b0;
          matched = matched || (presence == state && state != 32'h0);
          unresolved++;
        end
      end
      if (!matched) begin
        fail($sformatf("back-invalidation of line %09h carries presence %08h, expected %08h%s", line, presence, tracked[line],
                       unresolved != 0 ? $sformatf(" less some of %0d notices in flight", unresolved) : ""));
      end
      held = holders_of(line);
      if ((held & presence) != held) begin
        fail($sformatf("back-invalidation of line %09h carries %08h, but modules %08h hold it", line, presence, held));
      end
      repeat (unresolved) begin
        void'(line_events[line].pop_front());
      end
      if (line_events.exists(line) && line_events[line].size() == 0) begin
        line_events.delete(line);
      end
      tracked.delete(line);
      set_holders(line, held & ~presence);
      check_expected_victim(line, presence);
    endfunction

    // Apply the notices left once every lookup has answered
    function automatic void resolve_evictions();
      logic [34:0] lines[$];
      foreach (line_events[line]) begin
        lines.push_back(line);
      end
      foreach (lines[i]) begin
        while (line_events[lines[i]].size() != 0) begin
          if (line_events[lines[i]][0].is_lookup) begin
            fail("bench: a lookup is left without its response");
          end
          apply_eviction(lines[i], line_events[lines[i]][0].module_id);
          void'(line_events[lines[i]].pop_front());
        end
        line_events.delete(lines[i]);
      end
    endfunction

    function automatic void clear_placement();
      for (int w = 0; w < WAYS; w++) begin
        for (int i = 0; i < INDEXES; i++) begin
          occupied[w][i] = 1'b0;
        end
      end
      position_of.delete();
      expected_victims.delete();
      early_victims.delete();
    endfunction

    function automatic bit is_occupied(logic [12:0] where);
      return occupied[where[12:11]][where[10:0]];
    endfunction

    function automatic void place(logic [34:0] line, logic [12:0] where);
      occupied[where[12:11]][where[10:0]] = 1'b1;
      occupant[where[12:11]][where[10:0]] = line;
      position_of[line] = where;
      single_errors.delete(where);
    endfunction

    function automatic void unplace(logic [34:0] line);
      logic [12:0] where;
      if (position_of.exists(line)) begin
        where = position_of[line];
        occupied[where[12:11]][where[10:0]] = 1'b0;
        position_of.delete(line);
      end
    endfunction

    function automatic int cost_at(logic [12:0] where);
      logic [34:0] line;
      if (!is_occupied(where)) begin
        return 0;
      end
      line = occupant[where[12:11]][where[10:0]];
      if (tracked.exists(line)) begin
        return sharers(tracked[line]);
      end
      return early_victims.exists(line) ? sharers(early_victims[line]) : 0;
    endfunction

    // Choose by the replacement rules: -1 for an insert at choice_way, else the candidate number
    function automatic int choose(logic [34:0] line);
      logic [12:0] own[4];
      logic [34:0] moved;
      logic [12:0] target;
      int number;
      int cost;
      int j;
      for (int w = 0; w < WAYS; w++) begin
        own[w] = line_position(w, line);
      end

      // Insert at the first empty position from the line's starting way
      for (int step = 0; step < WAYS; step++) begin
        int w;
        w = (insert_start(line) + step) % WAYS;
        if (!is_occupied(own[w])) begin
          choice_way = w;
          choice_other = -1;
          choice_cost = 0;
          return -1;
        end
      end

      // Level one costs the occupants' sharers
      choice_cost = 1000;
      choice_number = -1;
      choice_way = 0;
      choice_other = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (!poisoned.exists(own[w]) && cost_at(own[w]) < choice_cost) begin
          choice_cost = cost_at(own[w]);
          choice_number = w;
          choice_way = w;
          choice_other = -1;
        end
      end

      // Level two: each occupant's positions in the other ways
      for (int w = 0; w < WAYS; w++) begin
        moved = occupant[own[w][12:11]][own[w][10:0]];
        j = 0;
        for (int v = 0; v < WAYS; v++) begin
          if (v != w) begin
            target = line_position(v, moved);
            number = 4 + 3 * w + j;
            j++;
            if (target != own[v] && !poisoned.exists(target)) begin
              cost = cost_at(target);
              if (cost < choice_cost) begin
                choice_cost = cost;
                choice_number = number;
                choice_way = w;
                choice_other = v;
              end
            end
          end
        end
      end
      if (choice_number < 0) begin
        fail($sformatf("bench: no eligible candidate for line %09h", line));
      end
      return choice_number;
    endfunction

    // Predict the walk of a new line and apply it to the placement
    function automatic void predict_walk(logic [34:0] line);
      logic [34:0] moved;
      logic [12:0] own;
      logic [12:0] target;
      last_walk_number = choose(line);
      own = line_position(choice_way, line);
      if (last_walk_number >= 0) begin
        moved = occupant[own[12:11]][own[10:0]];
        if (choice_other < 0) begin
          expect_victim(moved);
          unplace(moved);
        end else begin
          target = line_position(choice_other, moved);
          if (is_occupied(target)) begin
            expect_victim(occupant[target[12:11]][target[10:0]]);
            unplace(occupant[target[12:11]][target[10:0]]);
          end
          unplace(moved);
          place(moved, target);
        end
      end
      place(line, own);
    endfunction

    // A back-invalidation may transfer before the response of the miss whose walk chose it
    function automatic void check_expected_victim(logic [34:0] line, logic [31:0] presence);
      if (!placement_valid) begin
        return;
      end
      foreach (expected_victims[i]) begin
        if (expected_victims[i] == line) begin
          expected_victims.delete(i);
          return;
        end
      end
      early_victims[line] = presence;
    endfunction

    function automatic void expect_victim(logic [34:0] line);
      if (early_victims.exists(line)) begin
        early_victims.delete(line);
      end else begin
        expected_victims.push_back(line);
      end
    endfunction

    function automatic void check_victims(string context_text);
      if (!placement_valid) begin
        return;
      end
      foreach (early_victims[line]) begin
        fail($sformatf("%s: back-invalidation of line %09h, which the replacement rules do not choose", context_text, line));
      end
      if (expected_victims.size() != 0) begin
        fail($sformatf("%s: predicted back-invalidation of line %09h did not arrive", context_text, expected_victims[0]));
      end
    endfunction

    function automatic bit line_in_use(logic [34:0] line);
      return tracked.exists(line) || holders.exists(line) || line_events.exists(line) || reserved.exists(line);
    endfunction

    // A line whose four positions are empty
    function automatic logic [34:0] free_line();
      logic [34:0] line;
      bit clear;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        line = random_line();
        clear = !line_in_use(line);
        for (int w = 0; w < WAYS; w++) begin
          clear = clear && !is_occupied(line_position(w, line)) && !planned.exists(line_position(w, line))
                  && !keep_empty.exists(line_position(w, line)) && !claimed.exists(line_position(w, line));
        end
        if (clear) begin
          return line;
        end
      end
      fail("bench: no free line found");
      return '0;
    endfunction

    function automatic logic [34:0] fresh_line();
      logic [34:0] line;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        line = random_line();
        if (!line_in_use(line)) begin
          return line;
        end
      end
      fail("bench: no fresh line found");
      return '0;
    endfunction

    function automatic logic [4:0] other_module(logic [31:0] presence);
      logic [4:0] module_id;
      for (int attempt = 0; attempt < 200; attempt++) begin
        module_id = random_module();
        if (!presence[module_id]) begin
          return module_id;
        end
      end
      fail("bench: no module left outside the presence");
      return '0;
    endfunction

    function automatic logic [4:0] member_module(logic [31:0] presence);
      logic [4:0] module_id;
      for (int attempt = 0; attempt < 500; attempt++) begin
        module_id = random_module();
        if (presence[module_id]) begin
          return module_id;
        end
      end
      fail("bench: empty presence");
      return '0;
    endfunction

    function automatic logic [31:0] pending_sharers(logic [34:0] line);
      return pending_sharer_mask.exists(line) ? pending_sharer_mask[line] : 32'h0;
    endfunction

    function automatic void note_pending_sharer(logic [34:0] line, logic [4:0] module_id);
      logic [31:0] mask;
      mask = pending_sharers(line) | (32'h1 << module_id);
      pending_sharer_mask[line] = mask;
    endfunction

    function automatic void clear_plan();
      plan.delete();
      planned.delete();
      keep_empty.delete();
      reserved.delete();
      pending_sharer_mask.delete();
    endfunction

    function automatic bit filled(logic [12:0] where);
      return is_occupied(where) || planned.exists(where);
    endfunction

    // Ways that an insert of a line tries before a given way
    function automatic int rank_of(logic [34:0] line, int way);
      return (way - insert_start(line) + WAYS) % WAYS;
    endfunction

    function automatic int way_at_rank(logic [34:0] line, int rank);
      return (insert_start(line) + rank) % WAYS;
    endfunction

    // Whether a line can be inserted at one way once the positions that its insert tries first are filled
    function automatic bit line_fits(logic [34:0] line, int way);
      if (covered_by_poison(line) || line_in_use(line) || filled(line_position(way, line)) || keep_empty.exists(line_position(way, line))) begin
        return 1'b0;
      end
      for (int rank = 0; rank < rank_of(line, way); rank++) begin
        if (keep_empty.exists(line_position(way_at_rank(line, rank), line))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Whether every position that a planned line's insert tries first is occupied now
    function automatic bit plan_ready(int i);
      for (int rank = 0; rank < rank_of(plan[i].line, plan[i].way); rank++) begin
        if (!is_occupied(line_position(way_at_rank(plan[i].line, rank), plan[i].line))) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Plan a line at one way, with fillers under it
    function automatic void plan_line(logic [34:0] line, int way, int sharer_count);
      int first;
      logic [12:0] below;
      logic [34:0] filler;
      bit found;
      first = plan.size();
      plan.push_back('{line, way, sharer_count});
      planned[line_position(way, line)] = 1'b1;
      reserved[line] = 1'b1;
      // Fillers start their own inserts at their way, so that they need no fillers of their own
      for (int i = first; i < plan.size(); i++) begin
        for (int rank = 0; rank < rank_of(plan[i].line, plan[i].way); rank++) begin
          int u;
          u = way_at_rank(plan[i].line, rank);
          below = line_position(u, plan[i].line);
          if (!filled(below)) begin
            found = 1'b0;
            for (int attempt = 0; attempt < 1600 && !found; attempt++) begin
              filler = line_at(u, below[10:0], random_tag(), keys[u]);
              found = line_fits(filler, u) && insert_start(filler) == u;
            end
            if (!found) begin
              fail("bench: no filler line fits");
            end
            plan.push_back('{filler, u, filler_sharers});
            planned[below] = 1'b1;
            reserved[filler] = 1'b1;
          end
        end
      end
    endfunction

    // Plan some line at a position and return it
    function automatic logic [34:0] plan_at(logic [12:0] where, int sharer_count);
      logic [34:0] line;
      for (int attempt = 0; attempt < 400; attempt++) begin
        line = line_at(int'(where[12:11]), where[10:0], random_tag(), keys[where[12:11]]);
        if (line_fits(line, int'(where[12:11]))) begin
          plan_line(line, int'(where[12:11]), sharer_count);
          return line;
        end
      end
      fail("bench: no line fits the planned position");
      return '0;
    endfunction

    function automatic void plan_fill(logic [12:0] where);
      if (!filled(where) && !keep_empty.exists(where)) begin
        void'(plan_at(where, filler_sharers));
      end
    endfunction

    // Fill every level-two position of an occupant that is not one of the new line's own
    function automatic void plan_level_two(logic [34:0] occupant_line, int way, logic [34:0] new_line);
      for (int v = 0; v < WAYS; v++) begin
        if (v != way && line_position(v, occupant_line) != line_position(v, new_line)) begin
          plan_fill(line_position(v, occupant_line));
        end
      end
    endfunction

    // Plan a full neighbourhood for a new line: occupants at its positions and at their level-two positions
    function automatic void plan_neighbourhood(logic [34:0] new_line, ref logic [34:0] occupants[4], input int occupant_sharers[4]);
      for (int w = 0; w < WAYS; w++) begin
        if (!keep_empty.exists(line_position(w, new_line))) begin
          if (is_occupied(line_position(w, new_line))) begin
            occupants[w] = occupant[w][line_position(w, new_line)[10:0]];
          end else if (!filled(line_position(w, new_line))) begin
            occupants[w] = plan_at(line_position(w, new_line), occupant_sharers[w]);
          end else begin
            fail("bench: a new line's position is planned for another line");
          end
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (!keep_empty.exists(line_position(w, new_line))) begin
          plan_level_two(occupants[w], w, new_line);
        end
      end
    endfunction

    // Tags whose hashes leave index bits 10:6 alike in all four ways
    function automatic void find_crowd_basis();
      logic [23:0] rows[$];
      logic [23:0] row;
      logic [23:0] reduced[$];
      int pivot_of[$];
      int pivots[24];
      int rank;
      bit is_pivot[24];
      logic [23:0] vector;

      // One linear condition per way and index bit
      for (int w = 0; w < WAYS; w++) begin
        for (int b = 6; b < 11; b++) begin
          row = '0;
          for (int i = 0; i < 24; i++) begin
            row[i] = HASH_COLUMNS[w][i][b];
          end
          rows.push_back(row);
        end
      end

      // Reduce to row echelon form
      rank = 0;
      for (int i = 0; i < 24; i++) begin
        is_pivot[i] = 1'b0;
      end
      for (int column = 0; column < 24; column++) begin
        int found;
        found = -1;
        for (int r = rank; r < rows.size(); r++) begin
          if (rows[r][column]) begin
            found = r;
            break;
          end
        end
        if (found >= 0) begin
          row = rows[found];
          rows[found] = rows[rank];
          rows[rank] = row;
          for (int r = 0; r < rows.size(); r++) begin
            if (r != rank && rows[r][column]) begin
              rows[r] = rows[r] ^ rows[rank];
            end
          end
          pivots[rank] = column;
          is_pivot[column] = 1'b1;
          rank++;
        end
      end

      // One null-space vector per free column
      crowd_basis.delete();
      for (int free = 0; free < 24; free++) begin
        if (!is_pivot[free]) begin
          vector = '0;
          vector[free] = 1'b1;
          for (int r = 0; r < rank; r++) begin
            if (rows[r][free]) begin
              vector[pivots[r]] = 1'b1;
            end
          end
          crowd_basis.push_back(vector);
        end
      end
      foreach (crowd_basis[i]) begin
        for (int w = 0; w < WAYS; w++) begin
          if (tag_hash(w, crowd_basis[i])[10:6] != 5'h0) begin
            fail("bench: crowd tag basis is wrong");
          end
        end
      end
    endfunction

    // Lines of one crowd: tags from one coset of the basis span, index bits 10:6 fixed
    function automatic void make_crowd(int count, bit same_tag = 1'b0, logic [4:0] flip = 5'h0);
      logic [23:0] tag;
      logic [34:0] line;
      bit seen[logic [34:0]];
      find_crowd_basis();
      if (!same_tag) begin
        crowd_tag = random_tag();
        crowd_index = random32()[4:0];
      end
      crowd_index = crowd_index ^ flip;
      crowd_lines.delete();
      while (crowd_lines.size() < count) begin
        tag = crowd_tag;
        foreach (crowd_basis[i]) begin
          if (random32()[0]) begin
            tag = tag ^ crowd_basis[i];
          end
        end
        line = {tag, crowd_index, random32()[5:0]};
        if (!seen.exists(line)) begin
          seen[line] = 1'b1;
          crowd_lines.push_back(line);
        end
      end
    endfunction

    // Pick a held line and one of its holders without a notice queued
    function automatic bit pick_held(output logic [34:0] line, output logic [4:0] module_id);
      logic [31:0] free_holders;
      for (int attempt = 0; attempt < 8 && held_lines.size() != 0; attempt++) begin
        line = held_lines[random_below(held_lines.size())];
        free_holders = holders[line] & ~(evictions_queued.exists(line) ? evictions_queued[line] : 32'h0) & ~readers_of(line);
        if (free_holders != 32'h0) begin
          module_id = member_module(free_holders);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function automatic logic [1:0] random_opcode();
      int roll;
      roll = random_below(100);
      if (roll < 40) begin
        return READ_SHARED;
      end else if (roll < 60) begin
        return READ_UNIQUE;
      end else if (roll < 85) begin
        return QUERY;
      end
      return INVALIDATE;
    endfunction

    function automatic int candidate_way(int number);
      return number < 4 ? number : (number - 4) / 3;
    endfunction

    function automatic int candidate_other(int number);
      int j;
      int v;
      if (number < 4) begin
        return -1;
      end
      j = (number - 4) % 3;
      v = j;
      if (v >= candidate_way(number)) begin
        v++;
      end
      return v;
    endfunction

    // Claim a walk's sixteen positions so that walks in flight together stay apart
    function automatic bit claim_neighbourhood(logic [34:0] line, logic [34:0] occupants[4]);
      logic [12:0] spots[$];
      for (int w = 0; w < WAYS; w++) begin
        spots.push_back(line_position(w, line));
        for (int v = 0; v < WAYS; v++) begin
          if (v != w) begin
            spots.push_back(line_position(v, occupants[w]));
          end
        end
      end
      foreach (spots[i]) begin
        if (claimed.exists(spots[i])) begin
          return 1'b0;
        end
      end
      foreach (spots[i]) begin
        claimed[spots[i]] = 1'b1;
      end
      return 1'b1;
    endfunction

    function new();
      random_state = 64'h9E37_79B9_7F4A_7C15;
      placement_valid = 1'b1;
      last_walk_number = -1;
      filler_sharers = 1;
      injected_position = '0;
      inject_kind = 0;
      expected_corrected = 0;
      expected_uncorrectable = 0;
      for (int w = 0; w < WAYS; w++) begin
        keys[w] = 11'h0;
      end
      clear_placement();
    endfunction

    function automatic void seed(int unsigned value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      repeat (4) begin
        void'(random32());
      end
    endfunction

  endclass

endpackage
