// ============================================================================
// chan_desc_class.sv
// Descriptor store, links and overdue scrub of one class
// ============================================================================

module chan_desc_class #(
  parameter int         DESCRIPTORS = spica_pkg::DESCRIPTORS,
  parameter logic [1:0] CLASS       = spica_pkg::CLASS_HRT
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [spica_pkg::TIME_W-1:0]                  time_now,

  input  logic                                          write,
  input  logic                                          write_first,
  input  logic [4:0]                                    write_index,
  input  logic [spica_pkg::ID_W-1:0]                    write_id,
  input  logic [spica_pkg::DEADLINE_W-1:0]              write_deadline,
  input  logic [4:0]                                    write_count,

  input  logic                                          grant_valid,
  input  logic [spica_pkg::PORT_W-1:0]                  grant_port,

  input  logic [spica_pkg::PORTS-1:0]                   wait_valid,
  input  logic [spica_pkg::PORTS-1:0][4:0]              wait_index,
  input  logic [spica_pkg::PORTS-1:0]                   fetch_valid,
  input  logic [spica_pkg::PORTS-1:0][4:0]              fetch_index,
  input  logic [spica_pkg::PORTS-1:0]                   take,
  input  logic [spica_pkg::PORTS-1:0]                   link_write,
  input  logic [spica_pkg::PORTS-1:0][4:0]              link_index,
  input  logic [spica_pkg::PORTS-1:0]                   head_late,
  input  logic [spica_pkg::PORTS-1:0][4:0]              head_index,

  output logic                                          issue_old,
  output logic                                          issue_new,
  output logic                                          hazard,
  output logic [spica_pkg::ID_W-1:0]                    read_id,
  output logic [spica_pkg::DEADLINE_W-1:0]              read_deadline,
  output logic [4:0]                                    read_count,
  output logic [4:0]                                    link_next,
  output logic [DESCRIPTORS-1:0]                        overdue,
  output logic                                          starved
);

  import spica_pkg::*;

  // Scrub every 32 idle cycles at most, and force a slot after 256 cycles
  // without one. A forced scrub still yields to a delayed prefetch, so while
  // one is waiting at the limit the class reports itself starved and the
  // partition asks the spine for no grants until the read port is free.
  localparam int STARVE_W    = 8;
  localparam int SCRUB_GAP   = 32;
  localparam int SCRUB_LIMIT = 256;

  localparam int FILL_W = DESC_W - ID_W - DEADLINE_W - 5;

  logic [PORTS-1:0] member;

  logic [DESCRIPTORS-1:0][4:0] link;
  logic [4:0]                  scrub_index;
  logic [STARVE_W-1:0]         starve;

  logic                        old_valid;
  logic [4:0]                  old_index;
  logic                        candidate;
  logic [4:0]                  candidate_index;
  logic                        take_here;
  logic                        forced;
  logic                        scrub_due;
  logic                        scrub;
  logic                        read;
  logic [4:0]                  read_index;

  logic [DESC_W-1:0]           write_word;
  logic [FILL_W-1:0]           read_unused;

  logic                        check_valid;
  logic [4:0]                  check_index;
  logic                        check_hazard;
  logic [DEADLINE_W-1:0]       check_written;
  logic [DEADLINE_W-1:0]       check_deadline;
  logic [DEADLINE_W-1:0]       check_gap;
  logic [DEADLINE_W-1:0]       write_gap;
  logic                        check_late;
  logic [DESCRIPTORS-1:0]      late_hot;
  logic                        opened;
  logic                        opened_late;
  logic [4:0]                  opened_index;

  for (genvar p = 0; p < PORTS; p++) begin : g_member
    assign member[p] = class_of(PORT_W'(p)) == CLASS;
  end

  // Read candidates
  always_comb begin
    old_index = '0;
    for (int p = 0; p < PORTS; p++)
      old_index |= (member[p] && wait_valid[p]) ? wait_index[p] : '0;
  end

  assign old_valid       = |(member & wait_valid);
  assign candidate       = grant_valid && member[grant_port] && fetch_valid[grant_port];
  assign candidate_index = fetch_index[grant_port];
  assign take_here       = |(member & take);

  // Read arbitration: a delayed prefetch, then the scrub when forced, then a
  // new prefetch, then an idle scrub. The scrub yields to a delayed prefetch
  // so that no prefetch waits more than one cycle.
  assign forced    = starve == STARVE_W'(SCRUB_LIMIT - 1) && !old_valid;
  assign scrub_due = starve >= STARVE_W'(SCRUB_GAP - 1);
  assign issue_old = old_valid;
  assign issue_new = take_here && !old_valid && !forced;
  assign scrub     = forced || (!old_valid && !candidate && scrub_due);
  assign starved   = starve == STARVE_W'(SCRUB_LIMIT - 1) && old_valid;
  assign read      = issue_old || issue_new || scrub;

  always_comb begin
    if (old_valid)
      read_index = old_index;
    else if (candidate && !forced)
      read_index = candidate_index;
    else
      read_index = scrub_index;
  end

  // The macro returns no defined word when a read meets a write of the same
  // address, so such a read is served from the write data.
  assign hazard = read && write && read_index == write_index;

  // Store
  assign write_word = {FILL_W'(0), write_count, write_deadline, write_id};

  spica_rf32x46 u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write),
    .waddr   (write_index),
    .wdata   (write_word),
    .ren     (read),
    .raddr   (read_index),
    .rdata   ({read_unused, read_count, read_deadline, read_id})
  );

  // Descriptor links
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (member[p] && link_write[p])
        link[link_index[p]] <= write_index;
    end
  end

  assign link_next = link[candidate_index];

  // Scrub pointer and starvation count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_index <= '0;
      starve      <= '0;
    end else begin
      if (scrub)
        scrub_index <= (scrub_index == 5'(DESCRIPTORS - 1)) ? '0 : scrub_index + 5'd1;

      if (scrub)
        starve <= '0;
      else if (starve != STARVE_W'(SCRUB_LIMIT - 1))
        starve <= starve + STARVE_W'(1);
    end
  end

  // Every read result is checked against the time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    check_index   <= read_index;
    check_hazard  <= hazard;
    check_written <= write_deadline;
  end

  assign check_deadline = check_hazard ? check_written : read_deadline;
  assign check_gap      = check_deadline - time_now;
  assign check_late     = check_valid && check_gap[DEADLINE_W-1];
  assign write_gap      = write_deadline - time_now;

  always_comb begin
    late_hot = '0;
    if (check_late)
      late_hot[check_index] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      if (member[p] && head_late[p])
        late_hot[head_index[p]] = 1'b1;
    end
  end

  // Stamp of a new burst, compared one cycle after allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= write && write_first;
    end
  end

  always_ff @(posedge clk) begin
    opened_late  <= write_gap[DEADLINE_W-1];
    opened_index <= write_index;
  end

  // Overdue flags. Allocation clears the flag at once, so that the old
  // burst's flag never shows on the new one, and the stamp sets it a cycle
  // later. Any set of that cycle comes from the new burst's own deadline.
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (write && write_first && write_index == 5'(d))
        overdue[d] <= 1'b0;
      else if (opened && opened_index == 5'(d))
        overdue[d] <= opened_late || late_hot[d];
      else if (late_hot[d])
        overdue[d] <= 1'b1;
    end
  end

endmodule
