// Way write buffer

module sf_way_writes (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         hit_push,
  input  logic         hit_bank,
  input  logic [7:0]   hit_row,
  input  logic [1:0]   hit_slot,
  input  logic [63:0]  hit_code,
  input  logic         bg_push,
  input  logic         bg_bank,
  input  logic [7:0]   bg_row,
  input  logic [1:0]   bg_slot,
  input  logic [63:0]  bg_code,
  output logic [2:0]   free_count,
  output logic         head_valid,
  output logic         head_bank,
  output logic [7:0]   head_row,
  output logic [1:0]   head_slot,
  output logic [63:0]  head_code,
  input  logic         head_take0,
  input  logic         head_take1,
  output logic         has_entry0,
  output logic         has_entry1,
  input  logic [7:0]   lookup_row0,
  input  logic [1:0]   lookup_slot0,
  input  logic [7:0]   lookup_row1,
  input  logic [1:0]   lookup_slot1,
  output logic         override_valid0,
  output logic [63:0]  override_code0,
  output logic         override_valid1,
  output logic [63:0]  override_code1,
  output logic         idle
);

  localparam int unsigned DEPTH = 6;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] bank;
  logic [7:0] row [DEPTH];
  logic [1:0] slot [DEPTH];
  logic [63:0] code [DEPTH];
  logic [2:0] head;
  logic [2:0] tail;

  logic pop;
  logic [2:0] bg_index;
  logic [DEPTH-1:0] load_hit;
  logic [DEPTH-1:0] load_bg;
  logic [DEPTH-1:0] superseded;
  logic same_pushes;
  logic [DEPTH-1:0] match0;
  logic [DEPTH-1:0] match1;

  // Step a pointer around the ring
  function automatic logic [2:0] next_index(logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Push the hit first, then the background write
  assign pop = head_take0 | head_take1;
  assign bg_index = hit_push ? next_index(tail) : tail;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_load
    assign load_hit[entry] = hit_push & (tail == entry);
    assign load_bg[entry] = bg_push & (bg_index == entry);
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      free_count <= 3'(DEPTH);
    end else begin
      if (pop) begin
        head <= next_index(head);
      end
      if (bg_push) begin
        tail <= next_index(bg_index);
      end else if (hit_push) begin
        tail <= next_index(tail);
      end
      free_count <= free_count + 3'(pop) - 3'(hit_push) - 3'(bg_push);
    end
  end

  // Entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic entry_bank;
    logic [7:0] entry_row;
    logic [1:0] entry_slot;
    logic [63:0] entry_code;

    logic hit_same;
    logic bg_same;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry] <= 1'b0;
      end else if (load_hit[entry] | load_bg[entry]) begin
        valid[entry] <= 1'b1;
      end else if (pop & (head == entry)) begin
        valid[entry] <= 1'b0;
      end
    end

    // Mark an entry once a younger write of its slot arrives
    // A superseded entry still drains in order, but lookups take only the youngest write of a slot, which is then the
    // one entry of that slot left unmarked. Its superseding write is younger, so it leaves the buffer later.
    assign hit_same = hit_push & (bank[entry] == hit_bank) & (row[entry] == hit_row) & (slot[entry] == hit_slot);
    assign bg_same = bg_push & (bank[entry] == bg_bank) & (row[entry] == bg_row) & (slot[entry] == bg_slot);

    always_ff @(posedge clk) begin
      if (load_hit[entry]) begin
        superseded[entry] <= bg_push & same_pushes;
      end else if (load_bg[entry]) begin
        superseded[entry] <= 1'b0;
      end else begin
        superseded[entry] <= superseded[entry] | (valid[entry] & (hit_same | bg_same));
      end
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(load_hit[entry] | load_bg[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load_hit[entry]) begin
        entry_bank <= hit_bank;
        entry_row <= hit_row;
        entry_slot <= hit_slot;
        entry_code <= hit_code;
      end else begin
        entry_bank <= bg_bank;
        entry_row <= bg_row;
        entry_slot <= bg_slot;
        entry_code <= bg_code;
      end
    end

    assign bank[entry] = entry_bank;
    assign row[entry] = entry_row;
    assign slot[entry] = entry_slot;
    assign code[entry] = entry_code;
  end

  // Oldest entry
  assign head_valid = valid[head];
  assign head_bank = bank[head];
  assign head_row = row[head];
  assign head_slot = slot[head];
  assign head_code = code[head];

  assign has_entry0 = |(valid & ~bank);
  assign has_entry1 = |(valid & bank);
  assign idle = ~(|valid);

  // Note a hit and a background write of one slot in the same cycle, where the background write is the younger
  assign same_pushes = (hit_bank == bg_bank) & (hit_row == bg_row) & (hit_slot == bg_slot);

  // Match the slot being read in each bank
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_match
    assign match0[entry] = valid[entry] & ~bank[entry] & (row[entry] == lookup_row0) & (slot[entry] == lookup_slot0);
    assign match1[entry] = valid[entry] & bank[entry] & (row[entry] == lookup_row1) & (slot[entry] == lookup_slot1);
  end

  // Take the youngest matching write, the one that is not superseded
  always_comb begin
    override_code0 = '0;
    override_code1 = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (match0[entry] & ~superseded[entry]) begin
        override_code0 = override_code0 | code[entry];
      end
      if (match1[entry] & ~superseded[entry]) begin
        override_code1 = override_code1 | code[entry];
      end
    end
  end

  assign override_valid0 = |match0;
  assign override_valid1 = |match1;

endmodule
