// ============================================================================
// spica_sync.sv
// Two-stage level synchronizer
// ============================================================================

// The stages carry no reset, so that nothing but the foreign signal enters
// the first stage. Both clocks run during reset, so an unknown start value
// clears within two cycles.
module spica_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
