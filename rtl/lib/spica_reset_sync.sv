// ============================================================================
// spica_reset_sync.sv
// Reset synchronizer with test bypass
// ============================================================================

// The two stages are the only flops without scan. In test mode the reset pin
// drives the domain directly, so the tester controls reset during capture.
module spica_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
