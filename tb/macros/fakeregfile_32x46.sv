// ============================================================================
// fakeregfile_32x46.sv
// Behavioural model of the 32x46 register file macro
// ============================================================================

// Reads and writes are both registered on their own clocks. A read of the
// word that is written at the same edge returns unknown data, as the macro
// gives no defined value there.
module fakeregfile_32x46 (
  input  logic            rclk,
  input  logic            wclk,
  input  logic            ren_in,
  input  logic [4:0]      raddr_in,
  output logic [45:0]     rdata_out,
  input  logic            wen_in,
  input  logic [4:0]      waddr_in,
  input  logic [45:0]     wdata_in,
  input  logic [45:0]     wmask_in
);

  logic [45:0] mem [0:31];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Pin checks
  spica_macro_check #(
    .ADDR_W (5)
  ) u_macro_check (
    .read_clock    (rclk),
    .write_clock   (wclk),
    .read          (ren_in),
    .write         (wen_in),
    .read_address  (raddr_in),
    .write_address (waddr_in)
  );

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
