// Queue with a registered head

module sf_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 2,
  parameter bit HEAD_GATE = 1'b1,
  parameter bit FLAGS = 1'b0,
  localparam int unsigned COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        allow,
  output logic                        ready,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        push_flag,
  input  logic                        pop,
  output logic                        out_valid,
  output logic [WIDTH-1:0]            out_data,
  output logic                        out_flag,
  input  logic [DEPTH-1:0]            flag_set,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data,
  output logic [DEPTH-1:0]            entry_flag,
  output logic [COUNT_BITS-1:0]       count
);

  // The head register is entry 0, the ring behind it holds entries 1 to DEPTH-1
  localparam int unsigned RING = DEPTH - 1;
  localparam int unsigned POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;

  logic [RING-1:0] ring_valid;
  logic [RING-1:0] ring_flag;
  logic [RING-1:0][WIDTH-1:0] ring_data;
  logic [POINTER_BITS-1:0] ring_head;
  logic [POINTER_BITS-1:0] ring_tail;
  logic ring_empty;

  logic load_head;
  logic from_ring;
  logic bypass;
  logic to_ring;
  logic head_clk;
  logic [WIDTH-1:0] head_source;
  logic [COUNT_BITS-1:0] count_next;

  // Step a ring pointer
  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RING - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Route the push to the head register or the ring
  assign ring_empty = ~(|ring_valid);
  assign load_head = ~out_valid | pop;
  assign from_ring = load_head & ~ring_empty;
  assign bypass = load_head & ring_empty & push;
  assign to_ring = push & ~bypass;

  // Head register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (from_ring | bypass) begin
      out_valid <= 1'b1;
    end else if (load_head) begin
      out_valid <= 1'b0;
    end
  end

  // Entry flags, only in a queue that uses them
  if (FLAGS) begin : gen_head_flag
    always_ff @(posedge clk) begin
      if (reset) begin
        out_flag <= 1'b0;
      end else if (from_ring) begin
        out_flag <= ring_flag[ring_head] | flag_set[1 + ring_head];
      end else if (bypass) begin
        out_flag <= push_flag;
      end else if (load_head) begin
        out_flag <= 1'b0;
      end else begin
        out_flag <= out_flag | flag_set[0];
      end
    end
  end else begin : gen_no_head_flag
    assign out_flag = 1'b0;
  end

  assign head_source = ring_empty ? push_data : ring_data[ring_head];

  if (HEAD_GATE) begin : gen_head_gate
    sf_clock_gate u_head_gate (
      .clk(clk),
      .enable(from_ring | bypass),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      out_data <= head_source;
    end
  end else begin : gen_head_enable
    // Load the head through a data enable where the pop settles too late for a clock gate's enable. A head that
    // empties may load anything, because out_valid qualifies it.
    always_ff @(posedge clk) begin
      if (load_head) begin
        out_data <= head_source;
      end
    end
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_head <= '0;
      ring_tail <= '0;
    end else begin
      if (from_ring) begin
        ring_head <= next_pointer(ring_head);
      end
      if (to_ring) begin
        ring_tail <= next_pointer(ring_tail);
      end
    end
  end

  // Ring entries
  for (genvar slot = 0; slot < RING; slot++) begin : gen_ring
    logic write;
    logic read;
    logic load;
    logic slot_clk;

    assign write = to_ring & (ring_tail == POINTER_BITS'(slot));
    assign read = from_ring & (ring_head == POINTER_BITS'(slot));

    // Clock the tail slot on every push, even one that bypasses to the head. A bypass needs an empty ring, so the
    // slot holds nothing, and the enable then waits for no pop.
    assign load = push & (ring_tail == POINTER_BITS'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        ring_valid[slot] <= 1'b0;
      end else if (write) begin
        ring_valid[slot] <= 1'b1;
      end else if (read) begin
        ring_valid[slot] <= 1'b0;
      end
    end

    if (FLAGS) begin : gen_flag
      always_ff @(posedge clk) begin
        if (reset) begin
          ring_flag[slot] <= 1'b0;
        end else if (write) begin
          ring_flag[slot] <= push_flag;
        end else if (read) begin
          ring_flag[slot] <= 1'b0;
        end else begin
          ring_flag[slot] <= ring_flag[slot] | (ring_valid[slot] & flag_set[1 + slot]);
        end
      end
    end else begin : gen_no_flag
      assign ring_flag[slot] = 1'b0;
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ring_data[slot] <= push_data;
    end

    assign entry_valid[1 + slot] = ring_valid[slot];
    assign entry_data[1 + slot] = ring_data[slot];
    assign entry_flag[1 + slot] = ring_flag[slot];
  end

  assign entry_valid[0] = out_valid;
  assign entry_data[0] = out_data;
  assign entry_flag[0] = out_flag;

  // Count and ready
  always_comb begin
    count = COUNT_BITS'(out_valid);
    for (int slot = 0; slot < RING; slot++) begin
      count = count + COUNT_BITS'(ring_valid[slot]);
    end
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop & out_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= allow & (count_next < COUNT_BITS'(DEPTH));
    end
  end

endmodule
