// ============================================================================
// spine_xbar.sv
// Station select and output register of one master port
// ============================================================================

// The allocator grants a port to at most one partition per cycle and every
// beat follows its grant at a fixed delay, so at most one station selects
// this port in a cycle and the selects need no arbitration.
module spine_xbar
  import spica_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [CHANNELS-1:0]             hit,
  input  logic [CHANNELS-1:0][DATA_W-1:0] station_data,
  input  logic [CHANNELS-1:0][ID_W-1:0]   station_id,
  input  logic [CHANNELS-1:0]             station_last,
  input  logic [CHANNELS-1:0]             station_err,
  output logic                            m_valid,
  output logic [DATA_W-1:0]               m_data,
  output logic [ID_W-1:0]                 m_id,
  output logic                            m_last,
  output logic                            m_err,
  output logic [CHAN_W-1:0]               m_chan
);

  logic [DATA_W-1:0] data_next;
  logic [ID_W-1:0]   id_next;
  logic              last_next;
  logic              err_next;
  logic [CHAN_W-1:0] chan_next;
  logic              data_clk;

  // Station select
  always_comb begin
    data_next = '0;
    id_next   = '0;
    last_next = 1'b0;
    err_next  = 1'b0;
    chan_next = '0;
    for (int chan = 0; chan < CHANNELS; chan++) begin
      data_next = data_next | ({DATA_W{hit[chan]}} & station_data[chan]);
      id_next   = id_next | ({ID_W{hit[chan]}} & station_id[chan]);
      last_next = last_next || (hit[chan] && station_last[chan]);
      err_next  = err_next || (hit[chan] && station_err[chan]);
      chan_next = chan_next | ({CHAN_W{hit[chan]}} & CHAN_W'(chan));
    end
  end

  // Sideband, zero between beats
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= |hit;
    m_id   <= id_next;
    m_last <= last_next;
    m_err  <= err_next;
    m_chan <= chan_next;
  end

  // Data, held between beats
  spica_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (|hit),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_data <= data_next;
  end

endmodule
