// Core configuration and status registers

module sf_core_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             request,
  input  logic [11:0]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  input  logic [3:0]       request_strobe,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,
  output logic             core_alive,
  output logic             cfg_enable,
  output logic [3:0][10:0] cfg_keys,
  output logic             init_start,
  output logic [63:0]      inject_mask,
  output logic             inject_arm,
  input  logic             inject_taken,
  input  logic             init_busy,
  input  logic             slice_idle,
  input  logic [13:0]      valid_count,
  input  logic [3:0]       corrected_count,
  input  logic [3:0]       uncorrectable_count,
  input  logic             error_report_valid,
  input  logic             error_report_uncorrectable,
  input  logic [12:0]      error_report_position,
  input  logic [3:0]       walk_contexts
);

  // Register map
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] VALID_COUNT_ADDRESS = 12'h008;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h00C;
  localparam logic [11:0] KEY0_ADDRESS = 12'h010;
  localparam logic [11:0] KEY1_ADDRESS = 12'h014;
  localparam logic [11:0] KEY2_ADDRESS = 12'h018;
  localparam logic [11:0] KEY3_ADDRESS = 12'h01C;
  localparam logic [11:0] CORRECTED_ADDRESS = 12'h020;
  localparam logic [11:0] UNCORRECTABLE_ADDRESS = 12'h024;
  localparam logic [11:0] ERROR_LOG_ADDRESS = 12'h028;
  localparam logic [11:0] INJECT_LO_ADDRESS = 12'h030;
  localparam logic [11:0] INJECT_HI_ADDRESS = 12'h034;
  localparam logic [11:0] INJECT_CTRL_ADDRESS = 12'h038;

  logic request_sync;
  logic start;
  logic perform;
  logic access_clk;
  logic [11:0] access_address;
  logic access_write;
  logic [31:0] access_data;
  logic [3:0] access_strobe;

  logic init_busy_reg;
  logic slice_idle_reg;
  logic [13:0] valid_count_reg;
  logic [3:0] corrected_count_reg;
  logic [3:0] uncorrectable_count_reg;
  logic report_valid_reg;
  logic report_uncorrectable_reg;
  logic [12:0] report_position_reg;

  logic select_ctrl;
  logic select_key;
  logic [3:0] select_key_way;
  logic select_corrected;
  logic select_uncorrectable;
  logic select_error_log;
  logic select_inject_lo;
  logic select_inject_hi;
  logic select_inject_ctrl;
  logic mapped;
  logic slice_empty;
  logic key_write_allowed;
  logic init_requested;
  logic init_allowed;
  logic refused;
  logic write_accepted;
  logic [31:0] read_value;

  logic config_clk;
  logic response_clk;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] corrected_kept;
  logic [31:0] uncorrectable_kept;
  logic [32:0] corrected_sum;
  logic [32:0] uncorrectable_sum;
  logic log_clear;
  logic log_valid;
  logic log_valid_kept;
  logic log_uncorrectable;
  logic [12:0] log_position;
  logic [12:0] log_position_cleared;

  // Merge the written byte lanes into a register value
  function automatic logic [31:0] merge_lanes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
    end
    return merged;
  endfunction

  // Synchronize the request level
  sf_sync u_request_sync (
    .clk(clk),
    .reset(reset),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Report the core alive to the APB side
  always_ff @(posedge clk) begin
    core_alive <= !reset;
  end

  // Step the handshake
  assign start = request_sync && !perform && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      perform <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      perform <= start;
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held request fields
  sf_clock_gate u_access_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_data <= request_data;
    access_strobe <= request_strobe;
  end

  // Register the slice status and error reports
  always_ff @(posedge clk) begin
    init_busy_reg <= init_busy;
    slice_idle_reg <= slice_idle;
    valid_count_reg <= valid_count;
    corrected_count_reg <= corrected_count;
    uncorrectable_count_reg <= uncorrectable_count;
    report_valid_reg <= error_report_valid;
    report_uncorrectable_reg <= error_report_uncorrectable;
    report_position_reg <= error_report_position;
  end

  // Decode the address
  assign select_ctrl = access_address == CTRL_ADDRESS;
  assign select_key_way[0] = access_address == KEY0_ADDRESS;
  assign select_key_way[1] = access_address == KEY1_ADDRESS;
  assign select_key_way[2] = access_address == KEY2_ADDRESS;
  assign select_key_way[3] = access_address == KEY3_ADDRESS;
  assign select_key = |select_key_way;
  assign select_corrected = access_address == CORRECTED_ADDRESS;
  assign select_uncorrectable = access_address == UNCORRECTABLE_ADDRESS;
  assign select_error_log = access_address == ERROR_LOG_ADDRESS;
  assign select_inject_lo = access_address == INJECT_LO_ADDRESS;
  assign select_inject_hi = access_address == INJECT_HI_ADDRESS;
  assign select_inject_ctrl = access_address == INJECT_CTRL_ADDRESS;

  assign mapped = select_ctrl
               || access_address == STATUS_ADDRESS
               || access_address == VALID_COUNT_ADDRESS
               || access_address == CONFIG_ADDRESS
               || select_key
               || select_corrected
               || select_uncorrectable
               || select_error_log
               || select_inject_lo
               || select_inject_hi
               || select_inject_ctrl;

  // Check the access rules
  assign slice_empty = valid_count_reg == '0;
  assign key_write_allowed = !cfg_enable && slice_idle_reg && slice_empty;
  assign init_requested = access_write && select_ctrl && access_strobe[0] && access_data[1];
  assign init_allowed = !cfg_enable && slice_idle_reg;

  assign refused = !mapped
                || init_busy_reg
                || (access_write && select_key && !key_write_allowed)
                || (init_requested && !init_allowed);

  assign write_accepted = perform && access_write && !refused;

  // Select the read value
  always_comb begin
    read_value = '0;
    case (access_address)
      CTRL_ADDRESS: read_value[0] = cfg_enable;
      STATUS_ADDRESS: read_value[1:0] = {slice_empty, slice_idle_reg};
      VALID_COUNT_ADDRESS: read_value[13:0] = valid_count_reg;
      CONFIG_ADDRESS: read_value[3:0] = walk_contexts;
      KEY0_ADDRESS: read_value[10:0] = cfg_keys[0];
      KEY1_ADDRESS: read_value[10:0] = cfg_keys[1];
      KEY2_ADDRESS: read_value[10:0] = cfg_keys[2];
      KEY3_ADDRESS: read_value[10:0] = cfg_keys[3];
      CORRECTED_ADDRESS: read_value = corrected;
      UNCORRECTABLE_ADDRESS: read_value = uncorrectable;
      ERROR_LOG_ADDRESS: read_value = {log_valid, log_valid && log_uncorrectable, 17'b0, log_valid ? log_position : 13'b0};
      INJECT_LO_ADDRESS: read_value = inject_mask[31:0];
      INJECT_HI_ADDRESS: read_value = inject_mask[63:32];
      INJECT_CTRL_ADDRESS: read_value[0] = inject_arm;
      default: read_value = '0;
    endcase
  end

  // Hold the response for the APB side
  sf_clock_gate u_response_gate (
    .clk(clk),
    .enable(perform),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= refused ? '0 : read_value;
    response_error <= refused;
  end

  // Write the control register
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b1;
    end else if (write_accepted && select_ctrl && access_strobe[0]) begin
      cfg_enable <= access_data[0];
    end
  end

  // Start initialization
  always_ff @(posedge clk) begin
    if (reset) begin
      init_start <= 1'b0;
    end else begin
      init_start <= write_accepted && init_requested;
    end
  end

  // Write the keys and the injection mask
  sf_clock_gate u_config_gate (
    .clk(clk),
    .enable(reset || (perform && access_write)),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      cfg_keys <= '0;
      inject_mask <= '0;
    end else if (write_accepted) begin
      for (int way = 0; way < 4; way++) begin
        if (select_key_way[way]) begin
          cfg_keys[way] <= 11'(merge_lanes(32'(cfg_keys[way]), access_data, access_strobe));
        end
      end
      if (select_inject_lo) begin
        inject_mask[31:0] <= merge_lanes(inject_mask[31:0], access_data, access_strobe);
      end
      if (select_inject_hi) begin
        inject_mask[63:32] <= merge_lanes(inject_mask[63:32], access_data, access_strobe);
      end
    end
  end

  // Arm the injection until a write takes the mask
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_arm <= 1'b0;
    end else if (write_accepted && select_inject_ctrl && access_strobe[0]) begin
      inject_arm <= access_data[0];
    end else if (inject_taken) begin
      inject_arm <= 1'b0;
    end
  end

  // Count errors with saturation
  // A clearing write zeroes the byte lanes that its strobe selects. Reports of the same cycle are counted after the
  // clear, so none is lost.
  assign corrected_kept = (write_accepted && select_corrected) ? merge_lanes(corrected, '0, access_strobe) : corrected;
  assign uncorrectable_kept = (write_accepted && select_uncorrectable) ? merge_lanes(uncorrectable, '0, access_strobe)
                                                                       : uncorrectable;
  assign corrected_sum = {1'b0, corrected_kept} + 33'(corrected_count_reg);
  assign uncorrectable_sum = {1'b0, uncorrectable_kept} + 33'(uncorrectable_count_reg);

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected <= '0;
    end else if (corrected_sum[32]) begin
      corrected <= '1;
    end else begin
      corrected <= corrected_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      uncorrectable <= '0;
    end else if (uncorrectable_sum[32]) begin
      uncorrectable <= '1;
    end else begin
      uncorrectable <= uncorrectable_sum[31:0];
    end
  end

  // Log the first error since VALID was last cleared
  // VALID and UNCORRECTABLE sit in lane 3 and the position in lanes 1 and 0, so a write without lane 3 clears
  // position bits and keeps the entry valid.
  assign log_clear = write_accepted && select_error_log;
  assign log_valid_kept = log_valid && !(log_clear && access_strobe[3]);
  assign log_position_cleared = 13'(merge_lanes(32'(log_position), '0, access_strobe));

  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= log_valid_kept || report_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid_reg && !log_valid_kept) begin
      log_uncorrectable <= report_uncorrectable_reg;
      log_position <= report_position_reg;
    end else if (log_clear) begin
      log_position <= log_position_cleared;
    end
  end

endmodule
