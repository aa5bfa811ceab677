// Bank image queue

module sf_image_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   lookup_row,
  input  logic [3:0]   lookup_select,
  output logic         override_valid,
  output logic [63:0]  override_code,
  input  logic [255:0] row_image,
  input  logic         fill_valid,
  input  logic         fill_entry,
  input  logic         hit_valid,
  input  logic         hit_has_image,
  input  logic [7:0]   hit_row,
  input  logic [1:0]   hit_slot,
  input  logic [63:0]  hit_code,
  output logic         hit_ready,
  input  logic         head_valid,
  input  logic [7:0]   head_row,
  input  logic [1:0]   head_slot,
  input  logic [63:0]  head_code,
  output logic         head_take,
  output logic         service_valid,
  output logic         service_drain,
  output logic         service_full,
  output logic         service_entry,
  output logic [7:0]   service_row,
  output logic [255:0] service_data,
  input  logic         service_grant,
  output logic         empty
);

  logic [1:0] valid;
  logic [1:0] fresh;
  logic [1:0] refreshing;
  logic [1:0][7:0] row;
  logic [1:0][3:0] dirty;
  logic [63:0] data [2][4];
  logic older;

  logic [1:0] wants;
  logic [1:0] drain_select;
  logic [1:0] drain;
  logic [1:0] refresh;
  logic [1:0] hit_match;
  logic [1:0] head_match;
  logic [1:0] hit_merge;
  logic [1:0] head_merge;
  logic write_offered;
  logic [1:0] merge;
  logic [7:0] write_row;
  logic [1:0] write_slot;
  logic [63:0] write_code;
  logic [1:0] merge_write;
  logic [1:0] allocate;
  logic [1:0] fill;
  logic [1:0] lookup_match;
  logic [1:0][63:0] entry_code;
  logic allocate_fresh;
  logic [63:0] slot_source [4];

  // Pick the older entry that has work
  assign wants = valid & ~refreshing;
  assign service_valid = |wants;
  assign service_entry = wants[1] & (~wants[0] | older);
  assign service_drain = fresh[service_entry];
  assign service_row = row[service_entry];
  assign service_full = &valid;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_service
    assign drain_select[entry] = wants[entry] & fresh[entry] & (service_entry == entry);
    assign drain[entry] = service_grant & drain_select[entry];
    assign refresh[entry] = service_grant & ~fresh[entry] & (service_entry == entry);
  end

  // Select the drain image, zero when no entry drains
  always_comb begin
    service_data = '0;
    for (int entry = 0; entry < 2; entry++) begin
      for (int slot = 0; slot < 4; slot++) begin
        service_data[64 * slot +: 64] = service_data[64 * slot +: 64] | (data[entry][slot] & {64{drain_select[entry]}});
      end
    end
  end

  // Merge into the entry of the row unless it drains now, else take a free entry
  for (genvar entry = 0; entry < 2; entry++) begin : gen_write
    assign hit_match[entry] = valid[entry] & (row[entry] == hit_row);
    assign head_match[entry] = valid[entry] & (row[entry] == head_row);
    assign hit_merge[entry] = hit_match[entry] & ~drain[entry];
    assign head_merge[entry] = head_match[entry] & ~drain[entry];
    assign fill[entry] = fill_valid & (fill_entry == entry);
  end

  // An entry that drains in this cycle can take a new row in the same cycle
  assign hit_ready = (|hit_merge) | ~(&valid) | (|drain);

  // Hold the head while a refresh fills, so that every slot loads from one
  // shared source: the write code in its slot, the row image elsewhere
  assign head_take = head_valid & ~fill_valid & ((|head_merge) | ~(&valid) | (|drain));

  // Take the head or the hit. They never meet, because the way buffer offers a
  // head only while it holds a write of this bank, and the hit then waits there.
  assign merge = head_valid ? head_merge : hit_merge;
  assign write_row = head_valid ? head_row : hit_row;
  assign write_slot = head_valid ? head_slot : hit_slot;
  assign write_code = head_valid ? head_code : hit_code;

  // Merge or allocate without waiting for hit_ready or head_take. A merge or a free or draining entry is exactly
  // what makes them true, and a head and a hit never meet, so the offered write alone decides.
  assign write_offered = head_valid ? ~fill_valid : hit_valid;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_merge
    assign merge_write[entry] = write_offered & merge[entry];
  end

  assign allocate[0] = write_offered & ~(|merge) & (~valid[0] | drain[0]);
  assign allocate[1] = write_offered & ~(|merge) & valid[0] & ~drain[0] & (~valid[1] | drain[1]);

  // Keep an image only if no write of the row is pending. When an entry of the
  // row drains in this cycle the new entry waits for a refresh read, because
  // the drain reaches the macro after the image was read.
  assign allocate_fresh = ~head_valid & hit_has_image & ~(|hit_match);

  // Entry state
  for (genvar entry = 0; entry < 2; entry++) begin : gen_state
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        valid[entry] <= 1'b1;
      end else if (drain[entry]) begin
        valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        refreshing[entry] <= 1'b0;
      end else if (refresh[entry]) begin
        refreshing[entry] <= 1'b1;
      end else if (fill[entry]) begin
        refreshing[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fresh[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        fresh[entry] <= allocate_fresh;
      end else if (fill[entry]) begin
        fresh[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        row[entry] <= write_row;
        dirty[entry] <= 4'b0001 << write_slot;
      end else if (merge_write[entry]) begin
        dirty[entry] <= dirty[entry] | (4'b0001 << write_slot);
      end
    end
  end

  // Order of allocation
  always_ff @(posedge clk) begin
    if (reset) begin
      older <= 1'b0;
    end else if (allocate[0]) begin
      older <= 1'b1;
    end else if (allocate[1]) begin
      older <= 1'b0;
    end
  end

  // Load value of each slot
  for (genvar slot = 0; slot < 4; slot++) begin : gen_source
    assign slot_source[slot] = (~fill_valid & (write_slot == slot)) ? write_code : row_image[64 * slot +: 64];
  end

  // Slot data, each slot behind its own clock gate
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
      logic slot_write;
      logic slot_image;
      logic slot_fill;
      logic slot_enable;
      logic slot_clk;
      logic [63:0] slot_data;

      assign slot_write = (merge_write[entry] | allocate[entry]) & (write_slot == slot);
      assign slot_image = allocate[entry] & allocate_fresh & (write_slot != slot);
      assign slot_fill = fill[entry] & ~dirty[entry][slot];
      assign slot_enable = slot_write | slot_image | slot_fill;

      sf_clock_gate u_gate (
        .clk(clk),
        .enable(slot_enable),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data <= slot_source[slot];
      end

      assign data[entry][slot] = slot_data;
    end
  end

  // Dirty slot being read, with the slot one-hot
  for (genvar entry = 0; entry < 2; entry++) begin : gen_lookup
    assign lookup_match[entry] = valid[entry] & (row[entry] == lookup_row) & (|(dirty[entry] & lookup_select));
  end

  // Select each entry's slot beside the row compare, so the match gates only the last step
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_code[entry] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        entry_code[entry] = entry_code[entry] | (data[entry][slot] & {64{lookup_select[slot]}});
      end
    end
  end

  assign override_code = (entry_code[0] & {64{lookup_match[0]}}) | (entry_code[1] & {64{lookup_match[1]}});

  assign override_valid = |lookup_match;

  assign empty = ~(|valid);

endmodule
