// Bank arbiter

module sf_arbiter #(
  parameter int unsigned WAIT_LIMIT = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         init_active,
  input  logic [7:0]   init_row,
  input  logic         main_valid,
  input  logic [7:0]   main_row,
  input  logic         queue_valid,
  input  logic         queue_drain,
  input  logic         queue_full,
  input  logic [7:0]   queue_row,
  input  logic [255:0] queue_data,
  input  logic         fifo_valid,
  input  logic [7:0]   fifo_row,
  output logic         main_grant,
  output logic         queue_grant,
  output logic         fifo_grant,
  output logic         sram_enable,
  output logic         sram_write,
  output logic [7:0]   sram_row,
  output logic [255:0] sram_write_data,
  output logic         starved
);

  logic background_free;
  logic queue_turn;
  logic queue_first;
  logic background_wait;
  logic [4:0] wait_cycles;

  // Serve initialization, then the lookup
  assign main_grant = main_valid & ~init_active;
  assign background_free = ~init_active & ~main_valid;

  // Alternate the image queue and the request FIFO, queue first when full
  assign queue_first = queue_full | queue_turn | ~fifo_valid;
  assign queue_grant = background_free & queue_valid & queue_first;
  assign fifo_grant = background_free & fifo_valid & ~queue_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_turn <= 1'b0;
    end else if (queue_grant | fifo_grant) begin
      queue_turn <= fifo_grant;
    end
  end

  // Report a background request that has waited WAIT_LIMIT cycles, so that stage H leaves this bank a free cycle.
  // Lookups win every cycle, so without the report a stream of lookups to this bank would stop walks and evictions.
  assign background_wait = (queue_valid | fifo_valid) & ~queue_grant & ~fifo_grant;
  assign starved = wait_cycles == 5'(WAIT_LIMIT);

  always_ff @(posedge clk) begin
    if (reset || !background_wait) begin
      wait_cycles <= '0;
    end else if (!starved) begin
      wait_cycles <= wait_cycles + 5'd1;
    end
  end

  // Macro pins
  assign sram_enable = init_active | main_valid | queue_grant | fifo_grant;
  assign sram_write = init_active | (queue_grant & queue_drain);

  always_comb begin
    if (init_active) begin
      sram_row = init_row;
    end else if (main_valid) begin
      sram_row = main_row;
    end else if (queue_grant) begin
      sram_row = queue_row;
    end else begin
      sram_row = fifo_row;
    end
  end

  // Pass the drain data straight through. The queue drives zeros while it
  // holds no drain, and it is empty during initialization, so the init write
  // needs no mux of its own.
  assign sram_write_data = queue_data;

endmodule
