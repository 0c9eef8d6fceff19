// ============================================================================
// chan_class_bank.sv
// Beat bank of one traffic class
// ============================================================================

module chan_class_bank
  import spica_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  input  logic              write,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [DATA_W-1:0] write_data,

  input  logic              read,
  input  logic [SLOT_W-1:0] read_slot,
  output logic [DATA_W-1:0] read_data
);

  localparam int HALF = DATA_W / 2;

  // Low half
  spica_rf64x64 u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_slot),
    .wdata   (write_data[HALF-1:0]),
    .ren     (read),
    .raddr   (read_slot),
    .rdata   (read_data[HALF-1:0])
  );

  // High half
  spica_rf64x64 u_high (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_slot),
    .wdata   (write_data[DATA_W-1:HALF]),
    .ren     (read),
    .raddr   (read_slot),
    .rdata   (read_data[DATA_W-1:HALF])
  );

endmodule
