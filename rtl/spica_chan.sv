// ============================================================================
// spica_chan.sv
// Channel partition of the read-return scheduler
// ============================================================================

module spica_chan #(
  parameter int DESCRIPTORS = spica_pkg::DESCRIPTORS
) (
  input  logic                                                  core_clk,
  input  logic                                                  core_rst_n,

  input  logic                                                  ch_rvalid,
  output logic                                                  ch_rready,
  input  logic [spica_pkg::DATA_W-1:0]                          ch_rdata,
  input  logic [spica_pkg::SIDE_W-1:0]                          ch_rside,

  output logic                                                  xb_valid,
  output logic [spica_pkg::DATA_W-1:0]                          xb_data,
  output logic [spica_pkg::PORT_W-1:0]                          xb_port,
  output logic [spica_pkg::ID_W-1:0]                            xb_id,
  output logic                                                  xb_last,
  output logic                                                  xb_err,

  output logic                                                  req_stored_valid,
  output logic [spica_pkg::PORT_W-1:0]                          req_stored_port,
  output logic                                                  req_first_valid,
  output logic [spica_pkg::PORT_W-1:0]                          req_first_port,
  output logic [spica_pkg::PORTS-1:0]                           req_urgent,

  input  logic                                                  gnt_valid,
  input  logic [spica_pkg::PORT_W-1:0]                          gnt_port,
  input  logic [spica_pkg::PORTS-1:0]                           crd_ok,

  input  logic [spica_pkg::PORTS*spica_pkg::QUANTUM_W-1:0]      cfg_quantum,
  input  logic [spica_pkg::PORTS*spica_pkg::THRESHOLD_W-1:0]    cfg_threshold,
  input  logic                                                  cfg_chan_enable,
  input  logic [spica_pkg::TIME_W-1:0]                          tb_count,

  output logic [spica_pkg::CLASSES*spica_pkg::OCC_W-1:0]        sts_slots,
  output logic [spica_pkg::CLASSES*spica_pkg::DESC_CNT_W-1:0]   sts_descs,

  input  logic                                                  scan_en,
  input  logic                                                  test_mode,
  input  logic [spica_pkg::CHAINS_CHAN-1:0]                     scan_in,
  output logic [spica_pkg::CHAINS_CHAN-1:0]                     scan_out
);

  import spica_pkg::*;

  // Outputs held idle
  always_ff @(posedge core_clk) begin
    ch_rready        <= 1'b0;
    xb_valid         <= 1'b0;
    xb_data          <= '0;
    xb_port          <= '0;
    xb_id            <= '0;
    xb_last          <= 1'b0;
    xb_err           <= 1'b0;
    req_stored_valid <= 1'b0;
    req_stored_port  <= '0;
    req_first_valid  <= 1'b0;
    req_first_port   <= '0;
    req_urgent       <= '0;
    sts_slots        <= '0;
    sts_descs        <= '0;
  end

  assign scan_out = '0;

endmodule
