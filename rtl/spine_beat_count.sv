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
  output logic [CHANNELS-1:0][PORTS-1:0]      present
);

  localparam int COUNT_W = SLOT_W + 1;

  logic [CHANNELS-1:0][PORTS-1:0]              stored;
  logic [CHANNELS-1:0][PORTS-1:0][COUNT_W-1:0] count;

  // Stored-beat events
  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++)
      for (int port = 0; port < PORTS; port++)
        stored[chan][port] = stored_valid[chan] && stored_port[chan] == PORT_W'(port);
  end

  // Counters
  // The present flag is kept beside each count so that the allocator starts
  // from a flop. A grant is only made while the count is above 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count   <= '0;
      present <= '0;
    end else begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        for (int port = 0; port < PORTS; port++) begin
          case ({stored[chan][port], grant[chan][port]})
            2'b10:   count[chan][port] <= count[chan][port] + 1'b1;
            2'b01:   count[chan][port] <= count[chan][port] - 1'b1;
            default: count[chan][port] <= count[chan][port];
          endcase

          if (grant[chan][port])
            present[chan][port] <= stored[chan][port] || count[chan][port] > COUNT_W'(1);
          else
            present[chan][port] <= stored[chan][port] || present[chan][port];
        end
      end
    end
  end

endmodule
