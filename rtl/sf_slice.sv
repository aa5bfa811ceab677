// Snoop filter slice

module sf_slice (
  input  logic              clk,
  input  logic              rst_n,

  // Lookup requests
  input  logic              lkp_valid,
  output logic              lkp_ready,
  input  logic [34:0]       lkp_addr,
  input  logic [1:0]        lkp_op,
  input  logic [4:0]        lkp_module,

  // Eviction notices
  input  logic              evt_valid,
  output logic              evt_ready,
  input  logic [34:0]       evt_addr,
  input  logic [4:0]        evt_module,

  // Lookup responses
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic              rsp_hit,
  output logic [31:0]       rsp_presence,
  output logic              rsp_error,

  // Back-invalidations
  output logic              binv_valid,
  input  logic              binv_ready,
  output logic [34:0]       binv_addr,
  output logic [31:0]       binv_presence,

  // APB4 completer
  input  logic              pclk,
  input  logic              presetn,
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  input  logic [3:0]        pstrb,
  input  logic [2:0]        pprot,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,

  // Scan
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [8:0]        scan_in,
  output logic [8:0]        scan_out
);

  import sf_pkg::*;

  localparam int unsigned CONTEXTS = WALK_CONTEXTS;
  localparam int unsigned REQUESTERS = CONTEXTS + 1;

  logic reset;
  logic port_reset;
  logic port_enable;

  // Configuration and status
  logic cfg_enable;
  logic [3:0][10:0] cfg_keys;
  logic init_start;
  logic [63:0] inject_mask;
  logic inject_arm;
  logic inject_taken;
  logic init_active;
  logic [7:0] init_row;
  logic slice_idle;
  logic [13:0] valid_count;
  logic [3:0] corrected_count;
  logic [3:0] uncorrectable_count;
  logic error_report_valid;
  logic error_report_uncorrectable;
  logic [12:0] error_report_position;

  // Front end
  line_t probe_line;
  logic probe_match;
  logic [7:0] lookup_sequence;
  logic [7:0] oldest_sequence;
  logic [3:0] write_request;
  logic [3:0] write_issue;
  logic [3:0] write_credit;
  logic [3:0] hit_push;
  logic [3:0] head_take;
  logic alloc_pop;
  logic [7:0] main_valid;
  logic [3:0][7:0] main_row;
  logic [3:0][1:0] main_slot;
  tag_t main_tag;
  logic [1:0] main_op;
  module_t main_module;
  logic alloc_push;
  logic [139:0] alloc_data;
  logic lookup_decrement;
  logic [6:1] stage_valid;
  logic [6:1][3:0][10:0] stage_index;
  logic [4:0] responses_queued;
  logic [4:0] responses_sent;
  logic front_idle;

  // Stage T
  logic [3:0] t_hit;
  logic [3:0] t_poison;
  entry_t [3:0] t_entry;

  // Banks
  logic [7:0] main_result_valid;
  entry_t [7:0] main_result_entry;
  logic [7:0] main_result_hit;
  logic [7:0] main_result_poison;
  logic [7:0] bg_push;
  logic [7:0][7:0] bg_row;
  logic [7:0][1:0] bg_slot;
  logic [7:0][6:0] bg_id;
  logic [7:0] bg_pop;
  logic [7:0] bg_result_valid;
  logic [7:0][6:0] bg_result_id;
  logic [7:0][7:0] bg_result_row;
  logic [7:0][1:0] bg_result_slot;
  entry_t [7:0] bg_result_entry;
  logic [7:0] bg_result_poison;
  logic [7:0] result_valid;
  logic [7:0][6:0] result_id;
  logic [7:0][7:0] result_row;
  logic [7:0][1:0] result_slot;
  entry_t [7:0] result_entry;
  logic [7:0] result_poison;
  logic [7:0][5:0] result_count;
  logic [7:0] error_valid;
  logic [7:0] error_uncorrectable;
  logic [7:0][7:0] error_row;
  logic [7:0][1:0] error_slot;
  logic [7:0] wb_hit_push;
  logic [7:0][7:0] wb_hit_row;
  logic [7:0][1:0] wb_hit_slot;
  logic [7:0][63:0] wb_hit_code;
  logic [7:0] wb_has_entry;
  logic [7:0] wb_head_valid;
  logic [7:0] wb_head_take;
  logic [7:0][7:0] wb_lookup_row;
  logic [7:0][1:0] wb_lookup_slot;
  logic [7:0] wb_override_valid;
  logic [7:0][63:0] wb_override_code;
  logic [7:0] bank_idle;
  logic [7:0] bank_starved;

  // Way write buffers
  logic [3:0] way_push;
  logic way_bank;
  logic [7:0] way_row;
  logic [1:0] way_slot;
  logic [63:0] way_code;
  logic [3:0] head_valid;
  logic [3:0] head_bank;
  logic [3:0][7:0] head_row;
  logic [3:0][1:0] head_slot;
  logic [3:0][63:0] head_code;
  logic [3:0] way_idle;

  // Eviction engine
  logic [4:0] eviction_valid;
  logic [4:0][34:0] eviction_line;
  logic [4:0] eviction_aged;
  logic [4:0][7:0] eviction_mark;
  line_t engine_line;
  logic [3:0][10:0] engine_index;
  logic engine_hold;
  logic engine_in_flight;
  logic eviction_decrement;
  logic evict_idle;

  // Walks
  logic [CONTEXTS-1:0] walk_free;
  logic [CONTEXTS-1:0] walk_take;
  logic [139:0] alloc_head;
  logic [CONTEXTS-1:0] lock_request;
  logic [CONTEXTS-1:0] lock_second;
  logic [CONTEXTS-1:0][1:0] request_way;
  logic [CONTEXTS-1:0][10:0] request_position;
  logic [CONTEXTS-1:0] lock_grant;
  logic [CONTEXTS-1:0] lock_deny;
  logic [CONTEXTS-1:0] drain_valid;
  logic [6:1] drain_stages;
  logic drain_eviction;
  logic [CONTEXTS-1:0] main_locked;
  logic [CONTEXTS-1:0][3:0][10:0] main_position;
  logic [CONTEXTS-1:0] second_locked;
  logic [CONTEXTS-1:0][1:0] second_way;
  logic [CONTEXTS-1:0][10:0] second_position;
  logic [CONTEXTS-1:0][5:0] hold_valid;
  logic [CONTEXTS-1:0][5:0][34:0] hold_line;
  logic [CONTEXTS-1:0] valid_increment;
  logic [CONTEXTS-1:0] binv_request;
  line_t [CONTEXTS-1:0] binv_request_line;
  presence_t [CONTEXTS-1:0] binv_request_presence;
  logic [CONTEXTS-1:0] binv_take;
  logic [CONTEXTS-1:0] binv_done;
  logic [CONTEXTS-1:0] walk_idle;

  // Background requesters: the walks, then the eviction engine
  logic [REQUESTERS-1:0][3:0] read_valid;
  logic [REQUESTERS-1:0][3:0] read_bank;
  logic [REQUESTERS-1:0][3:0][7:0] read_row;
  logic [REQUESTERS-1:0][3:0][1:0] read_slot;
  logic [REQUESTERS-1:0][3:0][3:0] read_tag;
  logic [REQUESTERS-1:0][3:0] read_grant;
  logic [REQUESTERS-1:0] write_valid;
  logic [REQUESTERS-1:0][1:0] write_way;
  logic [REQUESTERS-1:0] write_bank;
  logic [REQUESTERS-1:0][7:0] write_row;
  logic [REQUESTERS-1:0][1:0] write_slot;
  entry_t [REQUESTERS-1:0] write_entry;
  logic [REQUESTERS-1:0] write_grant;

  logic move_idle;

  // Core reset
  sf_reset_sync #(
    .PORT_STAGE(1'b1)
  ) u_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(reset),
    .port_reset(port_reset)
  );

  // Close the request ports from the synchronizer output, one edge ahead of the core reset
  assign port_enable = cfg_enable & ~port_reset;

  // Register block
  sf_apb_regs u_regs (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk(clk),
    .core_reset(reset),
    .cfg_enable(cfg_enable),
    .cfg_keys(cfg_keys),
    .init_start(init_start),
    .inject_mask(inject_mask),
    .inject_arm(inject_arm),
    .inject_taken(inject_taken),
    .init_busy(init_active),
    .slice_idle(slice_idle),
    .valid_count(valid_count),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .error_report_valid(error_report_valid),
    .error_report_uncorrectable(error_report_uncorrectable),
    .error_report_position(error_report_position),
    .walk_contexts(4'(WALK_CONTEXTS))
  );

  // Front end: stages A, H, D and M
  sf_front u_front (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(port_enable),
    .init_start(init_start),
    .init_active(init_active),
    .init_row(init_row),
    .keys(cfg_keys),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_addr(lkp_addr),
    .lkp_op(lkp_op),
    .lkp_module(lkp_module),
    .probe_line(probe_line),
    .probe_match(probe_match),
    .eviction_valid(eviction_valid),
    .eviction_line(eviction_line),
    .eviction_aged(eviction_aged),
    .eviction_mark(eviction_mark),
    .lookup_sequence(lookup_sequence),
    .oldest_sequence(oldest_sequence),
    .write_request(write_request),
    .write_issue(write_issue),
    .write_credit(write_credit),
    .hit_push(hit_push),
    .head_take(head_take),
    .alloc_pop(alloc_pop),
    .main_valid(main_valid),
    .main_row(main_row),
    .main_slot(main_slot),
    .main_tag(main_tag),
    .main_op(main_op),
    .main_module(main_module),
    .result_hit(t_hit),
    .result_poison(t_poison),
    .result_entry(t_entry),
    .alloc_push(alloc_push),
    .alloc_data(alloc_data),
    .valid_decrement(lookup_decrement),
    .stage_valid(stage_valid),
    .stage_index(stage_index),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hit(rsp_hit),
    .rsp_presence(rsp_presence),
    .rsp_error(rsp_error),
    .responses_queued(responses_queued),
    .responses_sent(responses_sent),
    .bank_starved(bank_starved),
    .idle(front_idle)
  );

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    sf_bank #(
      .BANK(bank)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .init_active(init_active),
      .init_row(init_row),
      .main_valid(main_valid[bank]),
      .main_row(main_row[bank / 2]),
      .main_slot(main_slot[bank / 2]),
      .main_tag(main_tag),
      .main_op(main_op),
      .main_module(main_module),
      .main_result_valid(main_result_valid[bank]),
      .main_result_entry(main_result_entry[bank]),
      .main_result_hit(main_result_hit[bank]),
      .main_result_poison(main_result_poison[bank]),
      .main_result_wrote(),
      .bg_push(bg_push[bank]),
      .bg_row(bg_row[bank]),
      .bg_slot(bg_slot[bank]),
      .bg_id(bg_id[bank]),
      .bg_pop(bg_pop[bank]),
      .bg_result_valid(bg_result_valid[bank]),
      .bg_result_id(bg_result_id[bank]),
      .bg_result_row(bg_result_row[bank]),
      .bg_result_slot(bg_result_slot[bank]),
      .bg_result_entry(bg_result_entry[bank]),
      .bg_result_poison(bg_result_poison[bank]),
      .error_valid(error_valid[bank]),
      .error_uncorrectable(error_uncorrectable[bank]),
      .error_row(error_row[bank]),
      .error_slot(error_slot[bank]),
      .wb_hit_push(wb_hit_push[bank]),
      .wb_hit_row(wb_hit_row[bank]),
      .wb_hit_slot(wb_hit_slot[bank]),
      .wb_hit_code(wb_hit_code[bank]),
      .wb_has_entry(wb_has_entry[bank]),
      .wb_head_valid(wb_head_valid[bank]),
      .wb_head_row(head_row[bank / 2]),
      .wb_head_slot(head_slot[bank / 2]),
      .wb_head_code(head_code[bank / 2]),
      .wb_head_take(wb_head_take[bank]),
      .wb_lookup_row(wb_lookup_row[bank]),
      .wb_lookup_slot(wb_lookup_slot[bank]),
      .wb_override_valid(wb_override_valid[bank]),
      .wb_override_code(wb_override_code[bank]),
      .starved(bank_starved[bank]),
      .idle(bank_idle[bank])
    );

    assign wb_head_valid[bank] = head_valid[bank / 2] & (head_bank[bank / 2] == 1'(bank % 2));
  end

  // Stage T: carry each way's result across the macros
  for (genvar way = 0; way < 4; way++) begin : gen_transport
    logic result;
    logic transport_clk;

    assign result = main_result_valid[2 * way] | main_result_valid[2 * way + 1];

    always_ff @(posedge clk) begin
      if (reset) begin
        t_hit[way] <= 1'b0;
        t_poison[way] <= 1'b0;
      end else begin
        t_hit[way] <= (main_result_valid[2 * way] & main_result_hit[2 * way])
                    | (main_result_valid[2 * way + 1] & main_result_hit[2 * way + 1]);
        t_poison[way] <= (main_result_valid[2 * way] & main_result_poison[2 * way])
                       | (main_result_valid[2 * way + 1] & main_result_poison[2 * way + 1]);
      end
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(result),
      .scan_en(scan_en),
      .gated_clk(transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      t_entry[way] <= main_result_valid[2 * way + 1] ? main_result_entry[2 * way + 1] : main_result_entry[2 * way];
    end
  end

  // Way write buffers
  for (genvar way = 0; way < 4; way++) begin : gen_way
    logic upper;

    assign upper = wb_hit_push[2 * way + 1];
    assign hit_push[way] = wb_hit_push[2 * way] | wb_hit_push[2 * way + 1];
    assign head_take[way] = wb_head_take[2 * way] | wb_head_take[2 * way + 1];

    sf_way_writes u_writes (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .hit_push(hit_push[way]),
      .hit_bank(upper),
      .hit_row(upper ? wb_hit_row[2 * way + 1] : wb_hit_row[2 * way]),
      .hit_slot(upper ? wb_hit_slot[2 * way + 1] : wb_hit_slot[2 * way]),
      .hit_code(upper ? wb_hit_code[2 * way + 1] : wb_hit_code[2 * way]),
      .bg_push(way_push[way]),
      .bg_bank(way_bank),
      .bg_row(way_row),
      .bg_slot(way_slot),
      .bg_code(way_code),
      .free_count(),
      .head_valid(head_valid[way]),
      .head_bank(head_bank[way]),
      .head_row(head_row[way]),
      .head_slot(head_slot[way]),
      .head_code(head_code[way]),
      .head_take0(wb_head_take[2 * way]),
      .head_take1(wb_head_take[2 * way + 1]),
      .has_entry0(wb_has_entry[2 * way]),
      .has_entry1(wb_has_entry[2 * way + 1]),
      .lookup_row0(wb_lookup_row[2 * way]),
      .lookup_slot0(wb_lookup_slot[2 * way]),
      .lookup_row1(wb_lookup_row[2 * way + 1]),
      .lookup_slot1(wb_lookup_slot[2 * way + 1]),
      .override_valid0(wb_override_valid[2 * way]),
      .override_code0(wb_override_code[2 * way]),
      .override_valid1(wb_override_valid[2 * way + 1]),
      .override_code1(wb_override_code[2 * way + 1]),
      .idle(way_idle[way])
    );
  end

  // Eviction engine
  sf_evict #(
    .REQUESTER(CONTEXTS)
  ) u_evict (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(port_enable),
    .init_active(init_active),
    .keys(cfg_keys),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_addr(evt_addr),
    .evt_module(evt_module),
    .lookup_sequence(lookup_sequence),
    .oldest_sequence(oldest_sequence),
    .eviction_valid(eviction_valid),
    .eviction_line(eviction_line),
    .eviction_aged(eviction_aged),
    .eviction_mark(eviction_mark),
    .engine_line(engine_line),
    .engine_index(engine_index),
    .engine_hold(engine_hold),
    .in_flight(engine_in_flight),
    .read_valid(read_valid[CONTEXTS]),
    .read_bank(read_bank[CONTEXTS]),
    .read_row(read_row[CONTEXTS]),
    .read_slot(read_slot[CONTEXTS]),
    .read_tag(read_tag[CONTEXTS]),
    .read_grant(read_grant[CONTEXTS]),
    .result_valid(result_valid),
    .result_id(result_id),
    .result_entry(result_entry),
    .result_poison(result_poison),
    .write_valid(write_valid[CONTEXTS]),
    .write_way(write_way[CONTEXTS]),
    .write_bank(write_bank[CONTEXTS]),
    .write_row(write_row[CONTEXTS]),
    .write_slot(write_slot[CONTEXTS]),
    .write_entry(write_entry[CONTEXTS]),
    .write_grant(write_grant[CONTEXTS]),
    .valid_decrement(eviction_decrement),
    .idle(evict_idle)
  );

  // Walk contexts
  for (genvar walk = 0; walk < CONTEXTS; walk++) begin : gen_walk
    sf_walk #(
      .CONTEXT(walk)
    ) u_walk (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .keys(cfg_keys),
      .free(walk_free[walk]),
      .take(walk_take[walk]),
      .take_line(alloc_head[34:0]),
      .take_module(alloc_head[39:35]),
      .take_hint_valid(alloc_head[43:40]),
      .take_hint_tag(alloc_head[139:44]),
      .lock_request(lock_request[walk]),
      .lock_second(lock_second[walk]),
      .request_way(request_way[walk]),
      .request_position(request_position[walk]),
      .lock_grant(lock_grant[walk]),
      .lock_deny(lock_deny[walk]),
      .drain_valid(drain_valid[walk]),
      .drain_stages(drain_stages),
      .drain_eviction(drain_eviction),
      .eviction_in_flight(engine_in_flight),
      .main_locked(main_locked[walk]),
      .main_position(main_position[walk]),
      .second_locked(second_locked[walk]),
      .second_way(second_way[walk]),
      .second_position(second_position[walk]),
      .hold_valid(hold_valid[walk]),
      .hold_line(hold_line[walk]),
      .read_valid(read_valid[walk]),
      .read_bank(read_bank[walk]),
      .read_row(read_row[walk]),
      .read_slot(read_slot[walk]),
      .read_tag(read_tag[walk]),
      .read_grant(read_grant[walk]),
      .result_valid(result_valid),
      .result_id(result_id),
      .result_row(result_row),
      .result_slot(result_slot),
      .result_entry(result_entry),
      .result_poison(result_poison),
      .result_count(result_count),
      .write_valid(write_valid[walk]),
      .write_way(write_way[walk]),
      .write_bank(write_bank[walk]),
      .write_row(write_row[walk]),
      .write_slot(write_slot[walk]),
      .write_entry(write_entry[walk]),
      .write_grant(write_grant[walk]),
      .valid_increment(valid_increment[walk]),
      .responses_queued(responses_queued),
      .responses_sent(responses_sent),
      .binv_request(binv_request[walk]),
      .binv_line(binv_request_line[walk]),
      .binv_presence(binv_request_presence[walk]),
      .binv_take(binv_take[walk]),
      .binv_done(binv_done[walk]),
      .idle(walk_idle[walk])
    );
  end

  // Move unit: allocation queue, locks, background ports, back-invalidations
  sf_move #(
    .CONTEXTS(CONTEXTS)
  ) u_move (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init_active(init_active),
    .alloc_push(alloc_push),
    .alloc_data(alloc_data),
    .alloc_pop(alloc_pop),
    .context_free(walk_free),
    .context_take(walk_take),
    .alloc_head(alloc_head),
    .probe_line(probe_line),
    .probe_match(probe_match),
    .engine_line(engine_line),
    .engine_index(engine_index),
    .engine_in_flight(engine_in_flight),
    .engine_hold(engine_hold),
    .lock_request(lock_request),
    .lock_second(lock_second),
    .request_way(request_way),
    .request_position(request_position),
    .lock_grant(lock_grant),
    .lock_deny(lock_deny),
    .drain_valid(drain_valid),
    .drain_stages(drain_stages),
    .drain_eviction(drain_eviction),
    .main_locked(main_locked),
    .main_position(main_position),
    .second_locked(second_locked),
    .second_way(second_way),
    .second_position(second_position),
    .hold_valid(hold_valid),
    .hold_line(hold_line),
    .stage_valid(stage_valid),
    .stage_index(stage_index),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_row(read_row),
    .read_slot(read_slot),
    .read_tag(read_tag),
    .read_grant(read_grant),
    .bank_push(bg_push),
    .bank_row(bg_row),
    .bank_slot(bg_slot),
    .bank_id(bg_id),
    .bank_pop(bg_pop),
    .bank_result_valid(bg_result_valid),
    .bank_result_id(bg_result_id),
    .bank_result_row(bg_result_row),
    .bank_result_slot(bg_result_slot),
    .bank_result_entry(bg_result_entry),
    .bank_result_poison(bg_result_poison),
    .result_valid(result_valid),
    .result_id(result_id),
    .result_row(result_row),
    .result_slot(result_slot),
    .result_entry(result_entry),
    .result_poison(result_poison),
    .result_count(result_count),
    .write_valid(write_valid),
    .write_way(write_way),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_slot(write_slot),
    .write_entry(write_entry),
    .write_grant(write_grant),
    .write_credit(write_credit),
    .write_issue(write_issue),
    .write_request(write_request),
    .way_push(way_push),
    .way_bank(way_bank),
    .way_row(way_row),
    .way_slot(way_slot),
    .way_code(way_code),
    .inject_mask(inject_mask),
    .inject_arm(inject_arm),
    .inject_taken(inject_taken),
    .binv_request(binv_request),
    .binv_request_line(binv_request_line),
    .binv_request_presence(binv_request_presence),
    .binv_take(binv_take),
    .binv_done(binv_done),
    .binv_valid(binv_valid),
    .binv_ready(binv_ready),
    .binv_addr(binv_addr),
    .binv_presence(binv_presence),
    .valid_increment(valid_increment),
    .lookup_decrement(lookup_decrement),
    .eviction_decrement(eviction_decrement),
    .valid_count(valid_count),
    .idle(move_idle)
  );

  // Error reports: count every bank, log the lowest-numbered one
  function automatic logic [3:0] report_total(logic [7:0] reports);
    logic [3:0] total;
    total = '0;
    for (int bank = 0; bank < 8; bank++) begin
      total = total + 4'(reports[bank]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      error_report_valid <= 1'b0;
    end else begin
      corrected_count <= report_total(error_valid & ~error_uncorrectable);
      uncorrectable_count <= report_total(error_valid & error_uncorrectable);
      error_report_valid <= |error_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 7; bank >= 0; bank--) begin
      if (error_valid[bank]) begin
        error_report_uncorrectable <= error_uncorrectable[bank];
        error_report_position <= {2'(bank / 2), bank_index(1'(bank % 2), error_row[bank], error_slot[bank])};
      end
    end
  end

  // Idle when nothing is queued or in flight anywhere
  assign slice_idle = front_idle & evict_idle & move_idle & (&walk_idle) & (&bank_idle) & (&way_idle);

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
