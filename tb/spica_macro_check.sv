// ============================================================================
// spica_macro_check.sv
// Clock and read checks at one register file macro
// ============================================================================

// Bound into every macro instance, so that the checks follow the macros into
// the flattened netlists of sign-off. The core clock and cycle count are read
// from the testbench by name.
module spica_macro_check #(
  parameter int ADDR_W = 5
) (
  input logic              read_clock,
  input logic              write_clock,
  input logic              read,
  input logic              write,
  input logic [ADDR_W-1:0] read_address,
  input logic [ADDR_W-1:0] write_address
);

  import spica_check_pkg::*;

  localparam int ENTRIES = 1 << ADDR_W;
  localparam int REPORTS = 10;

  int   write_pulses  = 0;
  int   read_pulses   = 0;
  logic write_enabled = 1'b0;
  logic read_enabled  = 1'b0;

  int   channel       = -1;
  int   store_class   = -1;
  bit   watched       [ENTRIES];
  int   checked_at    [ENTRIES];
  bit   watching      = 1'b0;

  // Index that follows a name in the instance path, or -1
  function automatic int index_after(input string path, input string name);
    for (int i = 0; i + name.len() < path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name && path[i + name.len()] inside {["0":"9"]})
        return path[i + name.len()] - "0";
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    channel = index_after(path, "u_chan");
    if (ADDR_W == 5)
      store_class = index_after(path, "g_desc[");
    macros++;
    foreach (watched[i])
      watched[i] = 1'b0;
  end

  // ==========================================================================
  // Clock activity
  // ==========================================================================

  always @(posedge write_clock)
    write_pulses++;

  always @(posedge read_clock)
    read_pulses++;

  // The gate latches its enable while the core clock is low, so the enable
  // just before a rising edge decides the pulse of that edge.
  always @(posedge spica_tb.core_clk) begin
    write_enabled <= write;
    read_enabled  <= read;
  end

  always @(negedge spica_tb.core_clk) begin
    if (spica_tb.cycle > 2) begin
      if ((write_enabled === 1'b1) != (write_pulses == 1) || write_pulses > 1) begin
        clock_errors++;
        if (clock_errors <= REPORTS)
          $display("MISMATCH cycle %0d %m: wclk pulsed %0d times with the write enable at %b",
                   spica_tb.cycle, write_pulses, write_enabled);
      end
      if ((read_enabled === 1'b1) != (read_pulses == 1) || read_pulses > 1) begin
        clock_errors++;
        if (clock_errors <= REPORTS)
          $display("MISMATCH cycle %0d %m: rclk pulsed %0d times with the read enable at %b",
                   spica_tb.cycle, read_pulses, read_enabled);
      end
      write_cycles += (write_enabled === 1'b1);
      read_cycles  += (read_enabled === 1'b1);
    end
    write_pulses = 0;
    read_pulses  = 0;
  end

  // ==========================================================================
  // Descriptor reads
  // ==========================================================================

  // Every read result of a descriptor store is compared with the time base,
  // so a read of entry i checks descriptor i. A write starts the wait, since
  // the stamp is compared at allocation.
  always @(posedge write_clock) begin
    if (store_class >= 0 && write === 1'b1) begin
      if (scrub_mark)
        watched[write_address] = 1'b1;
      checked_at[write_address] = spica_tb.cycle;
    end
  end

  always @(posedge read_clock) begin
    if (store_class >= 0 && read === 1'b1) begin
      if (watching && watched[read_address]) begin
        scrub_reads[channel][store_class]++;
        note_gap(read_address);
      end
      checked_at[read_address] = spica_tb.cycle;
    end
  end

  task automatic note_gap(input int entry);
    int gap = spica_tb.cycle - checked_at[entry];
    if (gap > scrub_gap[channel][store_class]) begin
      scrub_gap[channel][store_class]   = gap;
      scrub_entry[channel][store_class] = entry;
    end
  endtask

  // Watch start and end, where an entry not read since counts up to the end
  always @(posedge spica_tb.core_clk) begin
    if (store_class >= 0 && scrub_watch && !watching) begin
      scrub_watched[channel][store_class] = 0;
      scrub_gap[channel][store_class]     = 0;
      scrub_reads[channel][store_class]   = 0;
      for (int i = 0; i < ENTRIES; i++)
        scrub_watched[channel][store_class] += watched[i];
    end
    if (store_class >= 0 && !scrub_watch && watching)
      for (int i = 0; i < ENTRIES; i++)
        if (watched[i]) begin
          note_gap(i);
          watched[i] = 1'b0;
        end
    watching = scrub_watch;
  end

endmodule
