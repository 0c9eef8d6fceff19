// ============================================================================
// chan_first_set.sv
// Lowest set bit, as a balanced tree
// ============================================================================

module chan_first_set #(
  parameter int WIDTH   = 64,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int SIZE = 1 << INDEX_W;

  logic [INDEX_W:0][SIZE-1:0]              level_found;
  logic [INDEX_W:0][SIZE-1:0][INDEX_W-1:0] level_index;

  assign level_found[0] = SIZE'(bits);
  assign level_index[0] = '0;

  // Pairwise merge, low half first
  for (genvar level = 0; level < INDEX_W; level++) begin : g_level
    localparam int NODES = SIZE >> (level + 1);

    for (genvar node = 0; node < SIZE; node++) begin : g_node
      if (node < NODES) begin : g_merge
        assign level_found[level+1][node] = level_found[level][2*node] | level_found[level][2*node+1];
        assign level_index[level+1][node] = level_found[level][2*node] ? level_index[level][2*node]
                                                                       : level_index[level][2*node+1] | INDEX_W'(1 << level);
      end else begin : g_idle
        assign level_found[level+1][node] = 1'b0;
        assign level_index[level+1][node] = '0;
      end
    end
  end

  assign found = level_found[INDEX_W][0];
  assign index = level_index[INDEX_W][0];

endmodule
