// ============================================================================
// chan_port_queue.sv
// Head and prefetched bursts of one port
// ============================================================================

module chan_port_queue #(
  parameter int DESCRIPTORS = spica_pkg::DESCRIPTORS
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [spica_pkg::TIME_W-1:0]         time_now,
  input  logic [spica_pkg::THRESHOLD_W-1:0]    threshold,

  input  logic                                 grant,
  input  logic                                 grant_last,

  input  logic                                 write,
  input  logic                                 write_first,
  input  logic [4:0]                           write_index,
  input  logic [spica_pkg::ID_W-1:0]           write_id,
  input  logic [spica_pkg::DEADLINE_W-1:0]     write_deadline,
  input  logic [4:0]                           write_count,

  input  logic                                 issue_old,
  input  logic                                 issue_new,
  input  logic                                 hazard,
  input  logic [spica_pkg::ID_W-1:0]           read_id,
  input  logic [spica_pkg::DEADLINE_W-1:0]     read_deadline,
  input  logic [4:0]                           read_count,
  input  logic [4:0]                           link_next,
  input  logic [DESCRIPTORS-1:0]               overdue,

  output logic                                 wait_valid,
  output logic [4:0]                           wait_index,
  output logic                                 fetch_valid,
  output logic [4:0]                           fetch_index,
  output logic                                 take,
  output logic                                 link_write,
  output logic [4:0]                           link_index,
  output logic                                 done,
  output logic [4:0]                           head_index,
  output logic                                 head_late,
  output logic [spica_pkg::ID_W-1:0]           head_id_now,
  output logic                                 urgent
);

  import spica_pkg::*;

  // An entry waits for a read slot, then its word is on the read port for one
  // cycle while it loads, then it is held.
  typedef enum logic [1:0] {
    EMPTY,
    WAITING,
    LOADING,
    READY
  } entry_state_t;

  typedef struct packed {
    entry_state_t          state;
    logic [4:0]            index;
    logic [ID_W-1:0]       id;
    logic [DEADLINE_W-1:0] deadline;
    logic [4:0]            count;
  } entry_t;

  entry_t         head;
  entry_t         next;
  logic [4:0]     sent;
  logic [4:0]     tail_index;

  entry_t         head_loaded;
  entry_t         next_loaded;
  entry_t         head_new;
  entry_t         next_new;
  logic [4:0]     sent_new;
  logic           fetch_valid_new;
  logic [4:0]     fetch_index_new;
  logic           live;
  logic           queued;

  logic           first_here;
  logic           complete_here;
  entry_t         written;

  logic [DEADLINE_W-1:0] gap;
  logic [4:0]            remaining;
  logic [SLACK_W-1:0]    margin;

  assign first_here    = write && write_first;
  assign complete_here = write && !write_first;
  assign done          = grant && grant_last;
  assign take          = done && fetch_valid;

  assign written.state    = READY;
  assign written.index    = write_index;
  assign written.id       = write_id;
  assign written.deadline = write_deadline;
  assign written.count    = write_count;

  // Read data lands
  function automatic entry_t land(input entry_t entry,
                                  input logic issued,
                                  input logic [ID_W-1:0] id,
                                  input logic [DEADLINE_W-1:0] deadline,
                                  input logic [4:0] count,
                                  input entry_t from_write);
    entry_t result;
    result = entry;
    if (entry.state == LOADING) begin
      result.state    = READY;
      result.id       = id;
      result.deadline = deadline;
      result.count    = count;
    end else if (entry.state == WAITING && issued) begin
      if (from_write.state == READY)
        result = from_write;
      else
        result.state = LOADING;
    end
    return result;
  endfunction

  always_comb begin
    entry_t hazard_word;

    hazard_word       = written;
    hazard_word.state = hazard ? READY : EMPTY;

    head_loaded = land(head, issue_old, read_id, read_deadline, read_count, hazard_word);
    next_loaded = land(next, issue_old, read_id, read_deadline, read_count, hazard_word);

    // Promotion
    if (done) begin
      head_new       = next_loaded;
      next_new       = next_loaded;
      next_new.state = EMPTY;
      sent_new       = '0;
    end else begin
      head_new = head_loaded;
      next_new = next_loaded;
      sent_new = sent + 5'(grant);
    end

    live   = head_new.state != EMPTY;
    queued = 1'b0;

    // A new burst goes straight into a free register
    if (first_here) begin
      if (!live)
        head_new = written;
      else if (next_new.state == EMPTY && !fetch_valid)
        next_new = written;
      else
        queued = 1'b1;
    end

    // Refill the prefetch register from the list
    if (take) begin
      next_new.index = fetch_index;
      if (!issue_new)
        next_new.state = WAITING;
      else if (hazard)
        next_new = written;
      else
        next_new.state = LOADING;
    end

    // A count completion reaches a register that already holds the burst
    if (complete_here && head_new.state == READY && head_new.index == write_index)
      head_new.count = write_count;
    if (complete_here && next_new.state == READY && next_new.index == write_index)
      next_new.count = write_count;

    // List of bursts behind the prefetch register
    fetch_valid_new = fetch_valid;
    fetch_index_new = fetch_index;
    if (take) begin
      if (fetch_index != tail_index)
        fetch_index_new = link_next;
      else if (first_here)
        fetch_index_new = write_index;
      else
        fetch_valid_new = 1'b0;
    end else if (queued && !fetch_valid) begin
      fetch_valid_new = 1'b1;
      fetch_index_new = write_index;
    end
  end

  // Linking behind a burst that completes in the same cycle is harmless,
  // because a freed descriptor's link is written again before it is read.
  assign link_write = first_here && head.state != EMPTY;
  assign link_index = tail_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head.state  <= EMPTY;
      next.state  <= EMPTY;
      sent        <= '0;
      fetch_valid <= 1'b0;
    end else begin
      head.state  <= head_new.state;
      next.state  <= next_new.state;
      sent        <= sent_new;
      fetch_valid <= fetch_valid_new;
    end
  end

  always_ff @(posedge clk) begin
    head.index    <= head_new.index;
    head.id       <= head_new.id;
    head.deadline <= head_new.deadline;
    head.count    <= head_new.count;
    next.index    <= next_new.index;
    next.id       <= next_new.id;
    next.deadline <= next_new.deadline;
    next.count    <= next_new.count;
    fetch_index   <= fetch_index_new;
    if (first_here)
      tail_index <= write_index;
  end

  // Delayed read request
  assign wait_valid = head.state == WAITING || next.state == WAITING;
  assign wait_index = head.state == WAITING ? head.index : next.index;

  assign head_index  = head.index;
  assign head_id_now = head.state == LOADING ? read_id : head.id;

  // Slack against the threshold, 18 bits wide
  assign gap       = head.deadline - time_now;
  assign remaining = head.count - sent;
  assign margin    = {{(SLACK_W-DEADLINE_W){gap[DEADLINE_W-1]}}, gap}
                   - SLACK_W'(remaining)
                   - SLACK_W'(threshold);
  assign head_late = head.state == READY && gap[DEADLINE_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent <= 1'b0;
    end else begin
      urgent <= head.state != EMPTY
             && (overdue[head.index] || (head.state == READY && margin[SLACK_W-1]));
    end
  end

endmodule
