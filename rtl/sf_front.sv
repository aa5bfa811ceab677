// Lookup front end

module sf_front (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   init_start,
  output logic                   init_active,
  output logic [7:0]             init_row,
  input  logic [3:0][10:0]       keys,

  // Lookup port
  input  logic                   lkp_valid,
  output logic                   lkp_ready,
  input  sf_pkg::line_t          lkp_addr,
  input  logic [1:0]             lkp_op,
  input  sf_pkg::module_t        lkp_module,

  // Hold check
  output sf_pkg::line_t          probe_line,
  input  logic                   probe_match,
  input  logic [4:0]             eviction_valid,
  input  logic [4:0][34:0]       eviction_line,
  input  logic [4:0]             eviction_aged,
  input  logic [4:0][7:0]        eviction_mark,
  output logic [7:0]             lookup_sequence,
  output logic [7:0]             oldest_sequence,

  // Credits
  input  logic [3:0]             write_request,
  input  logic [3:0]             write_issue,
  output logic [3:0]             write_credit,
  input  logic [3:0]             hit_push,
  input  logic [3:0]             head_take,
  input  logic                   alloc_pop,
  input  logic [7:0]             bank_starved,

  // Stage D
  output logic [7:0]             main_valid,
  output logic [3:0][7:0]        main_row,
  output logic [3:0][1:0]        main_slot,
  output sf_pkg::tag_t           main_tag,
  output logic [1:0]             main_op,
  output sf_pkg::module_t        main_module,

  // Stage T
  input  logic [3:0]             result_hit,
  input  logic [3:0]             result_poison,
  input  sf_pkg::entry_t [3:0]   result_entry,

  // Stage M
  output logic                   alloc_push,
  output logic [139:0]           alloc_data,
  output logic                   valid_decrement,

  // Lookups in flight
  output logic [6:1]             stage_valid,
  output logic [6:1][3:0][10:0]  stage_index,

  // Response port
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic                   rsp_hit,
  output sf_pkg::presence_t      rsp_presence,
  output logic                   rsp_error,
  output logic [4:0]             responses_queued,
  output logic [4:0]             responses_sent,

  output logic                   idle
);

  import sf_pkg::*;

  // Stage A
  logic skid_push;
  logic [49:0] skid_data;
  logic a_valid;
  logic [49:0] a_data;
  line_t a_line;
  logic [1:0] a_op;
  module_t a_module;
  logic [7:0] a_sequence;

  // Stage H
  logic [3:0][23:0] a_tag;
  logic [3:0][10:0] a_base;
  logic [3:0][10:0] a_index;
  logic [6:1] stage_match;
  logic [4:0] eviction_match;
  logic hold;
  logic allocating;
  logic [3:0] way_ok;
  logic credit_ok;
  logic starved_seen;
  logic [1:0] gap_wait;
  logic gap;
  logic pass;

  // Credits
  logic [4:0] response_credit;
  logic [3:0] alloc_credit;
  logic [3:0][3:0] way_credit;
  logic [3:0][3:0] way_kept;
  logic [3:0][3:0] way_taken;
  logic [4:0] response_kept;
  logic [4:0] response_taken;
  logic [3:0] alloc_taken;
  logic [3:0][3:0] way_available;
  logic reserving;
  logic [3:0] alloc_available;
  logic [3:0] hit_push_seen;
  logic [3:0] head_take_seen;
  logic [3:0] way_return;
  logic alloc_return;

  // Stages H to T
  line_t [6:1] stage_line;
  logic [6:1][1:0] stage_op;
  module_t [6:1] stage_module;
  logic [6:1][7:0] stage_sequence;

  // Stage M
  logic poison;
  logic any_hit;
  presence_t hit_presence;
  logic [3:0] hint_valid;
  logic [3:0][23:0] hint_tag;
  logic m_hit;
  presence_t m_presence;
  logic m_error;

  // Response queue
  logic [33:0] response_out;
  logic response_transfer;

  // Initialization after reset and on request
  always_ff @(posedge clk) begin
    if (reset || init_start) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        init_active <= 1'b0;
      end
    end
  end

  // Stage A: port skid buffer
  assign skid_push = lkp_valid & lkp_ready;
  assign skid_data = {lookup_sequence, lkp_module, lkp_op, lkp_addr};

  sf_fifo #(
    .WIDTH(50),
    .DEPTH(2),
    .HEAD_GATE(1'b0)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .allow(enable & ~init_active),
    .ready(lkp_ready),
    .push(skid_push),
    .push_data(skid_data),
    .push_flag(1'b0),
    .pop(pass),
    .out_valid(a_valid),
    .out_data(a_data),
    .out_flag(),
    .flag_set('0),
    .entry_valid(),
    .entry_data(),
    .entry_flag(),
    .count()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sequence <= '0;
    end else if (skid_push) begin
      lookup_sequence <= lookup_sequence + 8'd1;
    end
  end

  assign a_line = a_data[34:0];
  assign a_op = a_data[36:35];
  assign a_module = a_data[41:37];
  assign a_sequence = a_data[49:42];

  // Stage H: hash the four positions beside the hold check
  for (genvar way = 0; way < 4; way++) begin : gen_hash_input
    assign a_tag[way] = line_tag(a_line);
    assign a_base[way] = a_line[INDEX_BITS-1:0];
  end

  sf_hash u_hash (
    .tag(a_tag),
    .base(a_base),
    .key(keys),
    .index(a_index)
  );

  // Hold behind older lookups of the line that have passed H
  for (genvar stage = 1; stage <= 6; stage++) begin : gen_stage_match
    assign stage_match[stage] = stage_valid[stage] & (stage_line[stage] == a_line);
  end

  // Hold behind older evictions of the line
  for (genvar entry = 0; entry < 5; entry++) begin : gen_eviction_match
    logic older;
    logic [7:0] distance;

    assign distance = a_sequence - eviction_mark[entry];
    assign older = eviction_aged[entry] | ~distance[7];
    assign eviction_match[entry] = eviction_valid[entry] & older & (eviction_line[entry] == a_line);
  end

  assign probe_line = a_line;
  assign hold = (|stage_match) | (|eviction_match) | probe_match;

  // Take a credit in every queue the lookup may fill. A query writes no entry, so it takes no
  // way credit. A background write request to a way may take that way's last credit this cycle.
  assign allocating = ~a_op[1];
  assign reserving = a_op != OP_QUERY;

  // Return way credits from the buffer heads and from lookups that did not buffer a write. Both
  // come from registers, so they count in the cycle after the bank reported them.
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_push_seen <= '0;
      head_take_seen <= '0;
    end else begin
      hit_push_seen <= hit_push;
      head_take_seen <= head_take;
    end
  end

  assign way_return = {4{stage_valid[5] & (stage_op[5] != OP_QUERY)}} & ~hit_push_seen;

  for (genvar way = 0; way < 4; way++) begin : gen_way_ok
    assign way_available[way] = way_credit[way] + 4'(head_take_seen[way]) + 4'(way_return[way]);
    assign way_ok[way] = way_available[way] >= 4'(reserving) + 4'(write_request[way]);
    assign write_credit[way] = way_available[way] != 4'd0;
  end

  // An allocation credit returned at M or by a walk counts in the same cycle. Test the returns
  // beside the count rather than after the sum, to keep the adder off the path to the H pass.
  assign alloc_available = alloc_credit + 4'(alloc_return) + 4'(alloc_pop);
  assign credit_ok = (response_credit != 5'd0) & (~allocating | (alloc_credit != 4'd0) | alloc_return | alloc_pop) & (&way_ok);
  // Leave a free cycle in every bank when one reports a starved background request. Any cycle without a pass frees
  // the banks two cycles later, and the report clears three cycles after that, so a gap waits three cycles after
  // any cycle without a pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      starved_seen <= 1'b0;
      gap_wait <= '0;
    end else begin
      starved_seen <= |bank_starved;
      if (!pass) begin
        gap_wait <= 2'd3;
      end else if (gap_wait != 2'd0) begin
        gap_wait <= gap_wait - 2'd1;
      end
    end
  end

  assign gap = starved_seen & (gap_wait == 2'd0);
  assign pass = a_valid & ~hold & credit_ok & ~gap;

  // Count the credits both ways and let the pass select, since it settles last
  assign response_kept = response_credit + 5'(response_transfer);
  assign response_taken = response_kept - 5'd1;
  assign alloc_taken = alloc_available - 4'(allocating);
  for (genvar way = 0; way < 4; way++) begin : gen_way_next
    assign way_kept[way] = way_available[way] - 4'(write_issue[way]);
    assign way_taken[way] = way_kept[way] - 4'(reserving);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_credit <= 5'd16;
      alloc_credit <= 4'd8;
      for (int way = 0; way < 4; way++) begin
        way_credit[way] <= 4'd6;
      end
    end else begin
      response_credit <= pass ? response_taken : response_kept;
      alloc_credit <= pass ? alloc_taken : alloc_available;
      for (int way = 0; way < 4; way++) begin
        way_credit[way] <= pass ? way_taken[way] : way_kept[way];
      end
    end
  end

  // Stages H to T
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], pass};
    end
  end

  for (genvar stage = 1; stage <= 6; stage++) begin : gen_stage
    logic load;
    logic stage_clk;

    // Load stage 1 from any waiting lookup, not only one that passes, because the pass settles too late for a clock
    // gate's enable. Every reader of a stage qualifies it with stage_valid.
    if (stage == 1) begin : gen_first
      assign load = a_valid;
    end else begin : gen_next
      assign load = stage_valid[stage - 1];
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    if (stage == 1) begin : gen_first_data
      always_ff @(posedge stage_clk) begin
        stage_line[stage] <= a_line;
        stage_op[stage] <= a_op;
        stage_module[stage] <= a_module;
        stage_sequence[stage] <= a_sequence;
        stage_index[stage] <= a_index;
      end
    end else begin : gen_next_data
      always_ff @(posedge stage_clk) begin
        stage_line[stage] <= stage_line[stage - 1];
        stage_op[stage] <= stage_op[stage - 1];
        stage_module[stage] <= stage_module[stage - 1];
        stage_sequence[stage] <= stage_sequence[stage - 1];
        stage_index[stage] <= stage_index[stage - 1];
      end
    end
  end

  // Stage D: decode each way's bank into its own valid flop
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= '0;
    end else begin
      for (int way = 0; way < 4; way++) begin
        main_valid[2 * way] <= stage_valid[1] & ~index_bank(stage_index[1][way]);
        main_valid[2 * way + 1] <= stage_valid[1] & index_bank(stage_index[1][way]);
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : gen_main
    assign main_row[way] = stage_index[2][way][9:2];
    assign main_slot[way] = stage_index[2][way][1:0];
  end

  assign main_tag = line_tag(stage_line[2]);
  assign main_op = stage_op[2];
  assign main_module = stage_module[2];

  // Oldest lookup not yet past M, for the age of evictions
  always_comb begin
    oldest_sequence = a_valid ? a_sequence : lookup_sequence;
    for (int stage = 1; stage <= 6; stage++) begin
      if (stage_valid[stage]) begin
        oldest_sequence = stage_sequence[stage];
      end
    end
  end

  // Stage M: select the way and build the response
  assign poison = |result_poison;
  assign any_hit = |result_hit;

  always_comb begin
    hit_presence = '0;
    for (int way = 0; way < 4; way++) begin
      if (result_hit[way]) begin
        hit_presence = hit_presence | result_entry[way].presence;
      end
      hint_valid[way] = result_entry[way].valid;
      hint_tag[way] = result_entry[way].tag;
    end
  end

  // Queue a miss that allocates, with its four occupants as hints
  assign alloc_push = stage_valid[6] & ~stage_op[6][1] & ~any_hit & ~poison;
  assign alloc_return = stage_valid[6] & ~stage_op[6][1] & ~alloc_push;
  assign alloc_data = {hint_tag, hint_valid, stage_module[6], stage_line[6]};
  assign valid_decrement = stage_valid[6] & (stage_op[6] == OP_INVALIDATE) & any_hit;

  // Stage R: the response enters the queue on the edge on which the lookup passes M, so
  // rsp_valid rises seven edges after the handshake
  assign m_hit = poison | any_hit;
  assign m_presence = poison ? '1 : hit_presence;
  assign m_error = poison;

  assign response_transfer = rsp_valid & rsp_ready;

  sf_fifo #(
    .WIDTH(34),
    .DEPTH(16)
  ) u_responses (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .allow(1'b1),
    .ready(),
    .push(stage_valid[6]),
    .push_data({m_error, m_presence, m_hit}),
    .push_flag(1'b0),
    .pop(response_transfer),
    .out_valid(rsp_valid),
    .out_data(response_out),
    .out_flag(),
    .flag_set('0),
    .entry_valid(),
    .entry_data(),
    .entry_flag(),
    .count()
  );

  assign rsp_hit = response_out[0];
  assign rsp_presence = response_out[32:1];
  assign rsp_error = response_out[33];
  // Count the responses queued and sent, for the back-invalidation order
  always_ff @(posedge clk) begin
    if (reset) begin
      responses_queued <= '0;
      responses_sent <= '0;
    end else begin
      responses_queued <= responses_queued + 5'(stage_valid[6]);
      responses_sent <= responses_sent + 5'(response_transfer);
    end
  end

  assign idle = ~a_valid & ~(|stage_valid) & ~rsp_valid;

endmodule
