// ============================================================================
// chan_alloc.sv
// Beat slot and descriptor allocation per class
// ============================================================================

module chan_alloc #(
  parameter int DESCRIPTORS = spica_pkg::DESCRIPTORS
) (
  input  logic                                           clk,
  input  logic                                           rst_n,

  input  logic                                           entry_valid,
  input  logic [spica_pkg::SIDE_W-1:0]                   entry_side,
  output logic                                           entry_take,

  input  logic [spica_pkg::CLASSES-1:0]                  slot_free,
  input  logic [spica_pkg::CLASSES-1:0][spica_pkg::SLOT_W-1:0] slot_free_index,
  input  logic                                           desc_free,
  input  logic [spica_pkg::CLASSES-1:0]                  desc_free_class,
  input  logic [4:0]                                     desc_free_index,

  output logic [spica_pkg::CLASSES-1:0]                  beat_write,
  output logic [spica_pkg::CLASSES-1:0][spica_pkg::SLOT_W-1:0] class_slot,
  output logic [spica_pkg::PORT_W-1:0]                   beat_port,
  output logic [spica_pkg::SLOT_W-1:0]                   beat_slot,
  output logic                                           beat_last,
  output logic                                           beat_err,

  output logic [spica_pkg::CLASSES-1:0]                  desc_write,
  output logic                                           desc_first,
  output logic [4:0]                                     desc_index,
  output logic [spica_pkg::ID_W-1:0]                     desc_id,
  output logic [spica_pkg::DEADLINE_W-1:0]               desc_deadline,
  output logic [4:0]                                     desc_count,

  output logic                                           stored_valid,
  output logic [spica_pkg::PORT_W-1:0]                   stored_port,
  output logic [spica_pkg::CLASSES*spica_pkg::OCC_W-1:0] slots_used,
  output logic [spica_pkg::CLASSES*spica_pkg::DESC_CNT_W-1:0] descs_used
);

  import spica_pkg::*;

  localparam logic [4:0] COUNT_OPEN = 5'(MAX_BURST);

  logic [PORT_W-1:0]      port;
  logic                   last;
  logic [CLASSES-1:0]     class_hot;

  logic [CLASSES-1:0][SLOTS-1:0]       slot_map;
  logic [CLASSES-1:0][SLOTS-1:0]       slot_map_next;
  logic [CLASSES-1:0][DESCRIPTORS-1:0] desc_map;
  logic [CLASSES-1:0][DESCRIPTORS-1:0] desc_map_left;
  logic [CLASSES-1:0]                  slot_found;
  logic [CLASSES-1:0][SLOT_W-1:0]      slot_pick;
  logic [CLASSES-1:0]                  slot_found_next;
  logic [CLASSES-1:0][SLOT_W-1:0]      slot_pick_next;
  logic [CLASSES-1:0]                  desc_found;
  logic [CLASSES-1:0][4:0]             desc_pick;
  logic [CLASSES-1:0]                  desc_found_next;
  logic [CLASSES-1:0][4:0]             desc_pick_next;

  logic                   in_burst;
  logic [4:0]             burst_desc;
  logic [4:0]             burst_beats;

  logic                   first;
  logic                   slot_ready;
  logic                   desc_ready;
  logic [SLOT_W-1:0]      slot;
  logic [4:0]             new_desc;
  logic [4:0]             beats;

  logic [CLASSES-1:0][OCC_W-1:0]      slot_count;
  logic [CLASSES-1:0][DESC_CNT_W-1:0] desc_count_used;

  // Sideband fields
  assign port          = entry_side[SIDE_PORT_LSB +: PORT_W];
  assign last          = entry_side[SIDE_LAST_BIT];
  assign desc_id       = entry_side[SIDE_ID_LSB +: ID_W];
  assign desc_deadline = entry_side[SIDE_DEADLINE_LSB +: DEADLINE_W];

  always_comb begin
    class_hot = '0;
    class_hot[class_of(port)] = 1'b1;
  end

  // Free maps after this cycle
  always_comb begin
    slot_map_next = slot_map;
    desc_map_left = desc_map;
    for (int c = 0; c < CLASSES; c++) begin
      if (beat_write[c])
        slot_map_next[c][slot_pick[c]] = 1'b0;
      if (slot_free[c])
        slot_map_next[c][slot_free_index[c]] = 1'b1;
      if (desc_write[c] && first)
        desc_map_left[c][desc_pick[c]] = 1'b0;
    end
  end

  // Next free slot and descriptor per class, picked a cycle ahead so that
  // each bank's write address comes straight from a flop. A descriptor freed
  // in a cycle joins the pick one cycle later.
  for (genvar c = 0; c < CLASSES; c++) begin : g_pick
    chan_first_set #(
      .WIDTH (SLOTS)
    ) u_slot (
      .bits  (slot_map_next[c]),
      .found (slot_found_next[c]),
      .index (slot_pick_next[c])
    );

    chan_first_set #(
      .WIDTH   (DESCRIPTORS),
      .INDEX_W (5)
    ) u_desc (
      .bits  (desc_map_left[c]),
      .found (desc_found_next[c]),
      .index (desc_pick_next[c])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_found <= '1;
      slot_pick  <= '0;
      desc_found <= '1;
      desc_pick  <= '0;
    end else begin
      slot_found <= slot_found_next;
      slot_pick  <= slot_pick_next;
      desc_found <= desc_found_next;
      desc_pick  <= desc_pick_next;
    end
  end

  always_comb begin
    slot     = '0;
    new_desc = '0;
    for (int c = 0; c < CLASSES; c++) begin
      slot     |= class_hot[c] ? slot_pick[c] : '0;
      new_desc |= class_hot[c] ? desc_pick[c] : '0;
    end
  end

  // Drain when the class can take the beat
  assign first      = !in_burst;
  assign slot_ready = |(class_hot & slot_found);
  assign desc_ready = |(class_hot & desc_found);
  assign entry_take = entry_valid && slot_ready && (desc_ready || !first);

  // Beat write
  assign beat_write = entry_take ? class_hot : '0;
  assign class_slot = slot_pick;
  assign beat_port  = port;
  assign beat_slot  = slot;
  assign beat_last  = last;
  assign beat_err   = entry_side[SIDE_ERR_BIT];

  // Descriptor write on the first beat, count completed on the last
  assign beats      = first ? 5'd1 : burst_beats + 5'd1;
  assign desc_first = first;
  assign desc_index = first ? new_desc : burst_desc;
  assign desc_count = last ? beats : COUNT_OPEN;
  assign desc_write = (entry_take && (first || last)) ? class_hot : '0;

  // Burst in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else if (entry_take) begin
      in_burst <= !last;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      burst_desc  <= desc_index;
      burst_beats <= beats;
    end
  end

  // Free maps
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (!rst_n) begin
        slot_map[c] <= '1;
        desc_map[c] <= '1;
      end else begin
        slot_map[c] <= slot_map_next[c];
        desc_map[c] <= desc_map_left[c];
        if (desc_free && desc_free_class[c])
          desc_map[c][desc_free_index] <= 1'b1;
      end
    end
  end

  // Stored-beat report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= entry_take;
    end
  end

  always_ff @(posedge clk) begin
    stored_port <= port;
  end

  // Occupancy
  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (!rst_n) begin
        slot_count[c]      <= '0;
        desc_count_used[c] <= '0;
      end else begin
        slot_count[c]      <= slot_count[c] + OCC_W'(beat_write[c]) - OCC_W'(slot_free[c]);
        desc_count_used[c] <= desc_count_used[c] + DESC_CNT_W'(desc_write[c] && first)
                                                 - DESC_CNT_W'(desc_free && desc_free_class[c]);
      end
    end
  end

  assign slots_used = slot_count;
  assign descs_used = desc_count_used;

endmodule
