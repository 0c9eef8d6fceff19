// ============================================================================
// spine_beat_count.sv
// Stored and ungranted beats per partition and port
// ============================================================================

module spine_beat_count
  import spica_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic [CHANNELS-1:0]                 stored_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0]     stored_port,
  input  logic [CHANNELS-1:0][PORTS-1:0]      grant,
  output logic [CHANNELS-1:0][PORTS-1:0]      present,
  output logic [CHANNELS-1:0][PORTS-1:0]      spare
);

  localparam int COUNT_W = SLOT_W + 1;

  logic [CHANNELS-1:0][PORTS-1:0]              stored;
  logic [CHANNELS-1:0][PORTS-1:0][COUNT_W-1:0] count;
  logic [CHANNELS-1:0][PORTS-1:0][COUNT_W-1:0] count_granted;
  logic [CHANNELS-1:0][PORTS-1:0][COUNT_W-1:0] count_idle;

  // Stored-beat events and both outcomes of the grant, which arrives last
  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      for (int port = 0; port < PORTS; port++) begin
        stored[chan][port]        = stored_valid[chan] && stored_port[chan] == PORT_W'(port);
        count_granted[chan][port] = stored[chan][port] ? count[chan][port] : count[chan][port] - 1'b1;
        count_idle[chan][port]    = stored[chan][port] ? count[chan][port] + 1'b1 : count[chan][port];
      end
    end
  end

  // Counters
  // The present flag is kept beside each count so that the allocator starts
  // from a flop. A grant is only made while the count is above 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count   <= '0;
      present <= '0;
      spare   <= '0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (grant[chan][port]) begin
            count[chan][port]   <= count_granted[chan][port];
            present[chan][port] <= stored[chan][port] || count[chan][port] > COUNT_W'(1);
            spare[chan][port]   <= count_granted[chan][port] > COUNT_W'(1);
          end else begin
            count[chan][port]   <= count_idle[chan][port];
            present[chan][port] <= stored[chan][port] || present[chan][port];
            spare[chan][port]   <= count_idle[chan][port] > COUNT_W'(1);
          end
        end
      end
    end
  end

endmodule
