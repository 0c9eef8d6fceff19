// ============================================================================
// spine_station.sv
// Beat register beside one partition
// ============================================================================

module spine_station
  import spica_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               xb_valid,
  input  logic [DATA_W-1:0]  xb_data,
  input  logic [PORT_W-1:0]  xb_port,
  input  logic [ID_W-1:0]    xb_id,
  input  logic               xb_last,
  input  logic               xb_err,
  output logic [PORTS-1:0]   select,
  output logic [DATA_W-1:0]  data,
  output logic [ID_W-1:0]    id,
  output logic               last,
  output logic               err
);

  logic beat_clk;

  // Port select, decoded ahead of the crossbar
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      select <= '0;
    else
      select <= xb_valid ? PORTS'(1) << xb_port : '0;
  end

  // Beat, loaded only with a valid beat
  spica_clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (xb_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data <= xb_data;
    id   <= xb_id;
    last <= xb_last;
    err  <= xb_err;
  end

endmodule
