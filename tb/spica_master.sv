// ============================================================================
// spica_master.sv
// Master port models with credit-managed buffers
// ============================================================================

module spica_master #(
  parameter int PORTS       = 8,
  parameter int PORT_CREDIT = 32
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             armed,
  input  int               cycle,
  input  logic [PORTS-1:0] valid,
  output logic [PORTS-1:0] credit,
  output int               errors
);

  // Entry release policies
  localparam int PROMPT = 0;
  localparam int RATE   = 1;
  localparam int HOLD   = 2;
  localparam int DELAY  = 3;
  localparam int RANDOM = 4;
  localparam int SPREAD = 5;

  int mode         [PORTS];
  int setting      [PORTS];
  int credit_delay [PORTS];

  int occupancy    [PORTS];
  int free_now     [PORTS];
  int rate_count   [PORTS];
  int peak         [PORTS];

  int arrival   [PORTS][$];
  int pulse_due [PORTS][$];

  initial begin
    credit = '0;
    errors = 0;
    for (int m = 0; m < PORTS; m++) begin
      mode[m]         = PROMPT;
      setting[m]      = 1;
      credit_delay[m] = 0;
      occupancy[m]    = 0;
      free_now[m]     = 0;
      rate_count[m]   = 0;
      peak[m]         = 0;
    end
  end

  task automatic set_mode(input int port, input int new_mode, input int value = 1, input int delay = 0);
    mode[port]         = new_mode;
    setting[port]      = (value < 1) ? 1 : value;
    credit_delay[port] = delay;
  endtask

  task automatic set_all(input int new_mode, input int value = 1, input int delay = 0);
    for (int m = 0; m < PORTS; m++)
      set_mode(m, new_mode, value, delay);
  endtask

  // Free entries now, whatever the policy
  task automatic free_entries(input int port, input int count);
    free_now[port] += count;
  endtask

  // Credit pulses with no entry freed, for a port whose count is 0
  task automatic extra_pulses(input int port, input int count);
    for (int i = 0; i < count; i++)
      pulse_due[port].push_back(cycle + 1);
  endtask

  function automatic int pending_pulses(input int port);
    return pulse_due[port].size();
  endfunction

  function automatic int unreturned(input int port);
    return occupancy[port] + pulse_due[port].size();
  endfunction

  // SPREAD returns each credit 1 to setting cycles after its beat, the delay
  // drawn uniformly per beat. An entry is filed under its release cycle, in
  // order, so that release takes the queue's head as in DELAY. Two releases
  // in one cycle still leave one pulse per cycle, so a credit can come later.
  always @(posedge core_clk) begin
    int release_count;
    int due;
    int place;

    for (int m = 0; m < PORTS; m++) begin

      // The link restarts with the slice after a core reset
      if (!core_rst_n || !armed) begin
        occupancy[m] = 0;
        arrival[m].delete();
        pulse_due[m].delete();
        free_now[m]   = 0;
        rate_count[m] = 0;
        credit[m]    <= 1'b0;
      end else begin

        // Arrival
        if (valid[m]) begin
          occupancy[m]++;
          if (mode[m] == SPREAD) begin
            due   = cycle + int'($urandom % setting[m]);
            place = arrival[m].size();
            while (place > 0 && arrival[m][place - 1] > due)
              place--;
            arrival[m].insert(place, due);
          end else begin
            arrival[m].push_back(cycle);
          end
          if (occupancy[m] > peak[m])
            peak[m] = occupancy[m];
          if (occupancy[m] > PORT_CREDIT) begin
            errors++;
            $display("MISMATCH cycle %0d m%0d_valid: beat into a full buffer, %0d entries held",
                     cycle, m, occupancy[m]);
          end
        end

        // Release
        release_count = 0;
        case (mode[m])
          PROMPT: release_count = occupancy[m];
          HOLD:   release_count = 0;
          RATE: begin
            rate_count[m]++;
            if (rate_count[m] >= setting[m]) begin
              rate_count[m] = 0;
              release_count = (occupancy[m] > 0) ? 1 : 0;
            end
          end
          DELAY, RANDOM:
            for (int i = 0; i < arrival[m].size(); i++)
              if (cycle - arrival[m][i] >= setting[m])
                release_count++;
          SPREAD:
            while (release_count < arrival[m].size() && arrival[m][release_count] <= cycle)
              release_count++;
          default: release_count = 0;
        endcase
        if (mode[m] == RANDOM && release_count > 0 && ($urandom % 2) == 0)
          release_count = 0;
        release_count += free_now[m];
        free_now[m] = 0;
        if (release_count > occupancy[m])
          release_count = occupancy[m];
        for (int i = 0; i < release_count; i++) begin
          void'(arrival[m].pop_front());
          pulse_due[m].push_back(cycle + 1 + credit_delay[m]);
        end
        occupancy[m] -= release_count;

        // One pulse per cycle
        if (pulse_due[m].size() > 0 && pulse_due[m][0] <= cycle + 1) begin
          void'(pulse_due[m].pop_front());
          credit[m] <= 1'b1;
        end else begin
          credit[m] <= 1'b0;
        end
      end
    end
  end

endmodule
