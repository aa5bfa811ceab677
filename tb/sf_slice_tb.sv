// Slice testbench

module sf_slice_tb;

  import sf_slice_tb_pkg::*;
  import sf_slice_tb_model::*;

  sf_filter_model model = new();

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Lookup port
  logic lkp_valid;
  logic lkp_ready;
  logic [34:0] lkp_addr;
  logic [1:0] lkp_op;
  logic [4:0] lkp_module;

  // Eviction port
  logic evt_valid;
  logic evt_ready;
  logic [34:0] evt_addr;
  logic [4:0] evt_module;

  // Response port
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_hit;
  logic [31:0] rsp_presence;
  logic rsp_error;

  // Back-invalidation port
  logic binv_valid;
  logic binv_ready;
  logic [34:0] binv_addr;
  logic [31:0] binv_presence;

  // APB
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // Scan
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .lkp_valid(lkp_valid),
    .lkp_ready(lkp_ready),
    .lkp_addr(lkp_addr),
    .lkp_op(lkp_op),
    .lkp_module(lkp_module),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_addr(evt_addr),
    .evt_module(evt_module),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hit(rsp_hit),
    .rsp_presence(rsp_presence),
    .rsp_error(rsp_error),
    .binv_valid(binv_valid),
    .binv_ready(binv_ready),
    .binv_addr(binv_addr),
    .binv_presence(binv_presence),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control

  real period_ns;
  real pclk_phase_ns;
  real pclk_period_ns;
  string test_name;
  int unsigned seed;
  longint unsigned cycle;
  int walk_contexts;

  // Core clock from +period_ns
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock, offset by a fraction of a core cycle. Runs that use APB only to set up and poll may run it faster than
  // 10 ns with +pclk_period_ns, because the crossing is a full handshake at any ratio of the clocks.
  initial begin
    pclk = 1'b0;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
      pclk_phase_ns = 3.373;
    end
    if (!$value$plusargs("pclk_period_ns=%f", pclk_period_ns)) begin
      pclk_period_ns = 10.0;
    end
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    bench_cycle <= cycle + 1;
  end

  // Watchdog for a hung run
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 1000.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us of simulated time", limit_us));
  end

  // Home agent ports

  typedef struct {
    longint unsigned id;
    logic [1:0] op;
    logic [4:0] module_id;
    logic [34:0] addr;
    longint unsigned after_evictions;
  } lookup_request_t;

  typedef struct {
    logic [4:0] module_id;
    logic [34:0] addr;
    longint unsigned after_lookups;
  } eviction_request_t;

  typedef struct {
    logic [34:0] addr;
    logic [31:0] presence;
    longint unsigned transfer_cycle;
  } binv_record_t;

  lookup_request_t lookup_queue[$];
  eviction_request_t eviction_queue[$];
  lookup_record_t lookup_records[longint unsigned];
  longint unsigned pending_lookups[$];
  binv_record_t binv_log[$];

  longint unsigned lookup_ids;
  longint unsigned lookups_enqueued;
  longint unsigned evictions_enqueued;
  longint unsigned lookups_accepted;
  longint unsigned evictions_accepted;
  longint unsigned responses_received;
  longint unsigned binvs_received;
  longint unsigned last_progress_cycle;
  longint unsigned last_eviction_cycle;

  bit lookup_fire;
  bit eviction_fire;
  bit ports_held;
  bit ordered_ports;
  bit reset_holds_ready;
  bit rsp_hold_low;
  bit binv_hold_low;
  int rsp_ready_percent;
  int binv_ready_percent;
  bit model_on;
  bit cases_on;

  // Workload window counters
  bit window_open;
  longint unsigned window_start;
  longint unsigned window_end;
  longint unsigned window_lookups;
  longint unsigned window_allocations;
  longint unsigned lookups_while_evt_full;

  // Reset window watch
  int core_reset_low_cycles;
  bit core_init_pending;
  bit core_reset_seen;
  bit lkp_ready_pending;
  bit evt_ready_pending;
  longint unsigned core_release_cycle;
  longint unsigned core_ready_cycle;
  longint unsigned lkp_ready_cycle;
  longint unsigned evt_ready_cycle;
  string power_up;

  // Queue a lookup and return its number
  function automatic longint unsigned lookup(logic [1:0] op, logic [4:0] module_id, logic [34:0] addr);
    lookup_request_t request;
    lookup_record_t record;
    request.id = lookup_ids;
    request.op = op;
    request.module_id = module_id;
    request.addr = addr;
    request.after_evictions = ordered_ports ? evictions_enqueued : 0;
    lookup_queue.push_back(request);
    record = '{default: '0};
    record.op = op;
    record.module_id = module_id;
    record.addr = addr;
    lookup_records[lookup_ids] = record;
    model.note_lookup_queued(addr, module_id);
    lookup_ids++;
    lookups_enqueued++;
    return request.id;
  endfunction

  // Queue an eviction notice
  function automatic void evict(logic [4:0] module_id, logic [34:0] addr);
    eviction_request_t request;
    request.module_id = module_id;
    request.addr = addr;
    request.after_lookups = ordered_ports ? lookups_enqueued : 0;
    eviction_queue.push_back(request);
    evictions_enqueued++;
    if (model_on) begin
      model.mark_eviction_queued(addr, module_id);
    end
  endfunction

  // Drop every request that the ports have not taken
  function automatic void flush_ports();
    lookup_queue.delete();
    eviction_queue.delete();
    pending_lookups.delete();
    lkp_valid = 1'b0;
    evt_valid = 1'b0;
    lookup_fire = 1'b0;
    eviction_fire = 1'b0;
    lookups_enqueued = lookups_accepted;
    evictions_enqueued = evictions_accepted;
  endfunction

  function automatic bit quiet_ports();
    return lookup_queue.size() == 0 && eviction_queue.size() == 0 && !lkp_valid && !evt_valid && pending_lookups.size() == 0;
  endfunction

  // Check that the core side is silent while it is in reset or initializing
  function automatic void watch_reset_window();

    // Judge nothing before the first core reset, because the core may start from any state
    if (rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (!core_reset_seen) begin
      return;
    end
    if (rst_n === 1'b0) begin
      lkp_ready_pending = 1'b1;
      evt_ready_pending = 1'b1;
      if (core_reset_low_cycles < 1000000) begin
        core_reset_low_cycles++;
      end
      core_init_pending = 1'b1;
      core_release_cycle = cycle;
      if (core_reset_low_cycles > 4 && (lkp_ready !== 1'b0 || evt_ready !== 1'b0 || rsp_valid !== 1'b0 || binv_valid !== 1'b0)) begin
        fail($sformatf("rst_n low for %0d cycles, but lkp_ready %b evt_ready %b rsp_valid %b binv_valid %b",
                       core_reset_low_cycles, lkp_ready, evt_ready, rsp_valid, binv_valid));
      end
    end else if (core_init_pending) begin
      if (rsp_valid !== 1'b0 || binv_valid !== 1'b0) begin
        fail($sformatf("an output valid is high %0d cycles after rst_n rose, during initialization", cycle - core_release_cycle));
      end
      if (lkp_ready === 1'b1 || evt_ready === 1'b1) begin
        if (cycle - core_release_cycle < 256) begin
          fail($sformatf("request port ready %0d cycles after rst_n rose, before 256 cycles of initialization", cycle - core_release_cycle));
        end
        core_init_pending = 1'b0;
        core_reset_low_cycles = 0;
        core_ready_cycle = cycle;
      end
    end

    // Note the first ready cycle of each request port after a core reset
    if (rst_n === 1'b1 && lkp_ready_pending && lkp_ready === 1'b1) begin
      lkp_ready_pending = 1'b0;
      lkp_ready_cycle = cycle;
    end
    if (rst_n === 1'b1 && evt_ready_pending && evt_ready === 1'b1) begin
      evt_ready_pending = 1'b0;
      evt_ready_cycle = cycle;
    end
  endfunction

  // Check that the completer answers nothing while presetn holds it in reset
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    apb_reset_edges = presetn === 1'b0 ? apb_reset_edges + 1 : 0;
  end

  // Allow the two synchronizer stages and the output flop before judging PREADY
  always @(negedge pclk) begin
    if (apb_reset_edges >= 3 && pready !== 1'b0) begin
      fail($sformatf("presetn low for %0d pclk edges, but pready %b", apb_reset_edges, pready));
    end
  end

  // Port engine: drives at the falling edge what the next rising edge takes
  always @(negedge clk) begin
    watch_reset_window();

    // Drive the result readies
    if (reset_holds_ready || rsp_hold_low) begin
      rsp_ready = 1'b0;
    end else begin
      rsp_ready = rsp_ready_percent >= 100 || model.random_below(100) < rsp_ready_percent;
    end
    if (reset_holds_ready || binv_hold_low) begin
      binv_ready = 1'b0;
    end else begin
      binv_ready = binv_ready_percent >= 100 || model.random_below(100) < binv_ready_percent;
    end

    // Take the back-invalidation, then the response
    if (binv_valid === 1'b1 && binv_ready) begin
      take_binv(binv_addr, binv_presence, cycle + 1);
    end
    if (rsp_valid === 1'b1 && rsp_ready) begin
      take_response(rsp_hit, rsp_presence, rsp_error, cycle + 1);
    end

    // Present the next eviction notice
    if (eviction_fire) begin
      evt_valid = 1'b0;
      eviction_fire = 1'b0;
    end
    if (!evt_valid && !ports_held && eviction_queue.size() != 0 && lookups_accepted >= eviction_queue[0].after_lookups) begin
      evt_valid = 1'b1;
      evt_addr = eviction_queue[0].addr;
      evt_module = eviction_queue[0].module_id;
    end
    if (evt_valid && evt_ready === 1'b1) begin
      eviction_fire = 1'b1;
      accept_eviction(eviction_queue.pop_front(), cycle + 1);
    end

    // Present the next lookup; one behind an eviction may go in the same cycle
    if (lookup_fire) begin
      lkp_valid = 1'b0;
      lookup_fire = 1'b0;
    end
    if (!lkp_valid && !ports_held && lookup_queue.size() != 0 && evictions_accepted >= lookup_queue[0].after_evictions) begin
      lkp_valid = 1'b1;
      lkp_addr = lookup_queue[0].addr;
      lkp_op = lookup_queue[0].op;
      lkp_module = lookup_queue[0].module_id;
    end
    if (lkp_valid && lkp_ready === 1'b1) begin
      lookup_fire = 1'b1;
      if (evt_valid && evt_ready !== 1'b1) begin
        lookups_while_evt_full++;
      end
      accept_lookup(lookup_queue.pop_front(), cycle + 1);
    end
  end

  function automatic void accept_lookup(lookup_request_t request, longint unsigned when);
    lookups_accepted++;
    last_progress_cycle = when;
    lookup_records[request.id].accepted = 1'b1;
    lookup_records[request.id].accept_cycle = when;
    pending_lookups.push_back(request.id);
    if (window_open && when >= window_start && when < window_end) begin
      window_lookups++;
    end
    if (model_on) begin
      model.model_lookup_accepted(request.id, request.addr, request.module_id);
    end
  endfunction

  function automatic void accept_eviction(eviction_request_t request, longint unsigned when);
    evictions_accepted++;
    last_progress_cycle = when;
    last_eviction_cycle = when;
    if (model_on) begin
      model.model_eviction_accepted(request.addr, request.module_id);
    end
  endfunction

  function automatic void take_response(bit hit, logic [31:0] presence, bit error, longint unsigned when);
    longint unsigned id;
    if (pending_lookups.size() == 0) begin
      fail($sformatf("response (hit %b presence %08h error %b) with no lookup outstanding", hit, presence, error));
    end
    id = pending_lookups.pop_front();
    responses_received++;
    last_progress_cycle = when;
    lookup_records[id].responded = 1'b1;
    lookup_records[id].response_cycle = when;
    lookup_records[id].hit = hit;
    lookup_records[id].presence = presence;
    lookup_records[id].error = error;
    model.note_lookup_done(lookup_records[id].addr, lookup_records[id].module_id);
    if (model_on) begin
      lookup_records[id].allocated = model.model_response(id, lookup_records[id], describe(id));
      lookup_records[id].walk_number = lookup_records[id].allocated ? model.last_walk_number : -2;
    end
    if (cases_on) begin
      case_response(id);
    end
    if (window_open && lookup_records[id].accept_cycle >= window_start && lookup_records[id].accept_cycle < window_end
        && lookup_records[id].allocated) begin
      window_allocations++;
    end
  endfunction

  function automatic void take_binv(logic [34:0] addr, logic [31:0] presence, longint unsigned when);
    binv_record_t record;
    binvs_received++;
    last_progress_cycle = when;
    record.addr = addr;
    record.presence = presence;
    record.transfer_cycle = when;
    binv_log.push_back(record);
    if (model_on) begin
      model.model_binv(addr, presence);
    end
    if (cases_on) begin
      case_binv(addr, presence);
    end
  endfunction

  // Lookup description for messages
  function automatic string describe(longint unsigned id);
    return $sformatf("lookup %0d (%s module %0d line %09h, accepted at cycle %0d)", id, opcode_name(lookup_records[id].op),
                     lookup_records[id].module_id, lookup_records[id].addr, lookup_records[id].accept_cycle);
  endfunction

  // Case-file expectations
  typedef struct {
    bit hit;
    logic [31:0] presence;
    bit error;
    int line_number;
  } expected_response_t;

  typedef struct {
    logic [34:0] addr;
    logic [31:0] presence;
    int line_number;
  } expected_binv_t;

  expected_response_t expected_responses[$];
  expected_binv_t expected_binvs[$];
  string case_file_name;

  function automatic void case_response(longint unsigned id);
    expected_response_t expected;
    if (expected_responses.size() == 0) begin
      fail($sformatf("%s: %s answered with no R record left", case_file_name, describe(id)));
    end
    expected = expected_responses.pop_front();
    if (lookup_records[id].hit !== expected.hit || lookup_records[id].presence !== expected.presence
        || lookup_records[id].error !== expected.error) begin
      fail($sformatf("%s line %0d: %s answered hit %b presence %08h error %b, the record says hit %b presence %08h error %b",
                     case_file_name, expected.line_number, describe(id), lookup_records[id].hit, lookup_records[id].presence,
                     lookup_records[id].error, expected.hit, expected.presence, expected.error));
    end
  endfunction

  function automatic void case_binv(logic [34:0] addr, logic [31:0] presence);
    expected_binv_t expected;
    if (expected_binvs.size() == 0) begin
      fail($sformatf("%s: back-invalidation of line %09h presence %08h with no B record left", case_file_name, addr, presence));
    end
    expected = expected_binvs.pop_front();
    if (addr !== expected.addr || presence !== expected.presence) begin
      fail($sformatf("%s line %0d: back-invalidation of line %09h presence %08h, the record says line %09h presence %08h",
                     case_file_name, expected.line_number, addr, presence, expected.addr, expected.presence));
    end
  endfunction

  // APB requester

  bit apb_abandon;
  int apb_min_waits;
  int apb_max_waits;
  longint unsigned apb_transfers;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit start_now;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit error;
    bit completed;
  } apb_result_t;

  apb_request_t apb_requests[$];
  apb_result_t apb_results[longint unsigned];
  longint unsigned apb_issued;
  longint unsigned apb_served;
  event apb_kick;
  event apb_done;

  function automatic string access_kind(bit write);
    return write ? string'("write") : string'("read");
  endfunction

  // One APB transfer, queued to the requester process; start_now opens it at once instead of at the next falling edge
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit start_now, output logic [31:0] read_data, output bit error, output bit completed);
    apb_request_t request;
    longint unsigned ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.start_now = start_now;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back(request);
    ->apb_kick;
    while (apb_served <= ticket) begin
      @(apb_done);
    end
    read_data = apb_results[ticket].data;
    error = apb_results[ticket].error;
    completed = apb_results[ticket].completed;
    apb_results.delete(ticket);
  endtask

  // Requester process: setup, access until PREADY, unless presetn abandons the transfer
  initial begin
    apb_request_t request;
    apb_result_t result;
    int waits;
    apb_issued = 0;
    apb_served = 0;
    forever begin
      while (apb_requests.size() == 0) begin
        @(apb_kick);
      end
      request = apb_requests.pop_front();
      result.data = '0;
      result.error = 1'b0;
      result.completed = 1'b0;
      if (!request.start_now) begin
        @(negedge pclk);
      end
      if (!apb_abandon) begin

        // Setup phase
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request.write;
        paddr = request.address;
        pwdata = request.write ? request.data : model.random32();
        pstrb = request.write ? request.strobe : 4'h0;
        pprot = model.random32()[2:0];
        @(negedge pclk);
      end
      if (!apb_abandon) begin

        // Access phase until PREADY
        penable = 1'b1;
        waits = 0;
        while (pready !== 1'b1 && !apb_abandon) begin
          @(negedge pclk);
          waits++;
          if (waits > 600) begin
            fail($sformatf("APB %s of %s: no PREADY after %0d cycles", access_kind(request.write),
                           register_name(request.address), waits));
          end
        end
      end
      if (!apb_abandon) begin
        if ($isunknown({prdata, pslverr})) begin
          fail($sformatf("APB %s of %s: PRDATA or PSLVERR unknown", access_kind(request.write),
                         register_name(request.address)));
        end
        result.data = prdata;
        result.error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        result.completed = 1'b1;
        apb_transfers++;
        if (!result.error && waits < apb_min_waits) begin
          apb_min_waits = waits;
        end
        if (!result.error && waits > apb_max_waits) begin
          apb_max_waits = waits;
        end
      end
      apb_results[apb_served] = result;
      apb_served++;
      ->apb_done;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error);
    bit completed;
    apb_transfer(write, address, data, strobe, 1'b0, read_data, error, completed);
    if (!completed) begin
      fail($sformatf("APB access to %s was abandoned", register_name(address)));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, 4'h0, data, error);
    if (error) begin
      fail($sformatf("APB read of %s ended with PSLVERR", register_name(address)));
    end
  endtask

  task automatic reg_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] ignored;
    bit error;
    reg_access(1'b1, address, data, strobe, ignored, error);
    if (error) begin
      fail($sformatf("APB write of %08h to %s ended with PSLVERR", data, register_name(address)));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    reg_write_strobe(address, data, 4'hF);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", context_text, register_name(address), data, expected));
    end
  endtask

  task automatic reg_read_error(input logic [11:0] address, input string context_text);
    logic [31:0] data;
    bit error;
    reg_access(1'b0, address, '0, 4'h0, data, error);
    if (!error) begin
      fail($sformatf("%s: read of %s ended without PSLVERR", context_text, register_name(address)));
    end
  endtask

  task automatic reg_write_error(input logic [11:0] address, input logic [31:0] data, input string context_text);
    logic [31:0] ignored;
    bit error;
    reg_access(1'b1, address, data, 4'hF, ignored, error);
    if (!error) begin
      fail($sformatf("%s: write of %08h to %s ended without PSLVERR", context_text, data, register_name(address)));
    end
  endtask

  // Waiting and draining

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Wait for the ports to take every queued request and answer every lookup
  task automatic wait_quiet(input string context_text);
    longint unsigned mark;
    mark = cycle;
    last_progress_cycle = cycle;
    while (!quiet_ports()) begin
      @(posedge clk);
      if (cycle > last_progress_cycle + 3000 && cycle > mark + 3000) begin
        fail($sformatf("%s: no transfer for 3000 cycles with %0d lookups queued, %0d notices queued, %0d responses outstanding",
                       context_text, lookup_queue.size(), eviction_queue.size(), pending_lookups.size()));
      end
    end
  endtask

  task automatic wait_lookup(input longint unsigned id, input string context_text);
    longint unsigned mark;
    mark = cycle;
    while (!lookup_records[id].responded) begin
      @(posedge clk);
      if (cycle > mark + 4000) begin
        fail($sformatf("%s: no response to %s within 4000 cycles", context_text, describe(id)));
      end
    end
  endtask

  task automatic wait_idle(input string context_text);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.IDLE still 0 after 200 reads", context_text));
  endtask

  // Let every request finish with both result readies high
  task automatic drain(input string context_text);
    int saved_rsp;
    int saved_binv;
    saved_rsp = rsp_ready_percent;
    saved_binv = binv_ready_percent;
    rsp_hold_low = 1'b0;
    binv_hold_low = 1'b0;
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
    wait_quiet(context_text);
    wait_idle(context_text);
    rsp_ready_percent = saved_rsp;
    binv_ready_percent = saved_binv;
    if (model_on) begin
      model.resolve_evictions();
      model.check_victims(context_text);
    end
  endtask

  // Query every line that a module holds or the model tracks, then compare VALID_COUNT
  task automatic final_check(input string context_text);
    logic [34:0] lines[$];
    logic [31:0] count;
    longint unsigned binvs_before;
    drain(context_text);
    foreach (model.holders[line]) begin
      lines.push_back(line);
    end
    foreach (model.tracked[line]) begin
      if (!model.holders.exists(line)) begin
        lines.push_back(line);
      end
    end
    note($sformatf("%s: querying %0d held or tracked lines", context_text, lines.size()));
    binvs_before = binvs_received;
    foreach (lines[i]) begin
      void'(lookup(QUERY, model.random_module(), lines[i]));
    end
    drain(context_text);
    if (binvs_received != binvs_before) begin
      fail($sformatf("%s: %0d back-invalidations while only queries were in flight", context_text, binvs_received - binvs_before));
    end
    if (model.poisoned.num() == 0) begin
      reg_read(REG_VALID_COUNT, count);
      if (count !== 32'(model.tracked.num())) begin
        fail($sformatf("%s: VALID_COUNT reads %0d, expected %0d tracked lines", context_text, count, model.tracked.num()));
      end
      note($sformatf("%s: VALID_COUNT %0d matches", context_text, count));
    end
  endtask

  // Resets and initialization

  // Bench state after a core reset
  function automatic void core_state_reset();
    flush_ports();
    model.model_clear();
    for (int w = 0; w < WAYS; w++) begin
      model.keys[w] = 11'h0;
    end
    model.expected_corrected = 0;
    model.expected_uncorrectable = 0;
    model.placement_valid = 1'b1;
  endfunction

  // Pull rst_n low at an odd point of the high phase of clk
  task automatic begin_core_reset();
    @(posedge clk);
    #(period_ns * (0.05 + 0.0004 * real'(model.random_below(1000))));
    rst_n = 1'b0;
    ports_held = 1'b1;
    reset_holds_ready = 1'b1;
    rsp_ready = 1'b0;
    binv_ready = 1'b0;
    core_state_reset();
  endtask

  task automatic hold_core_reset(input int clk_cycles, input int pclk_cycles);
    fork
      repeat (clk_cycles) @(posedge clk);
      repeat (pclk_cycles) @(posedge pclk);
    join
    #(period_ns * 0.0003 * real'(model.random_below(1000)));
  endtask

  task automatic end_core_reset();
    rst_n = 1'b1;
    ports_held = 1'b0;
    reset_holds_ready = 1'b0;
  endtask

  task automatic core_reset(input int clk_cycles, input int pclk_cycles);
    begin_core_reset();
    hold_core_reset(clk_cycles, pclk_cycles);
    end_core_reset();
  endtask

  task automatic begin_apb_reset();
    @(posedge pclk);
    #(1.0 + 0.003 * real'(model.random_below(1000)));
    presetn = 1'b0;
    apb_abandon = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic end_apb_reset(input int pclk_cycles);
    repeat (pclk_cycles) @(posedge pclk);
    #(0.5 + 0.003 * real'(model.random_below(1000)));
    presetn = 1'b1;
    apb_abandon = 1'b0;
  endtask

  // Pull both resets low at once and release each at its minimum, with an APB read offered as presetn rises
  task automatic both_resets(input string context_text);
    logic [31:0] data;
    bit error;
    bit completed;
    begin_core_reset();
    presetn = 1'b0;
    apb_abandon = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    fork
      begin
        hold_core_reset(48, 4);
        end_core_reset();
      end
      begin
        end_apb_reset(4);
        apb_transfer(1'b0, REG_STATUS, '0, 4'h0, 1'b1, data, error, completed);
        if (!completed || !error) begin
          fail($sformatf("%s: read after presetn rose, core in reset or initializing: completed %b error %b", context_text,
                         completed, error));
        end
      end
    join
  endtask

  // Wait until the request ports rise after a core reset
  task automatic wait_core_ready(input string context_text);
    longint unsigned mark;
    mark = cycle;
    while (core_init_pending || rst_n !== 1'b1) begin
      @(posedge clk);
      if (cycle > mark + 5000) begin
        fail($sformatf("%s: request ports not ready 5000 cycles after reset", context_text));
      end
    end
  endtask

  // Read STATUS until accesses stop ending with PSLVERR
  task automatic wait_registers(input string context_text, output int refused);
    logic [31:0] data;
    bit error;
    refused = 0;
    for (int poll = 0; poll < 300; poll++) begin
      reg_access(1'b0, REG_STATUS, '0, 4'h0, data, error);
      if (!error) begin
        return;
      end
      refused++;
    end
    fail($sformatf("%s: register accesses still end with PSLVERR after 300 tries", context_text));
  endtask

  // Check the core registers at their reset values
  task automatic check_reset_values(input string context_text, input bit empty = 1'b1);
    reg_expect(REG_CTRL, 32'h1, context_text);
    for (int w = 0; w < WAYS; w++) begin
      reg_expect(REG_KEY0 + 12'(4 * w), 32'h0, context_text);
    end
    if (empty) begin
      reg_expect(REG_VALID_COUNT, 32'h0, context_text);
      reg_expect(REG_STATUS, 32'h3, context_text);
    end
    reg_expect(REG_CORRECTED, 32'h0, context_text);
    reg_expect(REG_UNCORRECTABLE, 32'h0, context_text);
    reg_expect(REG_ERROR_LOG, 32'h0, context_text);
    reg_expect(REG_INJECT_LO, 32'h0, context_text);
    reg_expect(REG_INJECT_HI, 32'h0, context_text);
    reg_expect(REG_INJECT_CTRL, 32'h0, context_text);
  endtask

  // Disable, drain, initialize and enable again
  task automatic reinitialize(input string context_text);
    int refused;
    drain(context_text);
    reg_write(REG_CTRL, 32'h0);
    wait_idle(context_text);
    reg_write(REG_CTRL, 32'h2);
    wait_registers(context_text, refused);
    reg_expect(REG_VALID_COUNT, 32'h0, {context_text, ", after INIT"});
    reg_expect(REG_STATUS, 32'h3, {context_text, ", after INIT"});
    reg_write(REG_CTRL, 32'h1);
    model.model_clear();
    model.placement_valid = 1'b1;
  endtask

  // Start a group of constructed cases on an empty table with new keys
  task automatic fresh_table(input string context_text);
    reinitialize(context_text);
    model.claimed.delete();
    random_keys();
  endtask

  // Write the four keys while the slice is empty
  task automatic set_keys(input logic [10:0] new_keys[4]);
    if (model_on && model.tracked.num() != 0) begin
      fail("bench: keys written on a slice that holds entries");
    end
    reg_write(REG_CTRL, 32'h0);
    wait_idle("set keys");
    for (int w = 0; w < WAYS; w++) begin
      reg_write(REG_KEY0 + 12'(4 * w), 32'(new_keys[w]));
      model.keys[w] = new_keys[w];
    end
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic random_keys();
    logic [10:0] new_keys[4];
    for (int w = 0; w < WAYS; w++) begin
      new_keys[w] = model.random32()[10:0];
    end
    set_keys(new_keys);
    note($sformatf("keys %03h %03h %03h %03h", new_keys[0], new_keys[1], new_keys[2], new_keys[3]));
  endtask

  // Give a tracked line further sharers
  task automatic add_sharers(input logic [34:0] line, input int total);
    repeat (total - sharers(model.holders_of(line) | model.pending_sharers(line))) begin
      void'(lookup(READ_SHARED, model.other_module(model.holders_of(line) | model.pending_sharers(line)), line));
      model.note_pending_sharer(line, lookup_queue[lookup_queue.size() - 1].module_id);
    end
  endtask

  // Allocate one line and wait until a query behind it answers
  task automatic allocate_and_wait(input logic [34:0] line, input logic [4:0] module_id);
    longint unsigned id;
    void'(lookup(READ_SHARED, module_id, line));
    id = lookup(QUERY, module_id, line);
    wait_lookup(id, "allocation");
  endtask

  // Insert the plan in rounds, then add the planned sharers
  task automatic build_plan(input string context_text);
    bit issued[$];
    int ready[$];
    int left;
    foreach (model.plan[i]) begin
      issued.push_back(1'b0);
    end
    left = model.plan.size();

    // Allocate in rounds, each line once the positions that its insert tries first are occupied
    while (left != 0) begin
      ready.delete();
      foreach (model.plan[i]) begin
        if (!issued[i] && model.plan_ready(i)) begin
          ready.push_back(i);
        end
      end
      if (ready.size() == 0) begin
        fail($sformatf("%s: %0d planned lines wait on each other", context_text, left));
        break;
      end
      foreach (ready[k]) begin
        void'(lookup(READ_SHARED, model.random_module(), model.plan[ready[k]].line));
        issued[ready[k]] = 1'b1;
      end
      foreach (ready[k]) begin
        void'(lookup(QUERY, 5'd0, model.plan[ready[k]].line));
      end
      left = left - ready.size();
      wait_quiet(context_text);
    end
    foreach (model.plan[i]) begin
      if (!model.position_of.exists(model.plan[i].line) || model.position_of[model.plan[i].line] != model.line_position(model.plan[i].way, model.plan[i].line)) begin
        fail($sformatf("%s: line %09h did not land at way %0d", context_text, model.plan[i].line, model.plan[i].way));
      end
    end
    foreach (model.plan[i]) begin
      add_sharers(model.plan[i].line, model.plan[i].sharer_count);
    end
    wait_quiet(context_text);
    foreach (model.plan[i]) begin
      if (sharers(model.tracked[model.plan[i].line]) != model.plan[i].sharer_count) begin
        fail($sformatf("%s: line %09h has %0d sharers, planned %0d", context_text, model.plan[i].line, sharers(model.tracked[model.plan[i].line]),
                       model.plan[i].sharer_count));
      end
    end
    note($sformatf("%s: built %0d lines", context_text, model.plan.size()));
    model.plan.delete();
    model.planned.delete();
    model.pending_sharer_mask.delete();
  endtask

  // Random traffic
  int traffic_lookup_percent;
  int traffic_eviction_percent;

  function automatic logic [31:0] queued_notices(logic [34:0] line);
    return model.evictions_queued.exists(line) ? model.evictions_queued[line] : 32'h0;
  endfunction

  // A module without a notice of the line queued, so that its lookup cannot overtake its own notice
  function automatic logic [4:0] reader_for(logic [34:0] line);
    logic [31:0] queued;
    queued = model.evictions_queued.exists(line) ? model.evictions_queued[line] : 32'h0;
    return model.other_module(queued);
  endfunction

  // One cycle of random requests over a pool of lines
  function automatic void random_requests(ref logic [34:0] pool[$]);
    logic [34:0] line;
    logic [4:0] module_id;
    int burst;
    if (lookup_queue.size() < 3 && model.random_below(100) < traffic_lookup_percent) begin
      line = pool[model.random_below(pool.size())];
      if (model.random_below(100) < 8) begin
        // Send a burst of one line, any opcodes, back to back
        burst = 2 + model.random_below(4);
        repeat (burst) begin
          void'(lookup(model.random_opcode(), reader_for(line), line));
        end
      end else begin
        void'(lookup(model.random_opcode(), reader_for(line), line));
      end
    end
    if (eviction_queue.size() < 3 && model.random_below(100) < traffic_eviction_percent) begin
      if (model.random_below(100) < 90) begin
        if (model.pick_held(line, module_id)) begin
          evict(module_id, line);
        end
      end else begin
        // Send a notice for a line the module does not hold
        line = pool[model.random_below(pool.size())];
        module_id = model.random_module();
        if (!model.holders_of(line)[module_id] && !model.readers_of(line)[module_id]
            && !(model.evictions_queued.exists(line) && model.evictions_queued[line][module_id])) begin
          evict(module_id, line);
        end
      end
    end
  endfunction

  task automatic random_traffic(ref logic [34:0] pool[$], input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      random_requests(pool);
    end
  endtask

  // Tests

  int walk_delays[3] = '{1, 6, 12};
  int race_delays[2] = '{0, 3};
  // Sweep the second miss over the few cycles in which the first walk holds the shared position before its commit
  int share_delays[] = '{15, 16, 17, 18, 19, 20, 21};
  int poison_candidates[12] = '{7, 4, 5, 6, 10, 11, 8, 9, 13, 14, 15, 12};
  bit background_stop;
  bit background_done;

  // Workload of the plan: fill to 90%, then one lookup a cycle with W of 32 allocating
  bit fresh_slot[32];
  int workload_slot;

  function automatic void workload_lookup();
    logic [34:0] line;
    int chosen;
    if (workload_slot % 32 == 0) begin
      for (int i = 0; i < 32; i++) begin
        fresh_slot[i] = 1'b0;
      end
      chosen = 0;
      while (chosen < walk_contexts) begin
        int slot;
        slot = model.random_below(32);
        if (!fresh_slot[slot]) begin
          fresh_slot[slot] = 1'b1;
          chosen++;
        end
      end
    end
    if (fresh_slot[workload_slot % 32] || model.held_lines.size() == 0) begin
      void'(lookup(READ_SHARED, model.random_module(), model.fresh_line()));
    end else begin
      line = model.held_lines[model.random_below(model.held_lines.size())];
      if (model.random_below(2) == 0) begin
        if (model.holders[line] == 32'hFFFF_FFFF) begin
          void'(lookup(QUERY, model.random_module(), line));
        end else begin
          void'(lookup(READ_SHARED, model.other_module(model.holders[line] | queued_notices(line)), line));
        end
      end else if (model.random_below(2) == 0) begin
        void'(lookup(QUERY, model.random_module(), line));
      end else if ((model.holders[line] & ~queued_notices(line)) != 32'h0) begin
        void'(lookup(READ_SHARED, model.member_module(model.holders[line] & ~queued_notices(line)), line));
      end else begin
        void'(lookup(QUERY, model.random_module(), line));
      end
    end
    workload_slot++;
  endfunction

  function automatic void workload_cycle();
    logic [34:0] line;
    logic [4:0] module_id;
    if (lookup_queue.size() < 2) begin
      workload_lookup();
    end
    if (cycle % 16 == 0 && model.pick_held(line, module_id)) begin
      evict(module_id, line);
    end
  endfunction

  task automatic test_workload();
    logic [34:0] line;
    logic [34:0] partner;
    longint unsigned id;
    longint unsigned query_id;
    longint unsigned latency;
    longint unsigned issued;
    logic [31:0] count;
    real lookups_per_cycle;
    real allocations_per_cycle;
    real walk_total;
    int walk_samples;
    int way;

    // Lookup latency on an idle slice
    note("case workload: lookup latency on an idle slice");
    line = model.fresh_line();
    id = lookup(READ_SHARED, model.random_module(), line);
    wait_lookup(id, "latency");
    latency = lookup_records[id].response_cycle - lookup_records[id].accept_cycle;
    drain("latency");
    id = lookup(QUERY, model.random_module(), line);
    wait_lookup(id, "latency");
    note($sformatf("idle latency: miss %0d cycles, hit %0d cycles", latency,
                   lookup_records[id].response_cycle - lookup_records[id].accept_cycle));
    $display("FIGURE lookup_latency_cycles %0d", latency);
    $display("  bound: lookup_latency_cycles at most 8");

    // Fill with misses of new lines
    note("case workload: fill to at least 90% of 8192 entries");
    model.placement_valid = 1'b0;
    issued = 0;
    while (model.tracked.num() < 7800 && issued < 16000) begin
      @(posedge clk);
      if (lookup_queue.size() < 2) begin
        void'(lookup(READ_SHARED, model.random_module(), model.fresh_line()));
        issued++;
        if (issued % 2000 == 0) begin
          note($sformatf("fill: %0d misses issued, %0d lines tracked, %0d back-invalidations", issued, model.tracked.num(), binvs_received));
        end
      end
    end
    drain("fill");
    reg_read(REG_VALID_COUNT, count);
    note($sformatf("fill: VALID_COUNT %0d of 8192 (%0.1f%%) after %0d misses", count, 100.0 * real'(count) / 8192.0, issued));
    if (count !== 32'(model.tracked.num())) begin
      fail($sformatf("fill: VALID_COUNT %0d, expected %0d", count, model.tracked.num()));
    end
    if (count < 7373) begin
      fail($sformatf("fill: VALID_COUNT %0d is under 90%% of 8192", count));
    end

    // R10, R11 and R12: sustained traffic with a measured window after warm-up
    note($sformatf("case workload: one lookup offered a cycle, %0d of 32 to new lines, a notice every 16 cycles", walk_contexts));
    note("case R10, R11, R12: bank load, write credits and walk time show in the figures below");
    workload_slot = 0;
    window_lookups = 0;
    window_allocations = 0;
    window_start = cycle + 1000;
    window_end = window_start + 4000;
    window_open = 1'b1;
    while (cycle < window_end) begin
      @(posedge clk);
      workload_cycle();
    end
    note($sformatf("window closed: %0d lookups accepted in %0d cycles", window_lookups, window_end - window_start));

    // Allocation latency sampled behind single misses
    walk_total = 0.0;
    walk_samples = 0;
    for (int sample = 0; sample < 8; sample++) begin
      repeat (60) begin
        @(posedge clk);
        workload_cycle();
      end
      line = model.fresh_line();
      id = lookup(READ_SHARED, model.random_module(), line);
      query_id = lookup(QUERY, model.random_module(), line);
      while (!lookup_records[query_id].responded) begin
        @(posedge clk);
        if (lookup_queue.size() == 0 && cycle % 16 == 0) begin
          workload_cycle();
        end
      end
      if (lookup_records[id].allocated) begin
        walk_total += real'(lookup_records[query_id].response_cycle - lookup_records[id].accept_cycle - latency);
        walk_samples++;
      end
    end
    window_open = 1'b0;

    // S2 at a full filter: pairs of misses that share a position, in consecutive cycles
    note("case S2: pairs of misses sharing one position, back to back, at a full filter");
    for (int pair = 0; pair < 32; pair++) begin
      repeat (20) begin
        @(posedge clk);
        workload_cycle();
      end
      while (lookup_queue.size() != 0) begin
        @(posedge clk);
      end
      line = model.fresh_line();
      way = model.random_below(WAYS);
      do begin
        partner = line_at(way, way_index(way, line, model.keys[way]), model.random_tag(), model.keys[way]);
      end while (model.line_in_use(partner) || partner == line);
      void'(lookup(READ_SHARED, model.random_module(), line));
      void'(lookup(READ_SHARED, model.random_module(), partner));
    end
    drain("workload");

    // Figures
    lookups_per_cycle = real'(window_lookups) / real'(window_end - window_start);
    allocations_per_cycle = real'(window_allocations) / real'(window_end - window_start);
    $display("FIGURE lookups_per_cycle %0.4f", lookups_per_cycle);
    $display("  bound: lookups_per_cycle at least 0.97");
    $display("FIGURE allocations_per_cycle %0.5f", allocations_per_cycle);
    $display("  bound: allocations_per_cycle at least %0.5f (0.97 of %0d contexts / 32)", 0.97 * real'(walk_contexts) / 32.0,
             walk_contexts);
    $display("FIGURE walk_contexts %0d", walk_contexts);
    $display("  bound: walk_contexts 2 to 6");
    if (walk_samples == 0) begin
      fail("workload: no allocation latency sample");
    end
    $display("FIGURE walk_cycles_mean %0.2f", walk_total / real'(walk_samples));
    $display("  bound: walk_cycles_mean at most 24 (mean of %0d samples)", walk_samples);

    // Fail below the rated latency and rates. A slower arbiter or image queue shows here before it gives a wrong answer.
    if (latency > 8) begin
      fail($sformatf("workload: idle lookup latency %0d cycles, more than 8", latency));
    end
    if (lookups_per_cycle < 0.97) begin
      fail($sformatf("workload: %0.4f lookups per cycle, under 0.97", lookups_per_cycle));
    end
    if (allocations_per_cycle < 0.97 * real'(walk_contexts) / 32.0) begin
      fail($sformatf("workload: %0.5f allocations per cycle, under 0.97 of %0d contexts / 32", allocations_per_cycle,
                     walk_contexts));
    end
  endtask

  // Case files from the reference model
  typedef struct {
    string kind;
    logic [34:0] field[4];
    int count;
    int line_number;
  } case_record_t;

  task automatic case_drain(input int responses_expected, input int binvs_expected, input longint unsigned responses_start,
                            input longint unsigned binvs_start, input int line_number);
    longint unsigned mark;
    mark = cycle;
    last_progress_cycle = cycle;
    while (!quiet_ports() || responses_received - responses_start < 64'(responses_expected)
           || binvs_received - binvs_start < 64'(binvs_expected)) begin
      @(posedge clk);
      if (cycle > last_progress_cycle + 4000 && cycle > mark + 4000) begin
        fail($sformatf("%s line %0d: %0d of %0d responses and %0d of %0d back-invalidations after 4000 idle cycles",
                       case_file_name, line_number, responses_received - responses_start, responses_expected,
                       binvs_received - binvs_start, binvs_expected));
      end
    end
    wait_idle($sformatf("%s line %0d", case_file_name, line_number));
  endtask

  // Split a record line into its kind and hex fields
  function automatic void split_record(string text, ref case_record_t record);
    string tokens[$];
    string token;
    int parsed;
    token = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r") begin
        if (token.len() != 0) begin
          tokens.push_back(token);
        end
        token = "";
      end else begin
        token = {token, string'(text[i])};
      end
    end
    if (token.len() != 0) begin
      tokens.push_back(token);
    end
    record.count = tokens.size();
    record.kind = tokens.size() != 0 ? tokens[0] : "";
    for (int i = 1; i < tokens.size() && i < 5; i++) begin
      parsed = $sscanf(tokens[i], "%h", record.field[i - 1]);
      if (parsed != 1) begin
        record.count = -1;
      end
    end
  endfunction

  task automatic run_case_file(input string path);
    int file;
    string text;
    case_record_t records[$];
    case_record_t record;
    int line_number;
    int responses_expected;
    int binvs_expected;
    longint unsigned responses_start;
    longint unsigned binvs_start;
    logic [31:0] data;
    logic [10:0] new_keys[4];
    expected_response_t response;
    expected_binv_t binv;

    // Read every record
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %s", path));
    end
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      if ($fgets(text, file) == 0) begin
        break;
      end
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n" || text[0] == "\r") begin
        continue;
      end
      record.kind = "";
      record.field[0] = '0;
      record.field[1] = '0;
      record.field[2] = '0;
      record.field[3] = '0;
      split_record(text, record);
      record.line_number = line_number;
      case (record.kind)
        "K": if (record.count != 5) fail($sformatf("%s line %0d: K needs four keys", path, line_number));
        "L": if (record.count != 4) fail($sformatf("%s line %0d: L needs op, module and line", path, line_number));
        "E": if (record.count != 3) fail($sformatf("%s line %0d: E needs module and line", path, line_number));
        "I": if (record.count != 3) fail($sformatf("%s line %0d: I needs two mask words", path, line_number));
        "D": if (record.count != 1) fail($sformatf("%s line %0d: D takes no field", path, line_number));
        "R": if (record.count != 4) fail($sformatf("%s line %0d: R needs hit, presence and error", path, line_number));
        "B": if (record.count != 3) fail($sformatf("%s line %0d: B needs line and presence", path, line_number));
        "C": if (record.count != 2) fail($sformatf("%s line %0d: C needs a count", path, line_number));
        default: fail($sformatf("%s line %0d: unknown record '%s'", path, line_number, record.kind));
      endcase
      records.push_back(record);
    end
    $fclose(file);
    if (records.size() == 0) begin
      fail($sformatf("case file %s holds no record", path));
    end
    note($sformatf("case file %s: %0d records", path, records.size()));

    // Issue the requests and hold the expectations in file order
    responses_expected = 0;
    binvs_expected = 0;
    responses_start = responses_received;
    binvs_start = binvs_received;
    expected_responses.delete();
    expected_binvs.delete();
    foreach (records[i]) begin
      record = records[i];
      case (record.kind)
        "K": begin
          wait_quiet(case_file_name);
          for (int w = 0; w < WAYS; w++) begin
            new_keys[w] = record.field[w][10:0];
          end
          set_keys(new_keys);
        end
        "L": void'(lookup(record.field[0][1:0], record.field[1][4:0], record.field[2]));
        "E": evict(record.field[0][4:0], record.field[1]);
        "R": begin
          response.hit = record.field[0][0];
          response.presence = record.field[1][31:0];
          response.error = record.field[2][0];
          response.line_number = record.line_number;
          expected_responses.push_back(response);
          responses_expected++;
        end
        "B": begin
          binv.addr = record.field[0];
          binv.presence = record.field[1][31:0];
          binv.line_number = record.line_number;
          expected_binvs.push_back(binv);
          binvs_expected++;
        end
        "I": begin
          while (lookup_queue.size() != 0 || eviction_queue.size() != 0 || lkp_valid || evt_valid) begin
            @(posedge clk);
          end
          reg_write(REG_INJECT_HI, record.field[0][31:0]);
          reg_write(REG_INJECT_LO, record.field[1][31:0]);
          reg_write(REG_INJECT_CTRL, 32'h1);
        end
        "D": case_drain(responses_expected, binvs_expected, responses_start, binvs_start, record.line_number);
        "C": begin
          case_drain(responses_expected, binvs_expected, responses_start, binvs_start, record.line_number);
          reg_read(REG_VALID_COUNT, data);
          if (data !== record.field[0][31:0]) begin
            fail($sformatf("%s line %0d: VALID_COUNT reads %0d, the record says %0d", case_file_name, record.line_number, data,
                           record.field[0]));
          end
        end
        default: begin
        end
      endcase
    end
    case_drain(responses_expected, binvs_expected, responses_start, binvs_start, line_number);
    if (expected_responses.size() != 0 || expected_binvs.size() != 0) begin
      fail($sformatf("%s: %0d R and %0d B records were never matched", case_file_name, expected_responses.size(),
                     expected_binvs.size()));
    end
    note($sformatf("case file %s passed: %0d responses, %0d back-invalidations", case_file_name, responses_expected,
                   binvs_expected));
  endtask

  task automatic test_cases();
    string list;
    string directory;
    string names[$];
    string name;
    logic [10:0] zero_keys[4];
    if (!$value$plusargs("cases=%s", list)) begin
      fail("cases: no +cases=NAME,NAME list given");
    end
    if (!$value$plusargs("case_dir=%s", directory)) begin
      directory = "tests/cases";
    end
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (name.len() != 0) begin
      names.push_back(name);
    end
    model_on = 1'b0;
    cases_on = 1'b1;
    ordered_ports = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      zero_keys[w] = 11'h0;
    end
    foreach (names[i]) begin
      case_file_name = names[i];
      note($sformatf("case file %s", names[i]));
      run_case_file({directory, "/", names[i], ".txt"});
      reinitialize({names[i], " end"});
      set_keys(zero_keys);
    end
    cases_on = 1'b0;
    ordered_ports = 1'b0;
    note($sformatf("cases: %0d case files passed", names.size()));
  endtask

  // Random traffic over crowded lines, with random readies and a re-initialization
  task automatic background_registers();
    logic [31:0] data;
    background_done = 1'b0;
    while (!background_stop) begin
      repeat (40) @(posedge pclk);
      if (!background_stop) begin
        reg_read(REG_STATUS, data);
        reg_read(REG_VALID_COUNT, data);
        if (data > 8192) begin
          fail($sformatf("VALID_COUNT reads %0d", data));
        end
      end
    end
    background_done = 1'b1;
  endtask

  task automatic random_pool(ref logic [34:0] pool[$], input int crowd_count, input int fresh_count);
    logic [10:0] index;
    logic [34:0] line;
    pool.delete();

    // Two crowds of 64 indexes a way, apart in index bit 10
    model.make_crowd(crowd_count / 2);
    foreach (model.crowd_lines[i]) begin
      pool.push_back(model.crowd_lines[i]);
    end
    model.make_crowd(crowd_count / 2, 1'b1, 5'h10);
    foreach (model.crowd_lines[i]) begin
      pool.push_back(model.crowd_lines[i]);
    end
    repeat (fresh_count) begin
      pool.push_back(model.fresh_line());
    end

    // Lines in one row of way 0 that try way 0 first
    index = model.random32()[10:0] & 11'h7FC;
    for (int slot = 0; slot < 8; slot++) begin
      do begin
        line = line_at(0, index | 11'(slot / 2), model.random_tag(), model.keys[0]);
      end while (insert_start(line) != 0);
      pool.push_back(line);
    end
  endtask

  task automatic test_random();
    logic [34:0] pool[$];
    random_keys();
    model.placement_valid = 1'b0;
    random_pool(pool, 720, 40);
    note($sformatf("case random: %0d lines, %0d of them crowded into 64 indexes a way", pool.size(), model.crowd_lines.size()));
    background_stop = 1'b0;
    background_done = 1'b0;
    fork
      background_registers();
    join_none

    note("random: both readies high");
    random_traffic(pool, 4000);
    note($sformatf("random: responses %0d, back-invalidations %0d, %0d lines tracked", responses_received, binvs_received,
                   model.tracked.num()));
    note("random: responses 60% ready, back-invalidations 40% ready");
    rsp_ready_percent = 60;
    binv_ready_percent = 40;
    random_traffic(pool, 4000);
    note($sformatf("random: responses %0d, back-invalidations %0d, %0d lines tracked", responses_received, binvs_received,
                   model.tracked.num()));
    background_stop = 1'b1;
    while (!background_done) begin
      @(posedge clk);
    end
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
    final_check("random, first keys");

    note("random: new keys after INIT");
    reinitialize("random");
    random_keys();
    model.placement_valid = 1'b0;
    random_pool(pool, 600, 40);
    rsp_ready_percent = 30;
    binv_ready_percent = 90;
    traffic_lookup_percent = 90;
    traffic_eviction_percent = 25;
    random_traffic(pool, 4000);
    note($sformatf("random: responses %0d, back-invalidations %0d, %0d lines tracked", responses_received, binvs_received,
                   model.tracked.num()));
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
  endtask

  // Constructed walks with a chosen candidate
  logic [34:0] walk_line;
  logic [34:0] walk_occupants[4];

  // Line at a candidate: a level-one occupant, or the occupant of a level-two position
  function automatic logic [34:0] candidate_line(int number);
    logic [12:0] where;
    if (number < 4) begin
      return walk_occupants[number];
    end
    where = model.line_position(model.candidate_other(number), walk_occupants[model.candidate_way(number)]);
    return model.occupant[where[12:11]][where[10:0]];
  endfunction

  task automatic empty_candidate(input int number, input string name);
    logic [12:0] where;
    where = model.line_position(model.candidate_other(number), walk_occupants[model.candidate_way(number)]);
    if (model.is_occupied(where)) begin
      void'(lookup(INVALIDATE, model.random_module(), candidate_line(number)));
      wait_quiet(name);
    end
  endtask

  // Build a neighbourhood in which candidate `chosen` is the cheapest: empty, or `chosen_sharers` under `base` elsewhere
  task automatic build_walk(input string name, input int chosen, input bit chosen_empty, input int base,
                            input int chosen_sharers, input int also_empty = -1);
    int occupant_sharers[4];
    logic [12:0] target;
    logic [34:0] target_line;
    bit placed;
    for (int attempt = 0; attempt < 8; attempt++) begin

      // Plan a neighbourhood apart from earlier ones
      placed = 1'b0;
      for (int search = 0; search < 20 && !placed; search++) begin
        model.clear_plan();
        walk_line = model.free_line();
        model.filler_sharers = base;
        for (int w = 0; w < WAYS; w++) begin
          occupant_sharers[w] = base;
          walk_occupants[w] = '0;
        end
        model.plan_neighbourhood(walk_line, walk_occupants, occupant_sharers);
        placed = model.claim_neighbourhood(walk_line, walk_occupants);
        if (chosen >= 4) begin
          target = model.line_position(model.candidate_other(chosen), walk_occupants[model.candidate_way(chosen)]);
          placed = placed && target != model.line_position(model.candidate_other(chosen), walk_line);
        end
      end
      if (!placed) begin
        fail($sformatf("%s: no neighbourhood found", name));
      end
      build_plan(name);

      // Make the chosen candidate the cheapest
      if (chosen_empty) begin
        empty_candidate(chosen, name);
      end else begin
        target_line = candidate_line(chosen);
        while (sharers(model.holders_of(target_line)) > chosen_sharers) begin
          evict(model.member_module(model.holders_of(target_line)), target_line);
          wait_quiet(name);
        end
      end
      if (also_empty >= 4) begin
        empty_candidate(also_empty, name);
      end
      drain(name);
      reserve_candidates();
      if (model.choose(walk_line) == chosen) begin
        return;
      end
      note($sformatf("%s: the rules choose candidate %0d here, building another neighbourhood", name, model.choose(walk_line)));
    end
    fail($sformatf("%s: no neighbourhood makes candidate %0d the choice", name, chosen));
  endtask

  // Keep the neighbourhood's lines out of later plans and random picks
  function automatic void reserve_candidates();
    model.reserved[walk_line] = 1'b1;
    foreach (walk_occupants[w]) begin
      model.reserved[walk_occupants[w]] = 1'b1;
    end
  endfunction

  // Occupy the first contexts with inserts of free lines, so that the next miss walks in another context
  int context_turn;

  function automatic void busy_contexts();
    logic [34:0] line;
    repeat (context_turn % walk_contexts) begin
      line = model.free_line();
      model.reserved[line] = 1'b1;
      void'(lookup(READ_SHARED, model.random_module(), line));
    end
    context_turn++;
  endfunction

  // Issue the walk's miss and check the predicted choice
  task automatic run_walk(input string name, input int chosen, input logic [4:0] module_id);
    longint unsigned id;
    busy_contexts();
    id = lookup(READ_SHARED, module_id, walk_line);
    void'(lookup(QUERY, module_id, walk_line));
    wait_lookup(id, name);
    check_walk(id, chosen, name);
  endtask

  function automatic void check_walk(longint unsigned id, int chosen, string name);
    if (!lookup_records[id].responded || lookup_records[id].walk_number != chosen) begin
      fail($sformatf("bench: %s predicted candidate %0d, built for %0d", name, lookup_records[id].walk_number, chosen));
    end
  endfunction

  task automatic walk_case(input string name, input int chosen, input bit chosen_empty, input int base = 2,
                           input int chosen_sharers = 1, input int also_empty = -1);
    note($sformatf("case %s: walk that takes candidate %0d, %s", name, chosen,
                   chosen_empty ? string'("an empty position") : $sformatf("%0d sharers against %0d", chosen_sharers, base)));
    build_walk(name, chosen, chosen_empty, base, chosen_sharers, also_empty);
    run_walk(name, chosen, model.random_module());
    drain(name);
  endtask

  // R3: eviction of the moved line or the victim while the walk is in progress
  task automatic walk_eviction_case(input string name, input int chosen, input bit chosen_empty, input bit evict_moved,
                                    input int delay, input int chosen_sharers = 2);
    logic [34:0] target;
    longint unsigned id;
    note($sformatf("case %s: walk to candidate %0d, notice of the %s %0d cycles after the miss", name, chosen,
                   evict_moved ? string'("moved line") : string'("victim"), delay));
    build_walk(name, chosen, chosen_empty, 3, chosen_sharers);
    target = evict_moved ? walk_occupants[model.candidate_way(chosen)] : candidate_line(chosen);
    busy_contexts();

    // A notice of the last sharer empties the chosen position, so the walk may choose again on what it reads
    if (chosen_sharers == 1) begin
      model.placement_valid = 1'b0;
    end
    id = lookup(READ_SHARED, model.random_module(), walk_line);
    while (!lookup_records[id].accepted) begin
      @(posedge clk);
    end
    cycles(delay);
    evict(model.member_module(model.holders_of(target)), target);
    void'(lookup(QUERY, model.random_module(), walk_line));
    void'(lookup(QUERY, model.random_module(), target));
    drain(name);
    if (chosen_sharers == 1) begin
      final_check(name);
      fresh_table(name);
    end else begin
      check_walk(id, chosen, name);
    end
  endtask

  // READ_UNIQUEs by new modules of the moved line or the victim, back to back through the walk; each leaves one sharer,
  // so the rules choose the same candidate wherever the walk sees them
  task automatic walk_lookup_case(input string name, input int chosen, input bit chosen_empty, input bit look_moved,
                                  input int delay);
    logic [34:0] target;
    longint unsigned id;
    note($sformatf("case %s: walk to candidate %0d in context %0d, READ_UNIQUEs of the %s from %0d cycles after the miss",
                   name, chosen, context_turn % walk_contexts, look_moved ? string'("moved line") : string'("victim"), delay));
    build_walk(name, chosen, chosen_empty, 3, 1);
    target = look_moved ? walk_occupants[model.candidate_way(chosen)] : candidate_line(chosen);
    busy_contexts();
    id = lookup(READ_SHARED, model.random_module(), walk_line);
    while (!lookup_records[id].accepted) begin
      @(posedge clk);
    end
    cycles(delay);
    repeat (8) begin
      void'(lookup(READ_UNIQUE, reader_for(target), target));
    end
    void'(lookup(QUERY, model.random_module(), walk_line));
    void'(lookup(QUERY, model.random_module(), target));
    drain(name);
    check_walk(id, chosen, name);
  endtask

  task automatic test_ordering();
    logic [34:0] line;
    logic [34:0] other;
    logic [34:0] lines[4];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [10:0] index;
    longint unsigned id;
    longint unsigned first_id;
    random_keys();

    // Every opcode hitting and missing
    note("case opcodes: every opcode hitting and missing");
    line = model.free_line();
    void'(lookup(QUERY, 5'd1, line));
    void'(lookup(INVALIDATE, 5'd1, line));
    void'(lookup(READ_SHARED, 5'd1, line));
    void'(lookup(QUERY, 5'd2, line));
    void'(lookup(READ_SHARED, 5'd2, line));
    void'(lookup(READ_SHARED, 5'd2, line));
    void'(lookup(READ_UNIQUE, 5'd3, line));
    void'(lookup(QUERY, 5'd4, line));
    void'(lookup(INVALIDATE, 5'd4, line));
    void'(lookup(QUERY, 5'd4, line));
    void'(lookup(READ_UNIQUE, 5'd5, line));
    void'(lookup(READ_UNIQUE, 5'd5, line));
    void'(lookup(QUERY, 5'd6, line));
    wait_quiet("opcodes");

    // R1 and R4: two modules read one untracked line back to back
    note("case R1: two modules read one untracked line back to back");
    note("case R4: the second read hits, one entry is counted, a later READ_UNIQUE sees both");
    drain("R4");
    reg_read(REG_VALID_COUNT, count_before);
    line = model.free_line();
    void'(lookup(READ_SHARED, 5'd1, line));
    id = lookup(READ_SHARED, 5'd2, line);
    wait_lookup(id, "R1");
    if (!lookup_records[id].hit || lookup_records[id].presence != 32'h2) begin
      fail("R1: second read did not hit with module 1");
    end
    drain("R4");
    reg_read(REG_VALID_COUNT, count_after);
    if (count_after != count_before + 1) begin
      fail($sformatf("R4: VALID_COUNT went from %0d to %0d for one line", count_before, count_after));
    end
    id = lookup(READ_UNIQUE, 5'd3, line);
    wait_lookup(id, "R4");

    // Same-line window: a miss, then an INVALIDATE of its line from 1 to 8 cycles later
    note("case window to M: a miss and an INVALIDATE of its line 1 to 8 cycles apart");
    for (int gap = 1; gap <= 8; gap++) begin
      line = model.free_line();
      id = lookup(READ_SHARED, 5'd1, line);
      while (!lookup_records[id].accepted) begin
        @(posedge clk);
      end
      cycles(gap - 1);
      void'(lookup(INVALIDATE, 5'd2, line));
      void'(lookup(QUERY, 5'd3, line));
      wait_quiet("window to M");
    end

    // R2: lookup, lookup and eviction of one line in consecutive cycles
    note("case R2: lookup, lookup and eviction notice of one line in consecutive cycles");
    line = model.free_line();
    allocate_and_wait(line, 5'd3);
    ordered_ports = 1'b1;
    void'(lookup(READ_SHARED, 5'd4, line));
    void'(lookup(READ_SHARED, 5'd5, line));
    evict(5'd3, line);
    ordered_ports = 1'b0;
    id = lookup(QUERY, 5'd6, line);
    wait_lookup(id, "R2");
    if (lookup_records[id].presence != 32'h30) begin
      fail("R2: line not left with modules 4 and 5");
    end

    // Same line, any opcodes, back to back
    note("case same line: bursts of one line with every opcode, back to back");
    for (int burst = 0; burst < 6; burst++) begin
      line = burst < 3 ? model.free_line() : model.held_lines[model.random_below(model.held_lines.size())];
      repeat (10) begin
        void'(lookup(model.random_opcode(), model.random_module(), line));
      end
    end
    wait_quiet("same line");

    // Lookup and eviction of one line, both orders, and in one cycle
    note("case lookup and eviction: notice then lookup in one cycle, lookup then notice");
    line = model.free_line();
    allocate_and_wait(line, 5'd7);
    void'(lookup(READ_SHARED, 5'd8, line));
    wait_quiet("lookup and eviction");
    ordered_ports = 1'b1;
    evict(5'd7, line);
    first_id = lookup(READ_SHARED, 5'd7, line);
    wait_quiet("lookup and eviction");
    note($sformatf("notice and lookup accepted %0s", lookup_records[first_id].accept_cycle == last_eviction_cycle ?
                   "in one cycle" : "in different cycles"));
    evict(5'd8, line);
    void'(lookup(QUERY, 5'd9, line));
    void'(lookup(READ_UNIQUE, 5'd9, line));
    wait_quiet("lookup and eviction");
    evict(5'd9, line);
    void'(lookup(QUERY, 5'd9, line));
    ordered_ports = 1'b0;
    wait_quiet("lookup and eviction");

    // Evictions
    note("case evictions: of one sharer, of the last sharer, of an untracked line, of a clear bit");
    line = model.free_line();
    allocate_and_wait(line, 5'd1);
    add_sharers(line, 3);
    wait_quiet("evictions");
    drain("evictions");
    reg_read(REG_VALID_COUNT, count_before);
    evict(5'd20, line);
    evict(model.member_module(model.holders_of(line)), line);
    wait_quiet("evictions");
    void'(lookup(QUERY, 5'd0, line));
    wait_quiet("evictions");
    evict(model.member_module(model.holders_of(line)), line);
    evict(5'd21, model.free_line());
    wait_quiet("evictions");
    evict(model.member_module(model.holders_of(line)), line);
    void'(lookup(QUERY, 5'd0, line));
    drain("evictions");
    reg_read(REG_VALID_COUNT, count_after);
    if (count_after != count_before - 1) begin
      fail($sformatf("evictions: VALID_COUNT went from %0d to %0d, expected one entry fewer", count_before, count_after));
    end

    // Same row and same position
    note("case same row: four lines of one row of way 0, allocated and updated back to back");
    index = model.random32()[10:0] & 11'h7FC;
    for (int slot = 0; slot < 4; slot++) begin
      do begin
        lines[slot] = line_at(0, index | 11'(slot), model.random_tag(), model.keys[0]);
      end while (model.line_in_use(lines[slot]) || model.is_occupied(model.line_position(0, lines[slot])) || insert_start(lines[slot]) != 0);
    end
    foreach (lines[slot]) begin
      void'(lookup(READ_SHARED, 5'd10, lines[slot]));
    end
    foreach (lines[slot]) begin
      void'(lookup(QUERY, 5'd10, lines[slot]));
    end
    wait_quiet("same row");
    for (int round = 0; round < 4; round++) begin
      foreach (lines[slot]) begin
        void'(lookup(READ_SHARED, 5'(11 + round), lines[slot]));
      end
    end
    foreach (lines[slot]) begin
      void'(lookup(slot % 2 == 0 ? READ_UNIQUE : INVALIDATE, 5'd16, lines[slot]));
    end
    foreach (lines[slot]) begin
      void'(lookup(QUERY, 5'd17, lines[slot]));
    end
    wait_quiet("same row");

    // Walks at a full neighbourhood: each candidate the cheapest, each level-two candidate empty
    model.claimed.delete();
    for (int number = 0; number < 16; number++) begin
      walk_case($sformatf("walk candidate %0d", number), number, 1'b0);
      if (number >= 4) begin
        walk_case($sformatf("walk candidate %0d empty", number), number, 1'b1);
      end
    end

    // Costs of eight sharers and more, and ties between empty candidates
    fresh_table("walk costs");
    walk_case("walk costs 8 against 9, candidate 0", 0, 1'b0, 9, 8);
    walk_case("walk costs 8 against 9, candidate 6", 6, 1'b0, 9, 8);
    walk_case("walk costs 8 against 9, candidate 11", 11, 1'b0, 9, 8);
    walk_case("walk costs 15 against 16, candidate 15", 15, 1'b0, 16, 15);
    walk_case("walk tie of empty candidates 5 and 14", 5, 1'b1, 2, 1, 14);
    walk_case("walk tie of empty candidates 10 and 13", 10, 1'b1, 2, 1, 13);

    // R3: notices of the moved line and of the victim between lock and commit
    fresh_table("R3");
    foreach (walk_delays[i]) begin
      walk_eviction_case($sformatf("R3 victim, delay %0d", walk_delays[i]), 0, 1'b0, 1'b0, walk_delays[i]);
      walk_eviction_case($sformatf("R3 moved line, delay %0d", walk_delays[i]), 4, 1'b1, 1'b1, walk_delays[i]);
      walk_eviction_case($sformatf("R3 victim of a move, delay %0d", walk_delays[i]), 9, 1'b0, 1'b0, walk_delays[i]);
    end

    // R3 with the last sharer's notice, which empties the chosen position under the walk
    foreach (walk_delays[i]) begin
      walk_eviction_case($sformatf("R3 victim emptied, delay %0d", walk_delays[i]), 0, 1'b0, 1'b0, walk_delays[i], 1);
    end

    // Lookups of the moved line and of the victim during the walk, in every context
    fresh_table("walk races");
    for (int walk = 0; walk < walk_contexts; walk++) begin
      foreach (race_delays[i]) begin
        context_turn = walk;
        walk_lookup_case($sformatf("walk race, level-one victim, delay %0d", race_delays[i]), 2, 1'b0, 1'b0, race_delays[i]);
        context_turn = walk;
        walk_lookup_case($sformatf("walk race, level-two victim, delay %0d", race_delays[i]), 9, 1'b0, 1'b0, race_delays[i]);
        context_turn = walk;
        walk_lookup_case($sformatf("walk race, moved line, delay %0d", race_delays[i]), 12, 1'b1, 1'b1, race_delays[i]);
      end
    end

    case_s1(1'b0);
    case_s1(1'b1);
    case_s2();
    case_s3();
    // Misses that meet at a position that a walk has locked as its victim's
    case_s4(1'b0, 1, 0);
    for (int way = 1; way < WAYS; way++) begin
      foreach (share_delays[i]) begin
        if (way == 2 || share_delays[i] == 18) begin
          case_s4(1'b1, way, share_delays[i]);
        end
      end
    end

    // Same position: lines that share a way-0 position, allocated back to back
    note("case same position: four lines sharing one way-0 position, back to back");
    line = model.free_line();
    void'(lookup(READ_SHARED, 5'd1, line));
    for (int i = 0; i < 3; i++) begin
      do begin
        other = line_at(0, way_index(0, line, model.keys[0]), model.random_tag(), model.keys[0]);
      end while (model.line_in_use(other));
      void'(lookup(READ_SHARED, 5'(2 + i), other));
      model.reserved[other] = 1'b1;
    end
    model.placement_valid = 1'b0;
    wait_quiet("same position");
  endtask

  // S1: a hit adds a sharer to an occupant while the miss waits in the allocation queue
  task automatic case_s1(input bit moved);
    string name;
    logic [34:0] busy;
    logic [34:0] o_line;
    longint unsigned id;
    int chosen;
    longint unsigned miss_id;
    name = moved ? string'("S1 moved") : string'("S1 victim");
    chosen = moved ? 4 : 0;
    note($sformatf("case %s: occupant O gains module 2 while the miss waits behind busy walks", name));
    build_walk(name, chosen, moved, 2, 1);
    o_line = walk_occupants[0];

    // Make O owned by module 1 alone
    while (model.holders_of(o_line) != 32'h2) begin
      if (!model.holders_of(o_line)[1]) begin
        void'(lookup(READ_SHARED, 5'd1, o_line));
      end else begin
        evict(model.member_module(model.holders_of(o_line) & ~32'h2), o_line);
      end
      wait_quiet(name);
    end
    drain(name);

    // Busy walks, then the miss, then module 2 reads O
    for (int i = 0; i < walk_contexts + 2; i++) begin
      busy = model.free_line();
      model.reserved[busy] = 1'b1;
      void'(lookup(READ_SHARED, model.random_module(), busy));
    end
    miss_id = lookup(READ_SHARED, 5'd7, walk_line);
    id = lookup(READ_SHARED, 5'd2, o_line);
    void'(lookup(QUERY, 5'd7, walk_line));
    drain(name);
    if (moved) begin
      id = lookup(READ_UNIQUE, 5'd3, o_line);
      wait_lookup(id, name);
      if (lookup_records[id].presence != 32'h6) begin
        fail($sformatf("%s: READ_UNIQUE of the moved line returned %08h, expected modules 1 and 2", name,
                       lookup_records[id].presence));
      end
    end else begin
      bit seen;
      seen = 1'b0;
      foreach (binv_log[i]) begin
        if (binv_log[i].addr == o_line) begin
          seen = 1'b1;
          if (binv_log[i].presence != 32'h6) begin
            fail($sformatf("%s: back-invalidation of O carries %08h, expected modules 1 and 2", name, binv_log[i].presence));
          end
        end
      end
      if (!seen) begin
        fail($sformatf("%s: O was not back-invalidated", name));
      end
    end
    check_walk(miss_id, chosen, name);
  endtask

  // S2: two misses whose candidates share a position, in consecutive cycles, at a full neighbourhood
  task automatic case_s2();
    logic [34:0] first;
    logic [34:0] second;
    logic [12:0] shared;
    int occupant_sharers[4];
    logic [34:0] occupants_first[4];
    logic [34:0] occupants_second[4];
    note("case S2: two misses that share their only free position, in consecutive cycles");
    model.clear_plan();
    model.filler_sharers = 1;
    first = model.free_line();
    shared = model.line_position(0, first);
    model.keep_empty[shared] = 1'b1;
    do begin
      second = line_at(0, shared[10:0], model.random_tag(), model.keys[0]);
    end while (model.line_in_use(second) || second == first);
    model.reserved[first] = 1'b1;
    model.reserved[second] = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      occupant_sharers[w] = 1;
      occupants_first[w] = '0;
      occupants_second[w] = '0;
    end
    model.plan_neighbourhood(first, occupants_first, occupant_sharers);
    model.plan_neighbourhood(second, occupants_second, occupant_sharers);
    build_plan("S2");
    model.placement_valid = 1'b0;
    void'(lookup(READ_SHARED, 5'd12, first));
    void'(lookup(READ_SHARED, 5'd13, second));
    void'(lookup(QUERY, 5'd12, first));
    void'(lookup(QUERY, 5'd13, second));
    drain("S2");
    final_check("S2");
    reinitialize("S2");
    random_keys();
  endtask

  // S4: a second miss meets the empty way-`shared_way` position that the first walk has chosen, either as its own
  // cheapest level-two candidate or as its own free position, `delay` cycles after the first miss
  task automatic case_s4(input bit own, input int shared_way, input int delay);
    string name;
    logic [34:0] new_lines[2];
    logic [34:0] moved[2];
    logic [12:0] shared;
    bit clear;
    name = own ? $sformatf("S4 own position in way %0d, delay %0d", shared_way, delay) : string'("S4 level two");
    note($sformatf("case %s: two misses meet at one empty way-%0d position that the first walk chooses as candidate %0d",
                   name, shared_way, 3 + shared_way));
    model.clear_plan();
    model.filler_sharers = 1;

    // Pick an empty position and the lines that sit at way 0 and hash to it
    do begin
      shared = model.position(shared_way, model.random32()[10:0]);
    end while (model.is_occupied(shared));
    model.keep_empty[shared] = 1'b1;
    for (int k = 0; k < (own ? 1 : 2); k++) begin
      do begin
        moved[k] = line_at(shared_way, shared[10:0], model.random_tag(), model.keys[shared_way]);
      end while (!model.line_fits(moved[k], 0) || (k == 1 && model.line_position(0, moved[1]) == model.line_position(0, moved[0])));
      model.plan_line(moved[k], 0, 1);
    end
    build_plan(name);

    // Find each new line, its four positions apart from the other's
    for (int k = 0; k < 2; k++) begin
      do begin
        if (k == 1 && own) begin
          new_lines[k] = line_at(shared_way, shared[10:0], model.random_tag(), model.keys[shared_way]);
        end else begin
          new_lines[k] = line_at(0, model.line_position(0, moved[k])[10:0], model.random_tag(), model.keys[0]);
        end
        clear = !model.line_in_use(new_lines[k]) && !model.covered_by_poison(new_lines[k]);
        for (int w = 0; w < WAYS; w++) begin
          if (!(k == 1 && own && w == shared_way)) begin
            clear = clear && !model.keep_empty.exists(model.line_position(w, new_lines[k]));
          end
          if (k == 1) begin
            for (int v = 0; v < WAYS; v++) begin
              clear = clear && model.line_position(w, new_lines[1]) != model.line_position(v, new_lines[0]);
            end
          end
        end
      end while (!clear);
      model.reserved[new_lines[k]] = 1'b1;
    end

    // Fill the other positions that the choices need: the first's level one and lower candidates, and the second's
    // positions that its insert tries before the shared one
    for (int w = 1; w < WAYS; w++) begin
      model.plan_fill(model.line_position(w, new_lines[0]));
    end
    for (int v = 1; v < shared_way; v++) begin
      model.plan_fill(model.line_position(v, moved[0]));
    end
    if (own) begin
      for (int rank = 0; rank < model.rank_of(new_lines[1], shared_way); rank++) begin
        model.plan_fill(model.line_position(model.way_at_rank(new_lines[1], rank), new_lines[1]));
      end
    end else begin
      for (int w = 1; w < WAYS; w++) begin
        model.plan_fill(model.line_position(w, new_lines[1]));
      end
    end
    build_plan(name);
    if (model.choose(new_lines[0]) != 3 + shared_way || model.is_occupied(shared)
        || (own ? (model.choose(new_lines[1]) != -1 || model.choice_way != shared_way) : model.choose(new_lines[1]) != 4)) begin
      fail($sformatf("bench: %s neighbourhoods do not lead both misses to the shared position", name));
    end
    model.keep_empty.delete();

    // Both walks want the shared position; only one may own it
    model.placement_valid = 1'b0;
    void'(lookup(READ_SHARED, 5'd14, new_lines[0]));
    cycles(delay);
    void'(lookup(READ_SHARED, 5'd15, new_lines[1]));
    void'(lookup(QUERY, 5'd14, new_lines[0]));
    void'(lookup(QUERY, 5'd15, new_lines[1]));
    drain(name);
    final_check(name);
    reinitialize(name);
    random_keys();
  endtask

  // S3: a back-invalidation must not overtake the response of the victim's own miss
  task automatic case_s3();
    logic [34:0] victim;
    int occupant_sharers[4];
    longint unsigned miss_id;
    longint unsigned query_id;
    longint unsigned new_id;
    longint unsigned binvs_before;
    longint unsigned binv_cycle;
    note("case S3: module 5 misses V with rsp_ready low, then a walk evicts V");
    model.clear_plan();
    model.filler_sharers = 1;
    walk_line = model.free_line();
    model.keep_empty[model.line_position(0, walk_line)] = 1'b1;
    model.reserved[walk_line] = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      occupant_sharers[w] = 1;
      walk_occupants[w] = '0;
    end

    // V fits the empty way-0 position; its other positions are filled
    do begin
      victim = line_at(0, model.line_position(0, walk_line)[10:0], model.random_tag(), model.keys[0]);
    end while (model.line_in_use(victim));
    model.reserved[victim] = 1'b1;
    model.plan_neighbourhood(walk_line, walk_occupants, occupant_sharers);
    walk_occupants[0] = victim;
    model.plan_level_two(victim, 0, walk_line);
    build_plan("S3");
    model.keep_empty.delete();

    // Hold responses, miss V, query V, then the miss that evicts V
    rsp_hold_low = 1'b1;
    cycles(4);
    binvs_before = binvs_received;
    miss_id = lookup(READ_SHARED, 5'd5, victim);
    query_id = lookup(QUERY, 5'd5, victim);
    new_id = lookup(READ_SHARED, 5'd6, walk_line);
    while (!lookup_records[new_id].accepted) begin
      @(posedge clk);
    end
    cycles(300);
    if (binvs_received != binvs_before) begin
      fail($sformatf("S3: back-invalidation of line %09h transferred while the responses of V waited", binv_log[binv_log.size() - 1].addr));
    end
    if (rsp_valid !== 1'b1) begin
      fail("S3: no response waiting while rsp_ready is low");
    end
    rsp_hold_low = 1'b0;
    drain("S3");
    binv_cycle = 0;
    foreach (binv_log[i]) begin
      if (binv_log[i].addr == victim && binv_log[i].transfer_cycle > lookup_records[miss_id].accept_cycle) begin
        binv_cycle = binv_log[i].transfer_cycle;
      end
    end
    if (binv_cycle == 0) begin
      fail("S3: V was not back-invalidated");
    end
    if (binv_cycle <= lookup_records[query_id].response_cycle) begin
      fail($sformatf("S3: back-invalidation of V at cycle %0d, before the response of its query at cycle %0d", binv_cycle,
                     lookup_records[query_id].response_cycle));
    end
    note($sformatf("S3: V's responses at cycles %0d and %0d, its back-invalidation at cycle %0d",
                   lookup_records[miss_id].response_cycle, lookup_records[query_id].response_cycle, binv_cycle));
    if (model.holders_of(victim) != 32'h0) begin
      fail("S3: module 5 still holds V");
    end
  endtask

  // Error injection, counters, the error log and poisoned entries (R6)
  task automatic clear_error_registers();
    reg_write(REG_CORRECTED, 32'h0);
    reg_write(REG_UNCORRECTABLE, 32'h0);
    reg_write(REG_ERROR_LOG, 32'h0);
    reg_expect(REG_CORRECTED, 32'h0, "clear");
    reg_expect(REG_UNCORRECTABLE, 32'h0, "clear");
    reg_expect(REG_ERROR_LOG, 32'h0, "clear");
    model.expected_corrected = 0;
    model.expected_uncorrectable = 0;
  endtask

  task automatic arm_injection(input logic [63:0] mask, input int kind, input bit read_back = 1'b1);
    reg_write(REG_INJECT_HI, mask[63:32]);
    reg_write(REG_INJECT_LO, mask[31:0]);
    reg_write(REG_INJECT_CTRL, 32'h1);
    if (read_back) begin
      reg_expect(REG_INJECT_CTRL, 32'h1, "armed");
    end
    model.inject_kind = kind;
  endtask

  task automatic expect_counters(input string context_text, input bit exact);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    drain(context_text);
    reg_read(REG_CORRECTED, corrected);
    reg_read(REG_UNCORRECTABLE, uncorrectable);
    note($sformatf("%s: CORRECTED %0d (%0d lookup reads), UNCORRECTABLE %0d (%0d lookup reads)", context_text, corrected,
                   model.expected_corrected, uncorrectable, model.expected_uncorrectable));
    if (exact ? (corrected != 32'(model.expected_corrected) || uncorrectable != 32'(model.expected_uncorrectable))
              : (corrected < 32'(model.expected_corrected) || uncorrectable < 32'(model.expected_uncorrectable))) begin
      fail($sformatf("%s: CORRECTED %0d UNCORRECTABLE %0d, expected %s%0d and %0d", context_text, corrected, uncorrectable,
                     exact ? string'("") : string'("at least "), model.expected_corrected, model.expected_uncorrectable));
    end
  endtask

  // A walk whose cheapest candidate is poisoned by an eviction's masked write chooses another
  task automatic poisoned_candidate_case(input int number);
    string name;
    logic [34:0] victim_line;
    logic [12:0] where;
    logic [63:0] mask;
    int low_bit;
    int chosen;
    name = $sformatf("R6 poisoned candidate %0d", number);
    note($sformatf("case %s: the cheapest level-two candidate is poisoned before the walk in context %0d", name,
                   context_turn % walk_contexts));
    build_walk(name, number, 1'b0, 3, 2);
    victim_line = candidate_line(number);
    where = model.position_of[victim_line];
    low_bit = (number * 5) % 57;
    mask = (64'h1 << low_bit) | (64'h1 << (low_bit + 7));
    arm_injection(mask, 2);
    ordered_ports = 1'b1;
    evict(model.member_module(model.holders_of(victim_line)), victim_line);
    void'(lookup(QUERY, model.random_module(), victim_line));
    ordered_ports = 1'b0;
    drain(name);
    if (!model.poisoned.exists(where)) begin
      fail($sformatf("bench: %s mask did not land on the candidate", name));
    end
    chosen = model.choose(walk_line);
    run_walk(name, chosen, model.random_module());
    note($sformatf("%s: the walk took candidate %0d", name, chosen));
    drain(name);
  endtask

  // Single-bit errors of every code bit, each read twice, in entries of all eight banks
  task automatic bank_errors();
    logic [34:0] targets[8];
    logic [12:0] where;
    logic [34:0] target_line;
    int bit_number;
    note("case correctable errors: each of the 64 code bits flipped in an entry of each of the eight banks");
    model.clear_plan();
    model.filler_sharers = 1;
    for (int bank = 0; bank < 8; bank++) begin
      do begin
        where = model.position(bank / 2, bank_index(1'(bank % 2), model.random32()[7:0], model.random32()[1:0]));
      end while (model.filled(where));
      targets[bank] = model.plan_at(where, 3);
    end
    build_plan("bank errors");
    clear_error_registers();
    for (bit_number = 0; bit_number < 64; bit_number++) begin

      // Write the mask words that change, then arm once for each bank
      if (bit_number == 0 || bit_number == 32) begin
        reg_write(REG_INJECT_HI, bit_number == 32 ? 32'h1 : 32'h0);
        reg_write(REG_INJECT_LO, bit_number == 0 ? 32'h1 : 32'h0);
      end else if (bit_number < 32) begin
        reg_write(REG_INJECT_LO, 32'h1 << bit_number);
      end else begin
        reg_write(REG_INJECT_HI, 32'h1 << (bit_number - 32));
      end
      for (int bank = 0; bank < 8; bank++) begin
        target_line = targets[bank];
        reg_write(REG_INJECT_CTRL, 32'h1);
        model.inject_kind = 1;

        // Flip the bit with a notice's write, read it, rewrite it with a new sharer, read it again
        ordered_ports = 1'b1;
        evict(model.member_module(model.holders_of(target_line)), target_line);
        void'(lookup(QUERY, model.random_module(), target_line));
        ordered_ports = 1'b0;
        wait_quiet("bank errors");
        void'(lookup(READ_SHARED, model.other_module(model.holders_of(target_line) | queued_notices(target_line)), target_line));
        void'(lookup(QUERY, model.random_module(), target_line));
        if (bit_number % 8 == bank) begin
          cycles(100);
          void'(lookup(QUERY, model.random_module(), target_line));
        end
        wait_quiet("bank errors");
        if (bit_number == 0 && bank == 0) begin
          reg_expect(REG_ERROR_LOG, {1'b1, 1'b0, 17'h0, model.position_of[target_line]}, "first corrected error");
        end
      end
    end
    expect_counters("every code bit", 1'b1);

    // Uncorrectable errors in all eight banks
    note("case uncorrectable errors: a double-bit mask on an entry of each bank");
    for (int bank = 0; bank < 8; bank++) begin
      arm_injection((64'h1 << (bank * 7)) | (64'h1 << (bank * 7 + 3)), 2);
      ordered_ports = 1'b1;
      evict(model.member_module(model.holders_of(targets[bank])), targets[bank]);
      void'(lookup(QUERY, model.random_module(), targets[bank]));
      ordered_ports = 1'b0;
      wait_quiet("bank errors");
    end
    expect_counters("uncorrectable in every bank", 1'b1);
    reinitialize("bank errors");
  endtask

  task automatic test_errors();
    logic [34:0] line;
    logic [34:0] sharing;
    logic [34:0] poisoned_line;
    logic [12:0] where;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint unsigned id;
    logic [12:0] target;
    logic [34:0] crossing;
    logic [34:0] second;
    random_keys();
    clear_error_registers();

    // Correctable error on an allocation
    note("case correctable on allocation: one flipped presence bit");
    line = model.free_line();
    arm_injection(64'h0000_0000_0000_0008, 1);
    allocate_and_wait(line, 5'd6);
    where = model.injected_position;
    reg_expect(REG_INJECT_CTRL, 32'h0, "ARM after the masked write");
    void'(lookup(QUERY, 5'd6, line));
    expect_counters("correctable, two reads", 1'b1);
    reg_expect(REG_ERROR_LOG, {1'b1, 1'b0, 17'h0, where}, "correctable");
    void'(lookup(READ_SHARED, 5'd7, line));
    void'(lookup(QUERY, 5'd7, line));
    expect_counters("correctable, written again", 1'b1);

    // Correctable error on an eviction's write
    note("case correctable on an eviction: one flipped tag bit");
    clear_error_registers();
    line = model.free_line();
    allocate_and_wait(line, 5'd1);
    add_sharers(line, 3);
    wait_quiet("eviction mask");
    arm_injection(64'h0000_0100_0000_0000, 1);
    evict(model.member_module(model.holders_of(line)), line);
    wait_quiet("eviction mask");
    drain("eviction mask");
    where = model.injected_position;
    reg_expect(REG_INJECT_CTRL, 32'h0, "ARM after the notice");
    void'(lookup(QUERY, 5'd0, line));
    drain("eviction mask");
    reg_expect(REG_ERROR_LOG, {1'b1, 1'b0, 17'h0, where}, "correctable after an eviction");
    reg_read(REG_CORRECTED, count_after);
    if (count_after == 0) begin
      fail("correctable after an eviction: CORRECTED is 0");
    end

    // Every code bit flipped in entries of all eight banks
    bank_errors();

    // R6: uncorrectable error on an allocation
    note("case R6: uncorrectable entry from a double-bit mask");
    clear_error_registers();
    poisoned_line = model.free_line();
    arm_injection(64'h0000_0300_0000_0000, 2);
    allocate_and_wait(poisoned_line, 5'd4);
    where = model.injected_position;
    expect_counters("uncorrectable, one read", 1'b1);
    reg_expect(REG_ERROR_LOG, {1'b1, 1'b1, 17'h0, where}, "uncorrectable");

    // A lookup that shares the position never allocates
    note("R6: a READ_SHARED of a line sharing the poisoned position");
    drain("R6");
    reg_read(REG_VALID_COUNT, count_before);
    do begin
      sharing = line_at(int'(where[12:11]), where[10:0], model.random_tag(), model.keys[where[12:11]]);
    end while (model.line_in_use(sharing));
    void'(lookup(READ_SHARED, 5'd9, sharing));
    void'(lookup(QUERY, 5'd9, sharing));
    drain("R6");
    reg_read(REG_VALID_COUNT, count_after);
    if (count_after != count_before) begin
      fail($sformatf("R6: VALID_COUNT went from %0d to %0d after a lookup of a poisoned position", count_before, count_after));
    end

    // An eviction notice leaves the poisoned entry
    note("R6: an eviction notice of the poisoned line");
    evict(5'd4, poisoned_line);
    void'(lookup(READ_UNIQUE, 5'd11, poisoned_line));
    wait_quiet("R6");

    // A walk whose cheapest-looking candidate is poisoned by an eviction's write
    note("R6: a walk over a level-two position poisoned by an eviction's masked write");
    build_walk("R6 walk", 7, 1'b0, 3, 2);
    crossing = walk_occupants[1];
    target = model.line_position(0, crossing);
    second = model.occupant[0][target[10:0]];
    clear_error_registers();
    arm_injection(64'h0000_0300_0000_0000, 2);
    evict(model.member_module(model.holders_of(second)), second);
    wait_quiet("R6 walk");
    drain("R6 walk");
    if (!model.poisoned.exists(target)) begin
      fail("bench: R6 walk mask did not land on the level-two position");
    end
    reg_expect(REG_INJECT_CTRL, 32'h0, "ARM after the notice");
    void'(lookup(QUERY, 5'd14, second));
    expect_counters("R6, poisoned by a notice", 1'b1);
    reg_expect(REG_ERROR_LOG, {1'b1, 1'b1, 17'h0, target}, "R6, poisoned by a notice");
    evict(model.member_module(model.holders_of(second)), second);
    busy_contexts();
    id = lookup(READ_SHARED, 5'd12, walk_line);
    void'(lookup(QUERY, 5'd12, walk_line));
    drain("R6 walk");
    check_walk(id, 0, "R6 walk");
    void'(lookup(READ_UNIQUE, 5'd13, poisoned_line));
    void'(lookup(READ_UNIQUE, 5'd13, second));
    void'(lookup(QUERY, 5'd13, sharing));
    void'(lookup(QUERY, 5'd13, crossing));
    expect_counters("R6, after the walk", 1'b0);
    reg_expect(REG_ERROR_LOG, {1'b1, 1'b1, 17'h0, target}, "R6, first error kept");


    // Counters clear on a write, and INIT removes the poisoned entry
    note("case error registers: write clears, INIT removes the poisoned entry");
    clear_error_registers();
    reinitialize("errors");
    id = lookup(QUERY, 5'd0, poisoned_line);
    wait_lookup(id, "after INIT");
    if (lookup_records[id].hit) begin
      fail("after INIT: the poisoned line still hits");
    end
    lane_clear_case();
    image_read_case();

    // R6: each level-two candidate poisoned in turn is passed over
    fresh_table("R6 poisoned candidates");
    for (int walk = 0; walk < walk_contexts; walk++) begin
      foreach (poison_candidates[i]) begin
        context_turn = walk;
        poisoned_candidate_case(poison_candidates[(i + walk) % 12]);
        if (i == 7) begin
          break;
        end
      end
    end
    reinitialize("R6 poisoned candidates");
    poisoned_level_one_case();
  endtask

  // Clearing writes of CORRECTED, UNCORRECTABLE and ERROR_LOG act only on the byte lanes that PSTRB selects. The first
  // error is logged at way 0, index 0x3BE, so that ERROR_LOG reads 0x800003BE.
  task automatic lane_clear_case();
    string name;
    logic [34:0] corrected_line;
    logic [34:0] poisoned_line;
    logic [12:0] corrected_at;
    logic [12:0] poisoned_at;
    logic [11:0] clearing[3] = '{REG_CORRECTED, REG_UNCORRECTABLE, REG_ERROR_LOG};
    logic [31:0] loaded[3] = '{32'h0000_010F, 32'h0000_010F, 32'h8000_03BE};
    logic [31:0] cleared[3] = '{32'h0000_0100, 32'h0000_0100, 32'h8000_0300};
    name = "lane clears";
    note("case error registers: clearing writes change only the byte lanes that PSTRB selects");

    // Place a line at way 0, index 0x3BE, and another at a way-0 index of its own
    model.clear_plan();
    corrected_at = model.position(0, 11'h3BE);
    corrected_line = model.plan_at(corrected_at, 3);
    do begin
      poisoned_at = model.position(0, model.random32()[10:0]);
    end while (model.filled(poisoned_at));
    poisoned_line = model.plan_at(poisoned_at, 3);
    build_plan(name);
    clear_error_registers();

    // Flip one code bit of the first entry with a notice's write, then read it 0x10F times
    arm_injection(64'h1 << model.random_below(64), 1);
    evict(model.member_module(model.holders_of(corrected_line)), corrected_line);
    wait_quiet(name);
    for (int i = 0; i < 'h10F; i++) begin
      void'(lookup(QUERY, model.random_module(), corrected_line));
    end
    wait_quiet(name);

    // Poison the second entry the same way and read it 0x10F times
    arm_injection(64'h0000_0300_0000_0000, 2);
    evict(model.member_module(model.holders_of(poisoned_line)), poisoned_line);
    wait_quiet(name);
    for (int i = 0; i < 'h10F; i++) begin
      void'(lookup(QUERY, model.random_module(), poisoned_line));
    end
    expect_counters(name, 1'b1);

    // Write each register with no lane, then with lane 0
    foreach (clearing[i]) begin
      reg_expect(clearing[i], loaded[i], $sformatf("%s, before any write", name));
      reg_write_strobe(clearing[i], 32'hFFFF_FFFF, 4'b0000);
      reg_expect(clearing[i], loaded[i], $sformatf("%s, after a write with PSTRB 0000", name));
      reg_write_strobe(clearing[i], 32'hFFFF_FFFF, 4'b0001);
      reg_expect(clearing[i], cleared[i], $sformatf("%s, after a write with PSTRB 0001", name));
    end

    // Clear the upper lanes; the log keeps VALID until lane 3 is written
    reg_write_strobe(REG_CORRECTED, 32'h0, 4'b1100);
    reg_expect(REG_CORRECTED, 32'h0000_0100, {name, ", CORRECTED after PSTRB 1100"});
    reg_write_strobe(REG_CORRECTED, 32'h0, 4'b0010);
    reg_expect(REG_CORRECTED, 32'h0, {name, ", CORRECTED after PSTRB 0010"});
    reg_write_strobe(REG_UNCORRECTABLE, 32'h0, 4'b1010);
    reg_expect(REG_UNCORRECTABLE, 32'h0, {name, ", UNCORRECTABLE after PSTRB 1010"});
    reg_write_strobe(REG_ERROR_LOG, 32'h0, 4'b0110);
    reg_expect(REG_ERROR_LOG, 32'h8000_0000, {name, ", ERROR_LOG after PSTRB 0110"});

    // A new error is logged only after VALID is cleared
    model.expected_corrected = 0;
    model.expected_uncorrectable = 0;
    void'(lookup(QUERY, model.random_module(), poisoned_line));
    expect_counters({name, ", VALID kept"}, 1'b1);
    reg_expect(REG_ERROR_LOG, 32'h8000_0000, {name, ", an error while VALID is kept"});
    reg_write_strobe(REG_ERROR_LOG, 32'h0, 4'b1000);
    reg_expect(REG_ERROR_LOG, 32'h0, {name, ", ERROR_LOG after PSTRB 1000"});
    void'(lookup(QUERY, model.random_module(), poisoned_line));
    void'(lookup(QUERY, model.random_module(), corrected_line));
    expect_counters({name, ", VALID cleared"}, 1'b1);
    reg_expect(REG_ERROR_LOG, {1'b1, 1'b1, 17'h0, poisoned_at}, {name, ", first error after VALID was cleared"});
    clear_error_registers();
  endtask

  // A read of an entry whose new sharer is still queued in the bank takes its code from the image queue. For each bank
  // and slot, two lines in different rows gain a sharer, queries of other lines keep the bank busy so that neither write
  // drains, and both lines are then read from the two queue entries. No read may report an error.
  task automatic image_read_case();
    string name;
    logic [34:0] lines[8][4][2];
    logic [34:0] filler;
    logic [12:0] where;
    logic [7:0] first_row;
    name = "image queue reads";
    note($sformatf("case %s: reads of writes held in each bank's image queue, counters exact", name));
    fresh_table(name);
    model.clear_plan();
    model.filler_sharers = 1;
    for (int bank = 0; bank < 8; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int pair = 0; pair < 2; pair++) begin
          do begin
            where = model.position(bank / 2, bank_index(1'(bank % 2), model.random32()[7:0], 2'(slot)));
          end while (model.filled(where) || (pair == 1 && where[9:2] == first_row));
          first_row = where[9:2];
          lines[bank][slot][pair] = model.plan_at(where, 1);
        end
      end
    end
    build_plan(name);
    clear_error_registers();

    // Write both lines, read six other lines of the bank, then read both lines
    for (int bank = 0; bank < 8; bank++) begin
      for (int slot = 0; slot < 4; slot++) begin
        for (int pair = 0; pair < 2; pair++) begin
          void'(lookup(READ_SHARED, model.other_module(model.holders_of(lines[bank][slot][pair])), lines[bank][slot][pair]));
        end
        for (int i = 0; i < 6; i++) begin
          do begin
            filler = model.free_line();
          end while (index_bank(model.line_position(bank / 2, filler)[10:0]) != 1'(bank % 2));
          void'(lookup(QUERY, model.random_module(), filler));
        end
        for (int pair = 0; pair < 2; pair++) begin
          void'(lookup(QUERY, model.random_module(), lines[bank][slot][pair]));
        end
        wait_quiet(name);
      end
    end
    expect_counters(name, 1'b1);
    reg_expect(REG_ERROR_LOG, 32'h0, name);
  endtask

  // R6: a notice poisons a level-one position after the miss has read it and before the walk reads it again under its
  // locks. The walk must end without a write. A long walk holds context 0, so the miss walks in context 1.
  task automatic poisoned_level_one_case();
    string name;
    logic [34:0] busy_line;
    logic [34:0] o_line;
    logic [12:0] where;
    longint unsigned busy_id;
    longint unsigned miss_id;
    longint unsigned notices_before;
    name = "R6 poisoned level one";
    note($sformatf("case %s: a notice poisons the way-1 occupant between the miss's read and its walk", name));
    fresh_table(name);
    build_walk({name, ", long walk"}, 12, 1'b1, 2, 1);
    busy_line = walk_line;
    build_walk(name, 1, 1'b0, 3, 2);
    o_line = walk_occupants[1];
    where = model.position_of[o_line];
    arm_injection(64'h1400_0000_0000_0000, 2);
    model.placement_valid = 1'b0;

    // The long walk's miss, then the notice behind it, then the miss of the new line
    busy_id = lookup(READ_SHARED, model.random_module(), busy_line);
    while (!lookup_records[busy_id].accepted) begin
      @(posedge clk);
    end
    notices_before = evictions_accepted;
    evict(model.member_module(model.holders_of(o_line)), o_line);
    while (evictions_accepted == notices_before) begin
      @(posedge clk);
    end
    cycles(2);
    miss_id = lookup(READ_SHARED, model.random_module(), walk_line);
    wait_lookup(miss_id, name);
    if (lookup_records[miss_id].hit) begin
      fail($sformatf("bench: %s: the notice's write came before the miss read the position", name));
    end

    // The notice is older than any later request of the occupant, so apply it now
    model.apply_leading_notices(o_line);
    if (!model.poisoned.exists(where)) begin
      fail($sformatf("bench: %s: the mask did not land on the way-1 occupant", name));
    end
    void'(lookup(QUERY, model.random_module(), o_line));
    void'(lookup(QUERY, model.random_module(), walk_line));
    drain(name);
    void'(lookup(QUERY, model.random_module(), o_line));
    void'(lookup(QUERY, model.random_module(), busy_line));
    drain(name);
    reinitialize(name);
  endtask

  // Register block: wait states, PSLVERR cases, keys (R5), strobes and reserved bits
  task automatic test_apb();
    logic [31:0] data;
    logic [34:0] line;
    bit error;
    bit completed;
    longint unsigned id;
    longint unsigned mark;
    logic [11:0] unmapped[6] = '{12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    note("case registers: reset values");
    check_reset_values("reset values");
    reg_expect(REG_CONFIG, 32'(walk_contexts), "CONFIG");

    // Strobes and reserved bits
    note("case strobes and reserved bits");
    reg_write(REG_INJECT_LO, 32'hFFFF_FFFF);
    reg_write_strobe(REG_INJECT_LO, 32'h1234_5678, 4'b0101);
    reg_expect(REG_INJECT_LO, 32'hFF34_FF78, "INJECT_LO strobes 0101");
    reg_write(REG_INJECT_HI, 32'h0);
    reg_write_strobe(REG_INJECT_HI, 32'hA5A5_5A5A, 4'b1010);
    reg_expect(REG_INJECT_HI, 32'hA500_5A00, "INJECT_HI strobes 1010");
    reg_write_strobe(REG_CTRL, 32'h0, 4'b0000);
    reg_expect(REG_CTRL, 32'h1, "CTRL with no strobe");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'h1, "CTRL reserved bits");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_KEY0 + 12'h00C, 32'hFFFF_FFFF);
    reg_expect(REG_KEY0 + 12'h00C, 32'h7FF, "KEY3 reserved bits");
    reg_write_strobe(REG_KEY0 + 12'h00C, 32'h0000_0000, 4'b0001);
    reg_expect(REG_KEY0 + 12'h00C, 32'h700, "KEY3 strobe 0001");
    reg_write_strobe(REG_KEY0 + 12'h00C, 32'h0000_0000, 4'b0010);
    reg_expect(REG_KEY0 + 12'h00C, 32'h000, "KEY3 strobe 0010");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_INJECT_LO, 32'h0);
    reg_write(REG_INJECT_HI, 32'h0);
    reg_write(REG_INJECT_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_INJECT_CTRL, 32'h1, "INJECT_CTRL reserved bits");
    line = model.free_line();
    model.inject_kind = 0;
    allocate_and_wait(line, 5'd3);
    reg_expect(REG_INJECT_CTRL, 32'h0, "ARM after an allocation with a zero mask");
    reg_expect(REG_STATUS, 32'h1, "STATUS with one entry");

    // Unmapped addresses end with PSLVERR, and writes of read-only registers are ignored without one
    note("case PSLVERR: unmapped addresses, and writes of read-only registers ignored");
    reg_write(REG_INJECT_LO, 32'h0BAD_F00D);
    foreach (unmapped[i]) begin
      reg_read_error(unmapped[i], "unmapped");
      reg_write_error(unmapped[i], 32'hFFFF_FFFF, "unmapped");
    end
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_VALID_COUNT, 32'h0);
    reg_write(REG_CONFIG, 32'h0);
    reg_expect(REG_INJECT_LO, 32'h0BAD_F00D, "after refused writes");
    reg_expect(REG_CONFIG, 32'(walk_contexts), "after refused writes");
    reg_expect(REG_VALID_COUNT, 32'h1, "after refused writes");
    reg_expect(REG_CTRL, 32'h1, "after refused writes");

    // Keys and INIT are refused while enabled
    note("case PSLVERR: key write and INIT while enabled");
    reg_write_error(REG_KEY0, 32'h123, "KEY0 while enabled");
    reg_write_error(REG_CTRL, 32'h3, "INIT while enabled");
    reg_expect(REG_KEY0, 32'h0, "KEY0 after a refused write");
    reg_expect(REG_VALID_COUNT, 32'h1, "after a refused INIT");
    id = lookup(QUERY, 5'd0, line);
    wait_lookup(id, "after a refused INIT");

    // Keys and INIT are refused while not idle
    note("case PSLVERR: key write and INIT while disabled but not idle");
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 6; i++) begin
      void'(lookup(QUERY, 5'd1, model.free_line()));
    end
    while (lookup_queue.size() != 0 || lkp_valid) begin
      @(posedge clk);
    end
    cycles(20);
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_STATUS, data);
    if (data[0]) begin
      fail("STATUS.IDLE is 1 with responses waiting");
    end
    reg_write_error(REG_KEY0 + 12'h004, 32'h055, "KEY1 while not idle");
    reg_write_error(REG_CTRL, 32'h2, "INIT while not idle");
    rsp_hold_low = 1'b0;
    wait_idle("not idle");

    // R5: key write on a non-empty, disabled, idle slice
    note("case R5: key write on a non-empty slice is refused; after disable, drain and INIT it is accepted");
    reg_write_error(REG_KEY0 + 12'h004, 32'h055, "R5 KEY1 on a non-empty slice");
    reg_expect(REG_KEY0 + 12'h004, 32'h0, "R5 KEY1 unchanged");
    reg_expect(REG_VALID_COUNT, 32'h1, "R5 entries kept");
    reg_write(REG_CTRL, 32'h2);
    reg_read_error(REG_STATUS, "access during initialization");
    begin
      int refused;
      wait_registers("R5 INIT", refused);
    end
    reg_expect(REG_VALID_COUNT, 32'h0, "R5 after INIT");
    reg_write(REG_KEY0 + 12'h004, 32'h055);
    reg_expect(REG_KEY0 + 12'h004, 32'h055, "R5 KEY1 accepted");
    model.model_clear();
    model.placement_valid = 1'b1;
    model.keys[1] = 11'h055;
    reg_write(REG_CTRL, 32'h1);

    // Disabled ports take nothing, accepted requests complete
    note("case ENABLE: a disabled slice takes no request and finishes those it took");
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 24; i++) begin
      void'(lookup(READ_SHARED, model.random_module(), model.free_line()));
    end
    mark = lookups_accepted;
    while (lkp_ready === 1'b1 || lookups_accepted == mark) begin
      @(posedge clk);
    end
    reg_write(REG_CTRL, 32'h0);
    mark = lookups_accepted;
    rsp_hold_low = 1'b0;
    cycles(300);
    if (lookups_accepted != mark || lkp_ready !== 1'b0 || evt_ready !== 1'b0) begin
      fail("ENABLE 0: the slice took requests");
    end
    if (pending_lookups.size() != 0) begin
      fail("ENABLE 0: accepted lookups did not complete");
    end
    reg_write(REG_CTRL, 32'h1);
    wait_quiet("ENABLE");

    // Access during core reset and during initialization
    note("case PSLVERR: accesses during core reset and initialization");
    begin_core_reset();
    repeat (2) @(posedge pclk);
    reg_read_error(REG_STATUS, "read during core reset");
    reg_write_error(REG_INJECT_LO, 32'h1111_1111, "write during core reset");
    hold_core_reset(48, 4);
    end_core_reset();
    apb_transfer(1'b0, REG_CTRL, '0, 4'h0, 1'b1, data, error, completed);
    if (!completed || !error) begin
      fail("read in the first pclk cycle after rst_n rose did not end with PSLVERR");
    end
    begin
      int refused;
      wait_registers("after core reset", refused);
      note($sformatf("%0d accesses refused during initialization", refused));
    end
    check_reset_values("after core reset");

    // R9: an access in the first pclk cycle after presetn rises
    note("case R9: APB access in the first pclk cycle after presetn rises");
    reg_write(REG_INJECT_LO, 32'h2222_2222);
    begin_apb_reset();
    end_apb_reset(4);
    apb_transfer(1'b0, REG_INJECT_LO, '0, 4'h0, 1'b1, data, error, completed);
    if (!completed || error || data != 32'h2222_2222) begin
      fail($sformatf("R9: first access after presetn: completed %b error %b data %08h", completed, error, data));
    end
    reg_write(REG_INJECT_LO, 32'h0);

    note($sformatf("APB: %0d to %0d wait states on accepted accesses", apb_min_waits, apb_max_waits));
    if (apb_min_waits < 1) begin
      fail("APB: an accepted register access had no wait state");
    end
  endtask

  // Back-pressure on both result ports, full queues and R7
  task automatic test_backpressure();
    logic [34:0] pool[$];
    logic [34:0] lines[$];
    logic [34:0] victims[4];
    logic [34:0] misses[4];
    logic [34:0] line;
    logic [4:0] module_id;
    longint unsigned victim_lookup;
    longint unsigned binvs_before;
    longint unsigned mark;
    longint unsigned binv_cycle;
    int offered;
    logic [34:0] walk_misses[2];
    logic [34:0] held_line;
    logic [34:0] queries[8];
    longint unsigned walk_lookup;
    longint unsigned aged_lookups[3];
    random_keys();

    // R7: back-invalidations held across commits with a lookup of a victim waiting
    note("case R7: binv_ready low across four commits, a lookup of the first victim waits, then release");
    model.claimed.delete();
    for (int i = 0; i < 4; i++) begin
      build_walk($sformatf("R7 neighbourhood %0d", i), 0, 1'b0, 2, 1);
      misses[i] = walk_line;
      victims[i] = walk_occupants[0];
    end
    binv_hold_low = 1'b1;
    binvs_before = binvs_received;
    for (int i = 0; i < 4; i++) begin
      void'(lookup(READ_SHARED, 5'(20 + i), misses[i]));
    end
    cycles(200);
    victim_lookup = lookup(READ_SHARED, 5'd9, victims[0]);
    for (int i = 0; i < 6; i++) begin
      void'(lookup(READ_SHARED, model.random_module(), model.free_line()));
    end
    cycles(400);
    if (binvs_received != binvs_before) begin
      fail("R7: a back-invalidation transferred while binv_ready was low");
    end
    if (lookup_records[victim_lookup].responded) begin
      fail("R7: the lookup of a victim answered before its back-invalidation");
    end
    if (lkp_ready !== 1'b0) begin
      fail("R7: lkp_ready still high behind a lookup of a locked victim");
    end
    note($sformatf("R7: binv_valid %b, lkp_ready %b after 400 cycles", binv_valid, lkp_ready));
    binv_hold_low = 1'b0;
    drain("R7");
    binv_cycle = 0;
    foreach (binv_log[i]) begin
      if (binv_log[i].addr == victims[0]) begin
        binv_cycle = binv_log[i].transfer_cycle;
      end
    end
    if (binv_cycle == 0 || binv_cycle >= lookup_records[victim_lookup].response_cycle) begin
      fail("R7: the victim's lookup did not answer after its back-invalidation");
    end
    if (model.expected_victims.size() != 0) begin
      fail("R7: a predicted back-invalidation did not arrive");
    end

    // Aged notice in the ring
    note("case aged notice in the ring: a notice in each ring slot while 200 lookups pass, then queries of their lines");
    for (int i = 0; i < 2; i++) begin
      build_walk($sformatf("aged notice neighbourhood %0d", i), 0, 1'b0, 2, 1);
      walk_misses[i] = walk_line;
      held_line = walk_occupants[1];
    end

    // Lock the first walk's victim, then stop the second walk at its choice with its positions locked. A victim's lock
    // holds lookups but not the engine, which holds only on locked positions, and those of the first walk are free again.
    binv_hold_low = 1'b1;
    walk_lookup = lookup(READ_SHARED, model.random_module(), walk_misses[0]);
    wait_lookup(walk_lookup, "aged notice in the ring");
    cycles(100);
    walk_lookup = lookup(READ_SHARED, model.random_module(), walk_misses[1]);
    wait_lookup(walk_lookup, "aged notice in the ring");
    cycles(100);

    // Fill the engine with a notice at a locked position, the queue head with a second and the ring with three more.
    // The ring's pointers carry over from earlier traffic, so every slot takes a notice.
    mark = evictions_accepted;
    evict(model.member_module(model.holders_of(held_line)), held_line);
    evict(model.member_module(model.holders_of(misses[3])), misses[3]);
    for (int i = 0; i < 3; i++) begin
      evict(model.member_module(model.holders_of(misses[i])), misses[i]);
    end
    while (evictions_accepted < mark + 5) begin
      @(posedge clk);
    end

    // Pass 200 queries of other lines, so that the ring notices' mark is more than 128 lookups older than the last queries
    foreach (queries[i]) begin
      queries[i] = model.free_line();
    end
    for (int i = 0; i < 200; i++) begin
      void'(lookup(QUERY, model.random_module(), queries[i % 8]));
    end
    foreach (aged_lookups[i]) begin
      aged_lookups[i] = lookup(QUERY, model.random_module(), misses[i]);
    end
    while (!lookup_records[aged_lookups[0]].accepted) begin
      @(posedge clk);
    end
    cycles(100);
    foreach (aged_lookups[i]) begin
      if (lookup_records[aged_lookups[i]].responded) begin
        fail($sformatf("aged notice in the ring: %s answered while an older notice of its line was queued",
                       describe(aged_lookups[i])));
      end
    end
    note($sformatf("aged notice in the ring: %s waits behind its notice", describe(aged_lookups[0])));
    binv_hold_low = 1'b0;
    drain("aged notice in the ring");

    // Response queue full
    note("case response queue full: rsp_ready low, lookups stop, nothing is lost");
    model.placement_valid = 1'b0;
    random_pool(pool, 300, 40);
    rsp_hold_low = 1'b1;
    mark = lookups_accepted;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      random_requests(pool);
    end
    if (lkp_ready !== 1'b0) begin
      fail("response queue full: lkp_ready still high after 400 cycles with rsp_ready low");
    end
    note($sformatf("rsp_ready low: %0d lookups accepted before lkp_ready fell", lookups_accepted - mark));
    rsp_hold_low = 1'b0;
    wait_quiet("response queue full");

    // Random readies on both ports
    note("case back-pressure: random readies, responses 50% and back-invalidations 30%");
    rsp_ready_percent = 50;
    binv_ready_percent = 30;
    traffic_lookup_percent = 90;
    random_traffic(pool, 3000);
    note("back-pressure: both readies low for 300 cycles, then released");
    rsp_hold_low = 1'b1;
    binv_hold_low = 1'b1;
    random_traffic(pool, 300);
    rsp_hold_low = 1'b0;
    binv_hold_low = 1'b0;
    random_traffic(pool, 1000);
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
    drain("back-pressure");

    // Eviction queue full: notices every cycle, lookups go on
    note("case eviction queue full: a notice offered every cycle, lookups go on");
    mark = lookups_while_evt_full;
    offered = 0;
    for (int i = 0; i < 600; i++) begin
      @(posedge clk);
      if (eviction_queue.size() < 2 && model.pick_held(line, module_id)) begin
        evict(module_id, line);
        offered++;
      end
      if (lookup_queue.size() < 2) begin
        void'(lookup(QUERY, model.random_module(), pool[model.random_below(pool.size())]));
      end
    end
    note($sformatf("eviction queue full: %0d notices offered, %0d lookups accepted while evt_ready was low", offered,
                   lookups_while_evt_full - mark));
    if (lookups_while_evt_full == mark) begin
      fail("eviction queue full: no lookup was accepted while evt_ready was low");
    end
  endtask

  // R11: hit updates that all fall in one bank, for each of the eight banks in turn
  task automatic test_onebank();
    logic [34:0] lines[$];
    logic [34:0] hot_lines[$];
    logic [34:0] line;
    longint unsigned start_lookups;
    longint unsigned start_cycle;
    real rate;
    real lowest;
    int bank;
    note("case R11: crowded lines allocated one at a time, then hit updates to one bank at a time");
    lowest = 1.0;
    for (int half = 0; half < 2; half++) begin
      if (half == 0) begin
        model.make_crowd(240);
      end else begin
        reinitialize("R11");
        model.make_crowd(240, 1'b1, 5'h10);
      end

      // Allocate one line at a time, so that the rules give every position and victim
      foreach (model.crowd_lines[i]) begin
        allocate_and_wait(model.crowd_lines[i], model.random_module());
      end
      drain("R11 fill");
      note($sformatf("R11: %0d crowded lines tracked after %0d allocations and %0d back-invalidations", model.tracked.num(),
                     model.crowd_lines.size(), binvs_received));

      // Offer a hit that changes its entry every cycle, all in one way's bank
      for (int way = 0; way < WAYS; way++) begin
        lines.delete();
        foreach (model.position_of[tracked_line]) begin
          if (int'(model.position_of[tracked_line][12:11]) == way && model.tracked.exists(tracked_line)) begin
            lines.push_back(tracked_line);
          end
        end
        bank = 2 * way + int'(index_bank(model.position_of[lines[0]][10:0]));
        for (int i = lines.size() - 1; i >= 0; i--) begin
          if (2 * way + int'(index_bank(model.position_of[lines[i]][10:0])) != bank) begin
            lines.delete(i);
          end
        end
        if (lines.size() < 8) begin
          fail($sformatf("R11: only %0d crowded lines in bank %0d", lines.size(), bank));
        end
        start_lookups = lookups_accepted;
        start_cycle = cycle;
        while (cycle < start_cycle + 1500) begin
          @(posedge clk);
          if (lookup_queue.size() < 2) begin
            line = lines[model.random_below(lines.size())];
            if ((model.holders_of(line) | pending_reads(line)) == 32'hFFFF_FFFF) begin
              void'(lookup(READ_UNIQUE, model.random_module(), line));
            end else begin
              void'(lookup(READ_SHARED, model.other_module(model.holders_of(line) | pending_reads(line)), line));
            end
          end
        end
        rate = real'(lookups_accepted - start_lookups) / 1500.0;
        if (rate < lowest) begin
          lowest = rate;
        end
        note($sformatf("R11: bank %0d (way %0d), %0d lines: %0.3f lookups per cycle", bank, way, lines.size(), rate));

        // Then hit updates over three rows only, more rows than the image queue holds
        hot_lines.delete();
        foreach (lines[i]) begin
          if (model.position_of[lines[i]][9:2] == model.position_of[lines[0]][9:2]
              || model.position_of[lines[i]][9:2] == model.position_of[lines[lines.size() / 2]][9:2]
              || model.position_of[lines[i]][9:2] == model.position_of[lines[lines.size() - 1]][9:2]) begin
            hot_lines.push_back(lines[i]);
          end
        end
        start_cycle = cycle;
        while (cycle < start_cycle + 800) begin
          @(posedge clk);
          if (lookup_queue.size() < 2) begin
            line = hot_lines[model.random_below(hot_lines.size())];
            if ((model.holders_of(line) | pending_reads(line)) == 32'hFFFF_FFFF) begin
              void'(lookup(READ_UNIQUE, model.random_module(), line));
            end else begin
              void'(lookup(READ_SHARED, model.other_module(model.holders_of(line) | pending_reads(line)), line));
            end
          end
        end
        drain("R11");
      end
    end
    note($sformatf("R11: lowest rate %0.3f lookups per cycle with every hit update in one bank, the bound is 0.33", lowest));
    if (lowest < 0.33) begin
      fail($sformatf("R11: %0.3f lookups per cycle with every hit update in one bank, under 0.33", lowest));
    end
    reinitialize("R11");
    for (bank = 0; bank < 8; bank++) begin
      image_rows_case(bank);
    end
    held_bank_case();
  endtask

  // Full neighbourhood whose way-1 reads fall in chosen banks, then empty the listed candidates. way_one_bank[1] is the
  // bank bit (0 for bank 2, 1 for bank 3) of the new line's own way-1 position, way_one_bank[w] that of occupant w's
  // way-1 position, and -1 allows either.
  task automatic build_way_one_banks(input string name, input int way_one_bank[4], input int empties[$]);
    int occupant_sharers[4];
    logic [10:0] own_index;
    logic [10:0] index;
    bit placed;
    placed = 1'b0;
    for (int attempt = 0; attempt < 400 && !placed; attempt++) begin
      model.clear_plan();
      model.filler_sharers = 1;
      do begin
        walk_line = model.free_line();
        own_index = way_index(1, walk_line, model.keys[1]);
      end while (way_one_bank[1] >= 0 && int'(index_bank(own_index)) != way_one_bank[1]);
      for (int w = 0; w < WAYS; w++) begin
        occupant_sharers[w] = 1;
        walk_occupants[w] = '0;
      end
      model.plan_neighbourhood(walk_line, walk_occupants, occupant_sharers);
      placed = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        if (w != 1) begin
          index = way_index(1, walk_occupants[w], model.keys[1]);
          placed = placed && index != own_index && (way_one_bank[w] < 0 || int'(index_bank(index)) == way_one_bank[w]);
        end
      end
      placed = placed && model.claim_neighbourhood(walk_line, walk_occupants);
    end
    if (!placed) begin
      fail($sformatf("%s: no neighbourhood with its way-1 reads in the chosen banks", name));
    end
    build_plan(name);
    foreach (empties[i]) begin
      empty_candidate(empties[i], name);
    end
    drain(name);
    reserve_candidates();
  endtask

  // A free line whose way-1 position has the given bank bit, kept out of later picks
  function automatic logic [34:0] way_one_line(int bank);
    logic [34:0] line;
    do begin
      line = model.free_line();
    end while (int'(index_bank(way_index(1, line, model.keys[1]))) != bank);
    model.reserved[line] = 1'b1;
    return line;
  endfunction

  // Lookups win their bank, so a query a cycle with its way-1 position in bank 2 holds background reads there until one
  // has waited long enough for stage H to leave a free cycle
  function automatic void hold_bank_two(int count);
    repeat (count) begin
      void'(lookup(QUERY, model.random_module(), way_one_line(0)));
    end
  endfunction

  // A walk that chooses early while bank 2 is held. Walk 0 waits on four reads in bank 2. A notice of an untracked
  // line with its way-1 position in bank 2 puts the engine's read into the last slot of the bank's request FIFO,
  // ahead of walk 0's read of candidate 14, so the round robin gives walk 0 the credit of the first starvation gap.
  // Walk 1 takes a miss whose candidate 4 is free in bank 3 and whose candidate 14 is free in bank 2, chooses
  // candidate 4 while its read of candidate 14 still waits, and commits. The credit of the next gap comes back in the
  // cycle in which walk 1 takes the next miss. Every choice must follow the replacement rules and every victim must be
  // back-invalidated.
  task automatic held_bank_case();
    string name;
    logic [34:0] stuck_line;
    logic [34:0] early_line;
    logic [34:0] next_line;
    logic [34:0] notice_line;
    longint unsigned early_id;
    int banks[4];
    int empties[$];
    name = "held bank";
    note($sformatf("case %s: walk 1 chooses early with a read of bank 2 waiting, then takes the next miss", name));
    fresh_table(name);

    // Walk 0 with its own way-1 position and its three way-1 candidates in bank 2
    banks = '{0, 0, 0, 0};
    empties.delete();
    build_way_one_banks({name, ", walk 0"}, banks, empties);
    stuck_line = walk_line;

    // Walk 1 with candidates 4 and 14 free, 4 in bank 3 and 14 in bank 2
    banks = '{1, 1, 1, 0};
    empties = '{4, 14};
    build_way_one_banks({name, ", early choice"}, banks, empties);
    early_line = walk_line;
    if (model.choose(early_line) != 4) begin
      fail($sformatf("bench: %s: the rules choose candidate %0d, built for 4", name, model.choose(early_line)));
    end

    // Next miss with every candidate occupied and its own way-1 position in bank 2
    banks = '{-1, 0, -1, -1};
    empties.delete();
    build_way_one_banks({name, ", next miss"}, banks, empties);
    next_line = walk_line;
    notice_line = way_one_line(0);

    // One lookup a cycle. Apart from the gaps, bank 2 is free only at the early miss, before any read waits there. The
    // notice is offered once the early miss is accepted, and the next miss reaches walk 1 with the second gap's credit.
    hold_bank_two(2);
    void'(lookup(READ_SHARED, model.random_module(), stuck_line));
    hold_bank_two(4);
    early_id = lookup(READ_SHARED, model.random_module(), early_line);
    ordered_ports = 1'b1;
    evict(model.random_module(), notice_line);
    ordered_ports = 1'b0;
    hold_bank_two(36);
    void'(lookup(READ_SHARED, model.random_module(), next_line));
    hold_bank_two(26);
    drain(name);
    check_walk(early_id, 4, name);
    void'(lookup(QUERY, model.random_module(), next_line));
    drain(name);
  endtask

  // Give every line of a list at least a number of sharers
  task automatic add_sharers_all(ref logic [34:0] lines[$], input int total);
    foreach (lines[i]) begin
      if (sharers(model.holders_of(lines[i])) < total) begin
        add_sharers(lines[i], total);
      end
    end
    wait_quiet("add sharers");
    model.pending_sharer_mask.delete();
  endtask

  // Hit updates and notices over every slot of three rows of one bank, so that the image queue's two entries
  // turn over while way-buffer writes without an image wait for their refresh reads
  task automatic image_rows_case(input int bank);
    logic [34:0] lines[$];
    logic [34:0] line;
    logic [31:0] free_holders;
    logic [7:0] rows[3];
    logic [34:0] row_lines[3][4];
    bit row_planned[3][4];
    logic [12:0] where;
    string name;
    name = $sformatf("image rows, bank %0d", bank);
    note($sformatf("case %s: hit updates and notices over all slots of three rows", name));
    model.clear_plan();
    model.filler_sharers = 1;
    for (int r = 0; r < 3; r++) begin
      do begin
        rows[r] = model.random32()[7:0];
      end while ((r > 0 && rows[r] == rows[0]) || (r > 1 && rows[r] == rows[1]));
    end
    for (int r = 0; r < 3; r++) begin
      for (int slot = 0; slot < 4; slot++) begin
        where = model.position(bank / 2, bank_index(1'(bank % 2), rows[r], 2'(slot)));
        row_planned[r][slot] = !model.filled(where);
        if (row_planned[r][slot]) begin
          row_lines[r][slot] = model.plan_at(where, 3);
          lines.push_back(row_lines[r][slot]);
        end
      end
    end
    build_plan(name);

    // Stale image: a hit that changes slot s and, in the next cycle, a hit of slot s + 1 of the same row, whose row
    // image is read in the X cycle of the first write
    for (int r = 0; r < 3; r++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (row_planned[r][slot] && row_planned[r][slot + 1]) begin
          line = row_lines[r][slot];
          void'(lookup(slot == 0 ? INVALIDATE : READ_UNIQUE, model.random_module(), line));
          void'(lookup(READ_SHARED, model.other_module(model.holders_of(row_lines[r][slot + 1])), row_lines[r][slot + 1]));
          void'(lookup(READ_SHARED, model.random_module(), line));
        end
      end
    end
    wait_quiet(name);
    foreach (lines[i]) begin
      void'(lookup(QUERY, model.random_module(), lines[i]));
    end
    drain(name);
    add_sharers_all(lines, 3);

    // Offer a hit that changes its entry every cycle, then in six cycles of ten, and often a notice of a line of the rows
    for (int i = 0; i < 500; i++) begin
      @(posedge clk);
      if (lookup_queue.size() < 2 && (i < 250 || model.random_below(10) < 6)) begin
        line = lines[model.random_below(lines.size())];
        if ((model.holders_of(line) | pending_reads(line) | queued_notices(line)) == 32'hFFFF_FFFF) begin
          void'(lookup(READ_UNIQUE, reader_for(line), line));
        end else begin
          void'(lookup(READ_SHARED, model.other_module(model.holders_of(line) | pending_reads(line) | queued_notices(line)),
                       line));
        end
      end
      if (eviction_queue.size() < 2 && model.random_below(100) < 40) begin
        line = lines[model.random_below(lines.size())];
        free_holders = model.holders_of(line) & ~queued_notices(line) & ~pending_reads(line);
        if (sharers(free_holders) > 1) begin
          evict(model.member_module(free_holders), line);
        end
      end
    end
    final_check(name);
    reinitialize(name);
  endtask

  function automatic logic [31:0] pending_reads(logic [34:0] line);
    return model.readers_of(line);
  endfunction

  // rst_n falls between the clk edges c0 and c1 while both request ports are offered a new request in every cycle. The
  // synchronizer output closes the ports from c4 and the core reset takes effect at c4, so both ports must be ready at
  // c1 to c3 and at no edge after. The requests taken at c1 to c3 are dropped by the reset and must get no response.
  task automatic reset_window_case();
    string name;
    longint unsigned first_id;
    longint unsigned first_edge;
    longint unsigned lookups_before;
    longint unsigned notices_before;
    logic [6:1] lkp_ready_at;
    logic [6:1] evt_ready_at;
    logic [6:1] lkp_valid_at;
    logic [6:1] evt_valid_at;
    logic [6:1] output_valid_at;
    int lookups_taken[6:1];
    int notices_taken[6:1];
    int dropped;
    name = "rst_n window";
    note("case rst_n window: lookups and notices offered in every cycle as rst_n falls, readies checked at each edge");

    // Stream queries of empty lines, then start the notices at c0
    first_id = lookup_ids;
    for (int i = 0; i < 40; i++) begin
      void'(lookup(QUERY, model.random_module(), model.free_line()));
    end
    cycles(20);
    @(posedge clk);
    for (int i = 0; i < 12; i++) begin
      evict(model.random_module(), model.free_line());
    end
    @(posedge clk);

    // Pull rst_n low after c0 and note what each edge takes
    #(period_ns * (0.05 + 0.0004 * real'(model.random_below(1000))));
    rst_n = 1'b0;
    first_edge = cycle + 1;
    fork
      begin
        hold_core_reset(48, 4);
        end_core_reset();
      end
      begin
        for (int edge_number = 1; edge_number <= 6; edge_number++) begin
          lookups_before = lookups_accepted;
          notices_before = evictions_accepted;
          @(negedge clk);
          #(period_ns * 0.1);
          lkp_ready_at[edge_number] = lkp_ready;
          evt_ready_at[edge_number] = evt_ready;
          lkp_valid_at[edge_number] = lkp_valid;
          evt_valid_at[edge_number] = evt_valid;
          output_valid_at[edge_number] = rsp_valid | binv_valid;
          lookups_taken[edge_number] = int'(lookups_accepted - lookups_before);
          notices_taken[edge_number] = int'(evictions_accepted - notices_before);
        end
        ports_held = 1'b1;
        reset_holds_ready = 1'b1;
        rsp_ready = 1'b0;
        binv_ready = 1'b0;
        core_state_reset();
      end
    join

    // Judge the readies and the transfers at c1 to c6
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      note($sformatf("%s: c%0d lkp_valid %b lkp_ready %b evt_valid %b evt_ready %b, took %0d lookups and %0d notices, %s",
                     name, edge_number, lkp_valid_at[edge_number], lkp_ready_at[edge_number], evt_valid_at[edge_number],
                     evt_ready_at[edge_number], lookups_taken[edge_number], notices_taken[edge_number],
                     output_valid_at[edge_number] ? string'("an output valid high") : string'("output valids low")));
    end
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      if (lkp_valid_at[edge_number] !== 1'b1 || evt_valid_at[edge_number] !== 1'b1) begin
        fail($sformatf("bench: %s: a request port not offered a request at c%0d", name, edge_number));
      end
    end
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      if (lkp_ready_at[edge_number] !== 1'(edge_number <= 3) || evt_ready_at[edge_number] !== 1'(edge_number <= 3)) begin
        fail($sformatf("%s: lkp_ready %b evt_ready %b at c%0d, expected %b with the ports closed from c4", name,
                       lkp_ready_at[edge_number], evt_ready_at[edge_number], edge_number, 1'(edge_number <= 3)));
      end
      if (edge_number >= 5 && output_valid_at[edge_number] !== 1'b0) begin
        fail($sformatf("%s: an output valid is high at c%0d, with the core reset in effect from c4", name, edge_number));
      end
    end

    // Wait out the reset and initialization with no lookup outstanding, so that any late response fails
    wait_core_ready(name);
    cycles(100);
    dropped = 0;
    for (longint unsigned id = first_id; id < lookup_ids; id++) begin
      if (lookup_records[id].accepted && lookup_records[id].accept_cycle >= first_edge) begin
        if (lookup_records[id].responded) begin
          fail($sformatf("%s: %s got a response", name, describe(id)));
        end
        dropped++;
      end
    end
    if (dropped != 3) begin
      fail($sformatf("%s: %0d lookups taken from c1 on, expected the three of c1 to c3", name, dropped));
    end
    begin
      int refused;
      wait_registers(name, refused);
    end
    note($sformatf("%s: the lookups taken at c1 to c3 got no response", name));
  endtask

  // Resets in traffic, at their minimum length, together, and across an APB transfer
  // A lookup whose hit changes its entry: a module that is not yet a sharer, or a READ_UNIQUE once every module is
  function automatic longint unsigned changing_lookup(logic [34:0] line, bit unique_op);
    logic [31:0] holders;
    holders = model.holders_of(line) | pending_reads(line);
    if (unique_op || holders == 32'hFFFF_FFFF) begin
      return lookup(READ_UNIQUE, model.other_module(model.holders_of(line)), line);
    end
    return lookup(READ_SHARED, model.other_module(holders), line);
  endfunction

  // Lookups accepted a cycle, from the first acceptance of a stream to its last
  task automatic stream_rate_wait(ref longint unsigned ids[$], input string name);
    while (lookup_queue.size() != 0 || !lookup_records[ids[ids.size() - 1]].accepted) begin
      @(posedge clk);
    end
  endtask

  function automatic real stream_rate(ref longint unsigned ids[$], input string name);
    longint unsigned first;
    longint unsigned last;
    first = lookup_records[ids[0]].accept_cycle;
    last = lookup_records[ids[ids.size() - 1]].accept_cycle;
    return real'(ids.size() - 1) / real'(last - first);
  endfunction

  // Count the lines of a list in each way
  function automatic string way_spread(ref logic [34:0] lines[$]);
    int count[4];
    count = '{0, 0, 0, 0};
    foreach (lines[i]) begin
      if (model.position_of.exists(lines[i])) begin
        count[model.position_of[lines[i]][12:11]]++;
      end
    end
    return $sformatf("%0d, %0d, %0d and %0d lines in ways 0 to 3", count[0], count[1], count[2], count[3]);
  endfunction

  // Rate of hits that write, on a table filled from empty one miss at a time
  task automatic rate_random_case(input int start);
    logic [34:0] lines[$];
    logic [34:0] recent[$];
    logic [34:0] line;
    longint unsigned ids[$];
    int offered;
    real rate;
    string name;
    bit seen;
    name = $sformatf("rate A, start %0d", start);
    note($sformatf("case %s: 200 random lines allocated one at a time, then a hit that writes every cycle", name));
    reinitialize(name);
    for (int i = 0; i < 200; i++) begin
      line = model.fresh_line();
      lines.push_back(line);
      allocate_and_wait(line, model.random_module());
    end
    drain(name);
    note($sformatf("%s: %s", name, way_spread(lines)));

    // One lookup a cycle, no line twice within 16 lookups
    offered = 0;
    while (offered < 800) begin
      @(posedge clk);
      if (lookup_queue.size() < 2) begin
        do begin
          line = lines[model.random_below(lines.size())];
          seen = 1'b0;
          foreach (recent[i]) begin
            seen = seen || recent[i] == line;
          end
        end while (seen);
        recent.push_back(line);
        if (recent.size() > 16) begin
          void'(recent.pop_front());
        end
        ids.push_back(changing_lookup(line, 1'b0));
        offered++;
      end
    end
    stream_rate_wait(ids, name);
    rate = stream_rate(ids, name);
    note($sformatf("%s: %0.3f lookups per cycle over %0d lookups", name, rate, ids.size()));
    if (rate < 0.97) begin
      fail($sformatf("%s: %0.3f lookups per cycle, the bound is 0.97", name, rate));
    end
    drain(name);
  endtask

  // Rate of hits that write over 256 consecutive lines
  task automatic rate_consecutive_case(input int start, input bit unique_op);
    logic [34:0] lines[$];
    logic [34:0] base;
    longint unsigned ids[$];
    real rate;
    string name;
    name = $sformatf("rate B, start %0d, %s", start, unique_op ? "READ_UNIQUE" : "READ_SHARED");
    base = {model.random32()[24:0], 10'h000};
    note($sformatf("case %s: lines %09h to %09h allocated one at a time, then each in turn three times", name, base,
                   base + 35'd255));
    reinitialize(name);
    for (int i = 0; i < 256; i++) begin
      lines.push_back(base + 35'(i));
      allocate_and_wait(lines[i], model.random_module());
    end
    drain(name);
    note($sformatf("%s: %s", name, way_spread(lines)));
    for (int pass = 0; pass < 3; pass++) begin
      foreach (lines[i]) begin
        while (lookup_queue.size() >= 2) begin
          @(posedge clk);
        end
        ids.push_back(changing_lookup(lines[i], unique_op));
        @(posedge clk);
      end
    end
    stream_rate_wait(ids, name);
    rate = stream_rate(ids, name);
    note($sformatf("%s: %0.3f lookups per cycle over %0d lookups", name, rate, ids.size()));
    if (rate < 0.97) begin
      fail($sformatf("%s: %0.3f lookups per cycle, the bound is 0.97", name, rate));
    end
    drain(name);
  endtask

  task automatic test_rate();
    for (int start = 0; start < 3; start++) begin
      rate_random_case(start);
    end
    rate_consecutive_case(0, 1'b0);
    rate_consecutive_case(1, 1'b1);
  endtask

  // Lines of one tag whose positions lie in one bank of every way, and those banks
  logic [34:0] stream_lines[$];
  int stream_banks[4];

  function automatic void choose_stream();
    logic [23:0] tag;
    logic [34:0] line;
    tag = model.random_tag();
    stream_lines.delete();
    for (int low = 0; low < 2048; low++) begin
      line = {tag, 11'(low)};
      if (index_bank(way_index(0, line, model.keys[0])) == 1'b0 && !model.line_in_use(line)) begin
        stream_lines.push_back(line);
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      stream_banks[w] = int'(index_bank(way_index(w, stream_lines[0], model.keys[w])));
    end
  endfunction

  function automatic bit in_stream_banks(logic [34:0] line, int skip);
    for (int w = 0; w < WAYS; w++) begin
      if (w != skip && int'(index_bank(way_index(w, line, model.keys[w]))) != stream_banks[w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Full neighbourhood of a new line whose walk reads only the stream's banks, occupants with four sharers
  task automatic build_stream_neighbourhood(input string name, output logic [34:0] new_line, output logic [34:0] members[$]);
    logic [34:0] occupants[4];
    logic [34:0] line;
    int sharer_counts[4];
    bit found;
    model.clear_plan();
    model.filler_sharers = 4;
    do begin
      new_line = model.free_line();
    end while (!in_stream_banks(new_line, -1) || model.line_in_use(new_line));
    model.reserved[new_line] = 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 4000 && !found; attempt++) begin
        line = line_at(w, way_index(w, new_line, model.keys[w]), model.random_tag(), model.keys[w]);
        found = in_stream_banks(line, w) && model.line_fits(line, w);
      end
      if (!found) begin
        fail($sformatf("bench: %s: no occupant for way %0d", name, w));
      end
      occupants[w] = line;
      model.plan_line(line, w, 4);
    end
    for (int w = 0; w < WAYS; w++) begin
      model.plan_level_two(occupants[w], w, new_line);
    end
    members.delete();
    foreach (model.plan[i]) begin
      members.push_back(model.plan[i].line);
    end
    build_plan(name);
    if (model.choose(new_line) < 0) begin
      fail($sformatf("bench: %s: the new line has an empty position", name));
    end
  endtask

  // Lookups of the stream, one a cycle, with a request of the caller's in place of one of them
  int stream_next;

  function automatic void stream_query();
    void'(lookup(QUERY, model.random_module(), stream_lines[stream_next]));
    stream_next = (stream_next + 1) % stream_lines.size();
  endfunction

  // A walk and notices while a lookup a cycle reads the banks that they need
  task automatic test_starve();
    logic [34:0] new_line;
    logic [34:0] members[$];
    logic [34:0] line;
    logic [31:0] holders;
    longint unsigned start_cycle;
    longint unsigned start_lookups;
    longint unsigned start_binvs;
    longint unsigned start_notices;
    longint unsigned last_notice;
    longint unsigned longest;
    longint unsigned accept_cycle;
    longint unsigned id;
    longint unsigned counted;
    bit sent;
    string name;

    name = "starve, walk";
    note($sformatf("case %s: a walk that needs a victim while a query a cycle reads its banks", name));
    fresh_table(name);
    choose_stream();
    note($sformatf("%s: %0d stream lines, banks %0d, %0d, %0d and %0d of ways 0 to 3", name, stream_lines.size(),
                   2 * 0 + stream_banks[0], 2 * 1 + stream_banks[1], 2 * 2 + stream_banks[2], 2 * 3 + stream_banks[3]));
    build_stream_neighbourhood(name, new_line, members);
    stream_next = 0;
    start_cycle = cycle;
    start_lookups = lookups_accepted;
    start_binvs = binvs_received;
    sent = 1'b0;
    accept_cycle = 0;
    while (cycle < start_cycle + 2000 && binvs_received == start_binvs) begin
      @(posedge clk);
      if (lookup_queue.size() < 2) begin
        if (cycle >= start_cycle + 100 && !sent) begin
          id = lookup(READ_SHARED, 5'd5, new_line);
          sent = 1'b1;
        end else begin
          stream_query();
        end
      end
      if (sent && accept_cycle == 0 && lookup_records[id].accept_cycle != 0) begin
        accept_cycle = lookup_records[id].accept_cycle;
      end
    end
    if (binvs_received == start_binvs) begin
      fail($sformatf("%s: no back-invalidation in 2000 cycles of queries", name));
    end else begin
      note($sformatf("%s: back-invalidation %0d cycles after the miss was accepted, %0.3f lookups per cycle", name,
                     cycle - accept_cycle, real'(lookups_accepted - start_lookups) / real'(cycle - start_cycle)));
      if (cycle - accept_cycle > 400) begin
        fail($sformatf("%s: the walk took %0d cycles, the bound is 400", name, cycle - accept_cycle));
      end
    end
    repeat (50) begin
      @(posedge clk);
      if (lookup_queue.size() < 2) begin
        stream_query();
      end
    end
    drain(name);

    // Notices by sharers of the neighbourhood, one offered every cycle
    name = "starve, notices";
    note($sformatf("case %s: a notice every cycle while a query a cycle reads the notices' banks", name));
    start_cycle = cycle;
    start_lookups = lookups_accepted;
    start_notices = evictions_accepted;
    counted = evictions_accepted;
    last_notice = cycle;
    longest = 0;
    while (cycle < start_cycle + 2000) begin
      @(posedge clk);
      if (lookup_queue.size() < 2) begin
        stream_query();
      end
      if (evictions_accepted != counted) begin
        counted = evictions_accepted;
        last_notice = cycle;
      end else if (cycle - last_notice > longest) begin
        longest = cycle - last_notice;
      end
      if (eviction_queue.size() < 2) begin
        line = members[model.random_below(members.size())];
        holders = model.holders_of(line) & ~queued_notices(line);
        if (holders != 0) begin
          evict(model.member_module(holders), line);
        end
      end
    end
    note($sformatf("%s: %0d notices taken in 2000 cycles, longest wait between notices %0d cycles, %0.3f lookups per cycle",
                   name, evictions_accepted - start_notices, longest,
                   real'(lookups_accepted - start_lookups) / real'(cycle - start_cycle)));
    if (evictions_accepted - start_notices < 20) begin
      fail($sformatf("%s: %0d notices taken in 2000 cycles, the bound is 20", name, evictions_accepted - start_notices));
    end
    drain(name);
  endtask

  task automatic test_resets();
    logic [34:0] pool[$];
    logic [34:0] line;
    logic [31:0] data;
    bit error;
    bit completed;
    longint unsigned id;
    int refused;
    int transfer_pclk;
    int refused_outcomes;
    int answered_outcomes;
    longint unsigned start_cycle;
    logic [31:0] old_value;
    logic [34:0] misses[2];
    logic [34:0] victims[2];
    logic [34:0] correctable_line;
    logic [34:0] poisoned_line;
    longint unsigned victim_lookup;
    longint unsigned binvs_before;
    int abandoned_outcomes;
    string outcomes;

    // R9: a lookup and a notice offered from the first cycle after rst_n rises
    note("case R9: lookup and notice offered from the first cycle after rst_n rises, APB access in the first pclk cycle");
    begin_core_reset();
    hold_core_reset(48, 4);
    end_core_reset();
    line = model.fresh_line();
    id = lookup(READ_SHARED, 5'd3, line);
    evict(5'd5, line);
    apb_transfer(1'b0, REG_STATUS, '0, 4'h0, 1'b1, data, error, completed);
    if (!completed || !error) begin
      fail("R9: access in the first pclk cycle after rst_n rose did not end with PSLVERR");
    end
    wait_core_ready("R9");

    // Initialization has ended once a request port is ready, so an access opened now is served
    apb_transfer(1'b0, REG_STATUS, '0, 4'h0, 1'b1, data, error, completed);
    if (!completed || error) begin
      fail($sformatf("R9: access opened as the request ports rose: completed %b error %b", completed, error));
    end
    wait_lookup(id, "R9");
    if (lookup_records[id].accept_cycle != lkp_ready_cycle + 1) begin
      fail($sformatf("R9: lookup accepted at cycle %0d, the first lkp_ready cycle was %0d", lookup_records[id].accept_cycle,
                     lkp_ready_cycle + 1));
    end
    if (last_eviction_cycle != evt_ready_cycle + 1) begin
      fail($sformatf("R9: notice accepted at cycle %0d, the first evt_ready cycle was %0d", last_eviction_cycle,
                     evt_ready_cycle + 1));
    end
    note($sformatf("R9: lookup accepted at cycle %0d and notice at cycle %0d, %0d cycles after rst_n rose",
                   lookup_records[id].accept_cycle, last_eviction_cycle, lookup_records[id].accept_cycle - core_release_cycle));
    id = lookup(QUERY, 5'd7, line);
    wait_lookup(id, "R9");
    wait_registers("R9", refused);
    reinitialize("R9");
    reset_window_case();

    // rst_n alone at its minimum while walks hold back-invalidations and responses wait, with every core register away
    // from its reset value
    note("case rst_n alone at its minimum: back-invalidations and responses waiting, registers set, requests offered in reset");
    random_keys();
    model.claimed.delete();
    for (int i = 0; i < 2; i++) begin
      build_walk($sformatf("rst_n walks %0d", i), 0, 1'b0, 2, 1);
      misses[i] = walk_line;
      victims[i] = walk_occupants[0];
    end

    // Leave a corrected and an uncorrectable entry, so that both counters and the log are set
    correctable_line = model.free_line();
    arm_injection(64'h0000_0000_0000_0010, 1);
    allocate_and_wait(correctable_line, 5'd2);
    poisoned_line = model.free_line();
    arm_injection(64'h0000_0300_0000_0000, 2);
    allocate_and_wait(poisoned_line, 5'd4);
    drain("rst_n at its minimum");

    // Commit both walks with binv_ready low, fill the response queue, then hold a lookup behind a locked victim
    binv_hold_low = 1'b1;
    binvs_before = binvs_received;
    for (int i = 0; i < 2; i++) begin
      void'(lookup(READ_SHARED, 5'(20 + i), misses[i]));
    end
    cycles(200);
    rsp_hold_low = 1'b1;
    for (int i = 0; i < 2; i++) begin
      void'(lookup(QUERY, 5'd10, misses[i]));
    end
    for (int i = 0; i < 4; i++) begin
      void'(lookup(QUERY, model.random_module(), model.free_line()));
    end
    victim_lookup = lookup(READ_SHARED, 5'd9, victims[0]);
    for (int i = 0; i < 4; i++) begin
      void'(lookup(QUERY, model.random_module(), model.free_line()));
    end
    reg_write(REG_INJECT_LO, 32'hC0FF_EE11);
    reg_write(REG_INJECT_HI, 32'h0000_0F00);
    reg_write(REG_INJECT_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "rst_n at its minimum, before it");
    reg_expect(REG_INJECT_LO, 32'hC0FF_EE11, "rst_n at its minimum, before it");
    reg_expect(REG_INJECT_HI, 32'h0000_0F00, "rst_n at its minimum, before it");
    reg_expect(REG_INJECT_CTRL, 32'h1, "rst_n at its minimum, before it");
    for (int w = 0; w < WAYS; w++) begin
      if (model.keys[w] == 11'h0) begin
        fail($sformatf("bench: rst_n at its minimum: KEY%0d is 0 before the reset", w));
      end
      reg_expect(REG_KEY0 + 12'(4 * w), 32'(model.keys[w]), "rst_n at its minimum, before it");
    end
    reg_read(REG_CORRECTED, data);
    if (data == 0) begin
      fail("bench: rst_n at its minimum: CORRECTED is 0 before the reset");
    end
    reg_read(REG_UNCORRECTABLE, data);
    if (data == 0) begin
      fail("bench: rst_n at its minimum: UNCORRECTABLE is 0 before the reset");
    end
    reg_read(REG_ERROR_LOG, data);
    if (!data[31]) begin
      fail("bench: rst_n at its minimum: ERROR_LOG is not valid before the reset");
    end
    if (binv_valid !== 1'b1 || lookup_records[victim_lookup].responded || pending_lookups.size() == 0) begin
      fail($sformatf("bench: rst_n at its minimum: binv_valid %b, victim answered %b, %0d responses waiting before the reset",
                     binv_valid, lookup_records[victim_lookup].responded, pending_lookups.size()));
    end
    note($sformatf("rst_n falls with %0d responses and a back-invalidation waiting", pending_lookups.size()));

    // Offer a query of the victim and a notice while rst_n is low, which must wait for the end of initialization
    begin_core_reset();
    rsp_hold_low = 1'b0;
    binv_hold_low = 1'b0;
    fork
      hold_core_reset(48, 4);
      begin
        cycles(6);
        ports_held = 1'b0;
        id = lookup(QUERY, 5'd9, victims[0]);
        evict(5'd20, misses[0]);
      end
    join
    end_core_reset();
    wait_core_ready("rst_n at its minimum");
    wait_lookup(id, "rst_n at its minimum");
    if (lookup_records[id].accept_cycle != lkp_ready_cycle + 1 || last_eviction_cycle != evt_ready_cycle + 1) begin
      fail($sformatf("rst_n at its minimum: lookup accepted at cycle %0d and notice at %0d, first ready cycles %0d and %0d",
                     lookup_records[id].accept_cycle, last_eviction_cycle, lkp_ready_cycle + 1, evt_ready_cycle + 1));
    end
    void'(lookup(QUERY, 5'd11, correctable_line));
    void'(lookup(QUERY, 5'd11, poisoned_line));
    void'(lookup(QUERY, 5'd11, misses[1]));
    wait_quiet("rst_n at its minimum");
    cycles(300);
    if (binvs_received != binvs_before) begin
      fail("rst_n at its minimum: a back-invalidation from before the reset transferred");
    end
    wait_registers("rst_n at its minimum", refused);
    check_reset_values("rst_n at its minimum");
    model.claimed.delete();

    // Core reset alone in mid-traffic, at its minimum length
    note("case rst_n alone in mid-traffic, 48 clk and 4 pclk cycles");
    random_keys();
    model.placement_valid = 1'b0;
    random_pool(pool, 300, 40);
    rsp_ready_percent = 70;
    binv_ready_percent = 60;
    fork
      random_traffic(pool, 3000);
      begin
        cycles(1500);
        note("rst_n falls");
        core_reset(48, 4);
      end
    join
    wait_core_ready("rst_n in traffic");
    wait_registers("rst_n in traffic", refused);
    check_reset_values("rst_n in traffic", 1'b0);
    model.placement_valid = 1'b0;
    random_traffic(pool, 1000);
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
    final_check("after rst_n in traffic");

    // APB reset alone in mid-traffic, during a transfer
    note("case presetn alone in mid-traffic, 4 pclk cycles, during a transfer");
    reg_write(REG_INJECT_LO, 32'h3333_3333);
    fork
      random_traffic(pool, 1500);
      begin
        cycles(300);
        fork
          apb_transfer(1'b1, REG_INJECT_HI, 32'h4444_4444, 4'hF, 1'b0, data, error, completed);
          begin
            repeat (3) @(posedge pclk);
            begin_apb_reset();
            end_apb_reset(4);
          end
        join
        if (completed) begin
          fail("bench: presetn in traffic: the write ended before presetn fell");
        end
        apb_transfer(1'b0, REG_INJECT_LO, '0, 4'h0, 1'b1, data, error, completed);
        if (!completed || error || data != 32'h3333_3333) begin
          fail($sformatf("presetn: first access after it: completed %b error %b data %08h", completed, error, data));
        end
        reg_read(REG_INJECT_HI, data);
        if (data != 32'h0 && data != 32'h4444_4444) begin
          fail($sformatf("presetn: INJECT_HI reads %08h after an abandoned write", data));
        end
      end
    join
    final_check("after presetn in traffic");
    reg_write(REG_INJECT_HI, 32'h0);

    // presetn alone at its minimum with PSEL and PENABLE held through it. The completer must not answer in reset and must
    // serve the transfer after it, and the request ports must stay ready.
    note("case presetn alone at its minimum: PSEL held through it, lookup and notice in the first clk cycle after it");
    reg_write(REG_INJECT_LO, 32'h2468_ACE0);
    begin_apb_reset();
    psel = 1'b1;
    penable = 1'b1;
    pwrite = 1'b0;
    paddr = REG_INJECT_LO;
    pstrb = 4'h0;
    fork
      end_apb_reset(4);
      while (presetn !== 1'b1) begin
        @(negedge clk);
        if (presetn === 1'b0 && (lkp_ready !== 1'b1 || evt_ready !== 1'b1)) begin
          fail($sformatf("presetn at its minimum: lkp_ready %b evt_ready %b while presetn is low", lkp_ready, evt_ready));
        end
      end
    join
    start_cycle = cycle;
    line = model.free_line();
    id = lookup(READ_SHARED, 5'd6, line);
    evict(5'd8, line);
    begin
      int waits;
      waits = 0;
      while (pready !== 1'b1) begin
        @(negedge pclk);
        waits++;
        if (waits > 50) begin
          fail("presetn at its minimum: the transfer held through it got no PREADY");
        end
      end
      if (pslverr !== 1'b0 || prdata !== 32'h2468_ACE0) begin
        fail($sformatf("presetn at its minimum: the transfer held through it ended with pslverr %b prdata %08h", pslverr, prdata));
      end
      @(negedge pclk);
      psel = 1'b0;
      penable = 1'b0;
      note($sformatf("presetn at its minimum: held transfer answered %0d pclk cycles after presetn rose", waits));
    end
    wait_lookup(id, "presetn at its minimum");
    if (lookup_records[id].accept_cycle > start_cycle + 2 || last_eviction_cycle > start_cycle + 2) begin
      fail($sformatf("presetn at its minimum: lookup accepted at cycle %0d and notice at %0d, presetn rose at cycle %0d",
                     lookup_records[id].accept_cycle, last_eviction_cycle, start_cycle));
    end
    reg_write(REG_INJECT_LO, 32'h0);

    // Both resets together from a random state
    note("case both resets together at their minimum length, from random traffic");
    model.placement_valid = 1'b0;
    rsp_ready_percent = 60;
    binv_ready_percent = 50;
    fork
      random_traffic(pool, 2000);
      begin
        cycles(1200);
        fork
          core_reset(48, 4);
          begin
            begin_apb_reset();
            end_apb_reset(4);
          end
        join
      end
    join
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
    wait_core_ready("both resets");
    wait_registers("both resets", refused);
    check_reset_values("both resets", 1'b0);

    // Measure one transfer, then sweep rst_n over each clk cycle of it and two pclk cycles beyond it. Each offset counts
    // from the instant PSEL rises, and the outcome letters (E for PSLVERR, A for answered) show where the handshake stood.
    start_cycle = cycle;
    reg_read(REG_CONFIG, data);
    transfer_pclk = int'((cycle - start_cycle) * period_ns / pclk_period_ns) + 1;
    note($sformatf("case rst_n sweep: over each clk cycle of a %0d-cycle APB read", transfer_pclk));
    refused_outcomes = 0;
    answered_outcomes = 0;
    outcomes = "";
    for (int offset = 0; real'(offset) * period_ns < real'(transfer_pclk + 2) * pclk_period_ns; offset++) begin
      reg_write(REG_INJECT_LO, 32'h5A5A_5A5A);
      fork
        apb_transfer(1'b0, REG_CONFIG, '0, 4'h0, 1'b0, data, error, completed);
        begin
          wait (psel === 1'b1);
          cycles(offset);
          core_reset(48, 4);
        end
      join
      if (!completed) begin
        fail($sformatf("rst_n sweep, offset %0d: transfer did not complete", offset));
      end
      outcomes = {outcomes, error ? string'("E") : string'("A")};
      if (error) begin
        refused_outcomes++;
      end else begin
        answered_outcomes++;
        if (data != 32'(walk_contexts)) begin
          fail($sformatf("rst_n sweep, offset %0d: CONFIG read %08h", offset, data));
        end
      end
      wait_registers($sformatf("rst_n sweep, offset %0d", offset), refused);
      reg_expect(REG_INJECT_LO, 32'h0, $sformatf("rst_n sweep, offset %0d", offset));
    end
    note($sformatf("rst_n sweep: %0d transfers ended with PSLVERR, %0d answered: %s", refused_outcomes, answered_outcomes,
                   outcomes));
    if (refused_outcomes == 0 || answered_outcomes == 0) begin
      fail("rst_n sweep: expected both PSLVERR and answered transfers across the sweep");
    end
    check_reset_values("rst_n sweep");

    // Sweep presetn over each pclk cycle of a write, with core traffic running
    note($sformatf("case presetn sweep: over each pclk cycle of a %0d-cycle APB write, traffic running", transfer_pclk));
    model.placement_valid = 1'b0;
    old_value = 32'h0;
    outcomes = "";
    for (int offset = 0; offset <= transfer_pclk + 1; offset++) begin
      fork
        random_traffic(pool, 300);
        begin
          fork
            apb_transfer(1'b1, REG_INJECT_LO, 32'h6000_0000 | 32'(offset), 4'hF, 1'b0, data, error, completed);
            begin
              wait (psel === 1'b1);
              repeat (offset) @(posedge pclk);
              begin_apb_reset();
              end_apb_reset(4);
            end
          join
          apb_transfer(1'b0, REG_INJECT_LO, '0, 4'h0, 1'b1, data, error, completed);
          if (!completed || error || (data != old_value && data != (32'h6000_0000 | 32'(offset)))) begin
            fail($sformatf("presetn sweep, offset %0d: read completed %b error %b data %08h", offset, completed, error, data));
          end
          outcomes = {outcomes, data == old_value ? string'("O") : string'("N")};
          old_value = data;
        end
      join
    end
    note($sformatf("presetn sweep: the write was dropped (O) or landed (N): %s", outcomes));

    // Sweep both resets together over each clk cycle of an APB write and two pclk cycles beyond it
    note($sformatf("case both resets sweep: together at their minimum over each clk cycle of a %0d-cycle APB write",
                   transfer_pclk));
    final_check("before both resets sweep");
    abandoned_outcomes = 0;
    refused_outcomes = 0;
    answered_outcomes = 0;
    outcomes = "";
    for (int offset = 0; real'(offset) * period_ns < real'(transfer_pclk + 2) * pclk_period_ns; offset++) begin
      string name;
      name = $sformatf("both resets sweep, offset %0d", offset);
      fork
        apb_transfer(1'b1, REG_INJECT_HI, 32'h7000_0000 | 32'(offset), 4'hF, 1'b0, data, error, completed);
        begin
          wait (psel === 1'b1);
          cycles(offset);
          both_resets(name);
        end
      join
      outcomes = {outcomes, !completed ? string'("X") : error ? string'("E") : string'("A")};
      if (!completed) begin
        abandoned_outcomes++;
      end else if (error) begin
        refused_outcomes++;
      end else begin
        answered_outcomes++;
      end
      wait_core_ready(name);
      wait_registers(name, refused);
      reg_expect(REG_INJECT_HI, 32'h0, name);
    end
    note($sformatf("both resets sweep: %0d transfers abandoned (X), %0d ended with PSLVERR (E), %0d answered (A): %s",
                   abandoned_outcomes, refused_outcomes, answered_outcomes, outcomes));
    if (abandoned_outcomes == 0 || answered_outcomes == 0) begin
      fail("both resets sweep: expected both abandoned and answered transfers across the sweep");
    end
    check_reset_values("both resets sweep");
  endtask

  // One process for each test, so that each compiles as a function of its own
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  task automatic wait_for_start();
    while (!test_started) begin
      @(posedge clk);
    end
  endtask

  initial begin
    wait_for_start();
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "random") begin
      int unsigned next_seed;
      test_random();

      // Run the test again from another seed in the same simulation
      if ($value$plusargs("next_seed=%d", next_seed)) begin
        final_check($sformatf("random, seed %0d", seed));
        reinitialize("random, next seed");
        note($sformatf("random: seed %0d", next_seed));
        model.seed(next_seed);
        test_random();
      end
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "ordering") begin
      test_ordering();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "apb") begin
      test_apb();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "bandwidth") begin
      test_rate();
      test_starve();
      reinitialize("bandwidth");
      test_onebank();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait_for_start();
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  // Main sequence

  initial begin
    int refused;
    logic [31:0] config_value;

    build_hash_tables();

    if (!$value$plusargs("power_up=%s", power_up)) begin
      power_up = "long";
    end

    // Quiet inputs, with rst_n high in a staged power-up until presetn has acted
    rst_n = power_up == "staged";
    presetn = 1'b0;
    lkp_valid = 1'b0;
    lkp_addr = '0;
    lkp_op = '0;
    lkp_module = '0;
    evt_valid = 1'b0;
    evt_addr = '0;
    evt_module = '0;
    rsp_ready = 1'b0;
    binv_ready = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Bench state
    lookup_ids = 0;
    lookups_enqueued = 0;
    evictions_enqueued = 0;
    lookups_accepted = 0;
    evictions_accepted = 0;
    responses_received = 0;
    binvs_received = 0;
    last_progress_cycle = 0;
    last_eviction_cycle = 0;
    context_turn = 0;
    background_stop = 1'b0;
    background_done = 1'b1;
    lookup_fire = 1'b0;
    eviction_fire = 1'b0;
    ports_held = 1'b1;
    ordered_ports = 1'b0;
    reset_holds_ready = 1'b1;
    rsp_hold_low = 1'b0;
    binv_hold_low = 1'b0;
    rsp_ready_percent = 100;
    binv_ready_percent = 100;
    model_on = 1'b1;
    cases_on = 1'b0;
    window_open = 1'b0;
    window_start = 0;
    window_end = 0;
    window_lookups = 0;
    window_allocations = 0;
    lookups_while_evt_full = 0;
    core_reset_low_cycles = 0;
    core_init_pending = 1'b1;
    core_reset_seen = 1'b0;
    lkp_ready_pending = 1'b1;
    evt_ready_pending = 1'b1;
    core_release_cycle = 0;
    core_ready_cycle = 0;
    lkp_ready_cycle = 0;
    evt_ready_cycle = 0;
    apb_abandon = 1'b0;
    apb_min_waits = 1000;
    apb_max_waits = 0;
    apb_transfers = 0;
    traffic_lookup_percent = 70;
    traffic_eviction_percent = 15;
    model.clear_plan();
    core_state_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model.seed(seed);
    $display("sf_slice_tb: test %s, seed %0d, clk period %0.3f ns, pclk period %0.3f ns, pclk phase %0.3f ns, power-up %s",
             test_name, seed, period_ns, pclk_period_ns, pclk_phase_ns, power_up);

    // Apply the resets as +power_up asks
    #(0.2);
    note($sformatf("power-up: prdata %08h, binv_addr %09h, rsp_presence %08h before any reset", prdata, binv_addr, rsp_presence));
    if (power_up == "long") begin
      repeat (6) @(posedge pclk);
      repeat (60) @(posedge clk);
      #(0.37);
      presetn = 1'b1;
      end_core_reset();
    end else if (power_up == "together") begin

      // Both resets from the first edge, each released at its minimum
      note("power-up: both resets together, each at its minimum");
      fork
        begin
          hold_core_reset(48, 4);
          end_core_reset();
        end
        end_apb_reset(4);
      join
    end else if (power_up == "staged") begin

      // presetn alone while the core runs unreset, then rst_n alone with a read that must end with PSLVERR
      note("power-up: presetn alone at its minimum, then rst_n alone at its minimum");
      end_apb_reset(4);
      begin_core_reset();
      fork
        begin
          hold_core_reset(48, 4);
          end_core_reset();
        end
        begin
          repeat (2) @(posedge pclk);
          reg_read_error(REG_STATUS, "power-up, read while rst_n is low");
        end
      join
    end else begin
      fail($sformatf("unknown power-up %s", power_up));
    end
    wait_core_ready("power-up");
    wait_registers("power-up", refused);
    if (power_up != "long") begin
      check_reset_values({"power-up ", power_up});
    end
    reg_read(REG_CONFIG, config_value);
    walk_contexts = int'(config_value[3:0]);
    note($sformatf("out of reset; CONFIG reports %0d walk contexts", walk_contexts));
    if (config_value[31:4] != 0 || walk_contexts < 2 || walk_contexts > 6) begin
      fail($sformatf("CONFIG reads %08h, expected 2 to 6 walk contexts and reserved bits 0", config_value));
    end

    if (!(test_name inside {"workload", "cases", "random", "ordering", "errors", "apb", "backpressure", "bandwidth", "resets"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    test_started = 1'b1;
    while (!test_finished) begin
      @(posedge clk);
    end

    if (model_on) begin
      final_check({test_name, " end"});
    end
    note($sformatf("%0d lookups, %0d notices, %0d back-invalidations, %0d APB transfers (%0d to %0d wait states when accepted)",
                   lookups_accepted, evictions_accepted, binvs_received, apb_transfers, apb_min_waits, apb_max_waits));
    $display("BENCH PASS");
    $finish;
  end

endmodule
