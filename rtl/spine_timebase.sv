// ============================================================================
// spine_timebase.sv
// Free-running core cycle count
// ============================================================================

module spine_timebase
  import spica_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  output logic [TIME_W-1:0] count
);

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 1'b1;
  end

endmodule
