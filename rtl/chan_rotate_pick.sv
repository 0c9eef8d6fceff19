// ============================================================================
// chan_rotate_pick.sv
// Round-robin pick starting after a pointer
// ============================================================================

module chan_rotate_pick #(
  parameter int WIDTH   = 8,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] after,
  output logic [WIDTH-1:0]   pick_hot,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0] upper_mask;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] all_below;

  // Requests above the pointer win over those at or below it
  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      upper_mask[i] = INDEX_W'(i) > after;
  end

  assign upper = request & upper_mask;

  // Lowest set bit of each group
  for (genvar i = 0; i < WIDTH; i++) begin : g_below
    assign upper_below[i] = |(upper & ((WIDTH'(1) << i) - WIDTH'(1)));
    assign all_below[i]   = |(request & ((WIDTH'(1) << i) - WIDTH'(1)));
  end

  assign pick_hot = |upper ? upper & ~upper_below : request & ~all_below;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++)
      index |= pick_hot[i] ? INDEX_W'(i) : '0;
  end

endmodule
