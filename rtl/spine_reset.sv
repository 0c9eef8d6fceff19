// ============================================================================
// spine_reset.sv
// Core reset synchronizer and equal-depth reset pipelines
// ============================================================================

// Each partition and the spine get their own two-stage pipeline behind one
// synchronizer, so every level leaves reset at the same edge. The partition
// stages are placed beside their partition and must not be merged.
module spine_reset
  import spica_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,
  output logic [CHANNELS-1:0] chan_rst_n,
  output logic                spine_rst_n
);

  logic                core_rst_sync_n;
  logic [CHANNELS-1:0] chan_stage1_n;
  logic [CHANNELS-1:0] chan_stage2_n;
  logic                spine_stage1_n;
  logic                spine_stage2_n;

  spica_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // Reset pipelines
  always_ff @(posedge core_clk) begin
    chan_stage1_n  <= {CHANNELS{core_rst_sync_n}};
    chan_stage2_n  <= chan_stage1_n;
    spine_stage1_n <= core_rst_sync_n;
    spine_stage2_n <= spine_stage1_n;
  end

  assign chan_rst_n  = chan_stage2_n;
  assign spine_rst_n = spine_stage2_n;

endmodule
