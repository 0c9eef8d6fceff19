// ============================================================================
// spica_rf32x46.sv
// 32x46 two-port register file with gated clocks
// ============================================================================

module spica_rf32x46 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  logic wclk;
  logic rclk;

  // Port clocks
  spica_clock_gate u_wgate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (wclk)
  );

  spica_clock_gate u_rgate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (rclk)
  );

  // Macro
  fakeregfile_32x46 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
