// APB register block

module sf_apb_regs (
  input  logic             pclk,
  input  logic             presetn,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  input  logic [2:0]       pprot,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             clk,
  input  logic             core_reset,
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

  logic apb_reset;
  logic request;
  logic [11:0] request_address;
  logic request_write;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic core_alive;

  // Synchronize the APB reset
  sf_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n(presetn),
    .test_mode(test_mode),
    .reset(apb_reset),
    .port_reset()
  );

  // Serve APB transfers
  // The completer opens a transfer on PSEL alone, so PENABLE is not needed. PPROT is ignored.
  sf_apb_completer u_completer (
    .pclk(pclk),
    .reset(apb_reset),
    .scan_en(scan_en),
    .psel(psel),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_alive(core_alive)
  );

  // Hold the core registers
  sf_core_regs u_core (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .core_alive(core_alive),
    .cfg_enable(cfg_enable),
    .cfg_keys(cfg_keys),
    .init_start(init_start),
    .inject_mask(inject_mask),
    .inject_arm(inject_arm),
    .inject_taken(inject_taken),
    .init_busy(init_busy),
    .slice_idle(slice_idle),
    .valid_count(valid_count),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .error_report_valid(error_report_valid),
    .error_report_uncorrectable(error_report_uncorrectable),
    .error_report_position(error_report_position),
    .walk_contexts(walk_contexts)
  );

endmodule
