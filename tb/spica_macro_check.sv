// ============================================================================
// spica_macro_check.sv
// Clock and read checks at one register file macro
// ============================================================================

// Instantiated by each macro model, so that the checks follow the macros into
// the flattened netlists of sign-off. It sees only the macro's own pins, and
// counts cycles from the simulation time and the bench's clock period.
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

  function automatic int cycle_now();
    return int'($realtime / period_ns);
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    channel = index_after(path, "u_chan");
    if (ADDR_W == 5)
      store_class = index_after(path, "g_desc[");
    macros++;
    if (channel < 0 || (ADDR_W == 5 && store_class < 0))
      unplaced++;
    foreach (watched[i])
      watched[i] = 1'b0;
  end

  // ==========================================================================
  // Clock activity
  // ==========================================================================

  // The gate passes an edge only when the port's enable was set ahead of it,
  // and the enable changes only after the edge, so every edge must meet the
  // enable high. An edge with the enable low is a pulse out of place.
  always @(posedge write_clock) begin
    if (write === 1'b1) begin
      write_cycles++;
    end else begin
      clock_errors++;
      if (clock_errors <= REPORTS)
        $display("MISMATCH cycle %0d %m: wclk pulsed with the write enable at %b", cycle_now(), write);
    end
  end

  always @(posedge read_clock) begin
    if (read === 1'b1) begin
      read_cycles++;
    end else begin
      clock_errors++;
      if (clock_errors <= REPORTS)
        $display("MISMATCH cycle %0d %m: rclk pulsed with the read enable at %b", cycle_now(), read);
    end
  end

  // Edges per macro group
  always @(posedge write_clock) begin
    if (channel >= 0)
      macro_writes[channel]++;
  end

  always @(posedge read_clock) begin
    if (channel >= 0 && store_class >= 0)
      store_reads[channel][store_class]++;
    else if (channel >= 0)
      bank_reads[channel]++;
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
      checked_at[write_address] = cycle_now();
    end
  end

  always @(posedge read_clock) begin
    if (store_class >= 0 && read === 1'b1) begin
      if (watching && watched[read_address]) begin
        scrub_reads[channel][store_class]++;
        note_gap(read_address);
      end
      checked_at[read_address] = cycle_now();
    end
  end

  task automatic note_gap(input int entry);
    int gap = cycle_now() - checked_at[entry];
    if (gap > scrub_gap[channel][store_class]) begin
      scrub_gap[channel][store_class]   = gap;
      scrub_entry[channel][store_class] = entry;
    end
  endtask

  // Watch start and end, where an entry not read since counts up to the end
  always @(scrub_watch) begin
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
