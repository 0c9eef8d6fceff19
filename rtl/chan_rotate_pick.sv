// ============================================================================
// chan_rotate_pick.sv
// Round-robin pick starting after a pointer
// ============================================================================

// WIDTH must be a power of two, so that the index arithmetic wraps by itself.
module chan_rotate_pick #(
  parameter int WIDTH   = 8,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] after,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  logic [INDEX_W-1:0] start;
  logic [WIDTH-1:0]   rotated;
  logic [INDEX_W-1:0] offset;

  // Rotate so that the slot after the pointer is bit 0
  assign start = after + 1'b1;

  always_comb begin
    for (int i = 0; i < WIDTH; i++)
      rotated[i] = request[INDEX_W'(i) + start];
  end

  chan_first_set #(
    .WIDTH (WIDTH)
  ) u_first (
    .bits  (rotated),
    .found (found),
    .index (offset)
  );

  assign index = offset + start;

endmodule
