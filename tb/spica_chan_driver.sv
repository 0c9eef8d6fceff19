// ============================================================================
// spica_chan_driver.sv
// Channel controller models for the reply links
// ============================================================================

module spica_chan_driver #(
  parameter int CHANNELS = 4
) (
  input  logic                       core_clk,
  input  logic [15:0]                tb_count,
  output logic [CHANNELS-1:0]        rvalid,
  input  logic [CHANNELS-1:0]        rready,
  output logic [CHANNELS-1:0][127:0] rdata,
  output logic [CHANNELS-1:0][31:0]  rside
);

  typedef struct {
    logic [127:0] data;
    logic [2:0]   port;
    logic [10:0]  id;
    logic         first;
    logic         last;
    logic         err;
    logic         absolute;
    int           deadline;
    int           gap;
    logic         hold;
  } beat_t;

  beat_t beats [CHANNELS][$];

  // Knobs
  int   gap_percent [CHANNELS];
  logic released    [CHANNELS];
  logic discarding  [CHANNELS];

  // Counters
  int   beats_moved   [CHANNELS];
  int   waiting       [CHANNELS][8];
  int   sequence_number = 0;

  logic        presenting     [CHANNELS];
  logic        head_started   [CHANNELS];
  int          idle           [CHANNELS];
  logic [15:0] burst_deadline [CHANNELS];

  initial begin
    rvalid = '0;
    rdata  = '0;
    rside  = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      gap_percent[n]    = 0;
      released[n]       = 1'b0;
      discarding[n]     = 1'b0;
      beats_moved[n]    = 0;
      for (int m = 0; m < 8; m++)
        waiting[n][m] = 0;
      presenting[n]     = 1'b0;
      head_started[n]   = 1'b0;
      idle[n]           = 0;
      burst_deadline[n] = '0;
    end
  end

  // Queue one burst. A relative deadline is stamped against tb_count when
  // the first beat is put on the link, an absolute one is sent as given.
  task automatic send(input int channel, input int port, input int id, input int length,
                      input int deadline, input bit absolute = 1'b0, input int gap = 0,
                      input bit hold_last = 1'b0, input logic [15:0] errors = 16'h0);
    beat_t beat;
    for (int i = 0; i < length; i++) begin
      beat.data     = {8'(channel), 8'(port), 16'(sequence_number), 8'(i), 32'($urandom),
                       32'($urandom), 24'($urandom)};
      beat.port     = 3'(port);
      beat.id       = 11'(id);
      beat.first    = (i == 0);
      beat.last     = (i == length - 1);
      beat.err      = errors[i];
      beat.absolute = absolute;
      beat.deadline = deadline;
      beat.gap      = (i == 0) ? 0 : gap;
      beat.hold     = hold_last && (i == length - 1) && (length > 1);
      beats[channel].push_back(beat);
    end
    sequence_number++;
    waiting[channel][port] += length;
  endtask

  function automatic int queued(input int channel);
    return beats[channel].size();
  endfunction

  function automatic int queued_for(input int channel, input int port);
    return waiting[channel][port];
  endfunction

  function automatic bit idle_link(input int channel);
    return (beats[channel].size() == 0) && !presenting[channel];
  endfunction

  task automatic release_hold(input int channel);
    released[channel] = 1'b1;
  endtask

  // Drop every queued beat, the rest of a cut burst included
  task automatic discard(input int channel);
    discarding[channel] = 1'b1;
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  always @(posedge core_clk) begin
    for (int n = 0; n < CHANNELS; n++) begin
      if (discarding[n]) begin
        beats[n].delete();
        for (int m = 0; m < 8; m++)
          waiting[n][m] = 0;
        presenting[n]   = 1'b0;
        head_started[n] = 1'b0;
        idle[n]         = 0;
        discarding[n]   = 1'b0;
        released[n]     = 1'b0;
      end else begin

        // Beat moved
        if (presenting[n] && rready[n]) begin
          beats_moved[n]++;
          if (beats[n][0].hold)
            released[n] = 1'b0;
          waiting[n][beats[n][0].port]--;
          void'(beats[n].pop_front());
          presenting[n]   = 1'b0;
          head_started[n] = 1'b0;
        end

        // Next beat
        if (!presenting[n] && beats[n].size() > 0) begin
          if (!head_started[n]) begin
            head_started[n] = 1'b1;
            idle[n] = beats[n][0].gap;
            if (gap_percent[n] > 0 && ($urandom % 100) < gap_percent[n])
              idle[n] += 1 + ($urandom % 3);
          end
          if (idle[n] > 0) begin
            idle[n]--;
          end else if (!beats[n][0].hold || released[n]) begin
            if (beats[n][0].first)
              burst_deadline[n] = beats[n][0].absolute ? 16'(beats[n][0].deadline)
                                                       : 16'(int'(tb_count) + 1 + beats[n][0].deadline);
            presenting[n] = 1'b1;
          end
        end
      end

      rvalid[n] <= presenting[n];
      if (presenting[n]) begin
        rdata[n] <= beats[n][0].data;
        rside[n] <= {beats[n][0].err, beats[n][0].last, burst_deadline[n], beats[n][0].id, beats[n][0].port};
      end
    end
  end

endmodule
