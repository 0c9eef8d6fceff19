// ============================================================================
// head_wait_proof.sv
// Head register of a port queue never waits
// ============================================================================

// One port queue with every input left free but one. The descriptor store
// of the port's class issues a delayed read in every cycle in which any port
// of the class asks for one, so a port that asks is always served in that
// cycle. ISSUE_ASSUMED = 0 drops that rule to show that the property rests
// on it.
module head_wait_proof
  import spica_pkg::*;
#(
  parameter bit ISSUE_ASSUMED = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TIME_W-1:0]       time_now,
  input  logic [THRESHOLD_W-1:0]  threshold,
  input  logic                    grant,
  input  logic                    grant_last,
  input  logic                    write,
  input  logic                    write_first,
  input  logic [4:0]              write_index,
  input  logic [ID_W-1:0]         write_id,
  input  logic [DEADLINE_W-1:0]   write_deadline,
  input  logic [4:0]              write_count,
  input  logic                    issue_old,
  input  logic                    issue_new,
  input  logic                    hazard,
  input  logic [ID_W-1:0]         read_id,
  input  logic [DEADLINE_W-1:0]   read_deadline,
  input  logic [4:0]              read_count,
  input  logic [4:0]              link_next,
  input  logic [DESCRIPTORS-1:0]  overdue
);

  localparam logic [1:0] WAITING = 2'd1;

  logic wait_valid;

  chan_port_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .time_now       (time_now),
    .threshold      (threshold),
    .grant          (grant),
    .grant_last     (grant_last),
    .write          (write),
    .write_first    (write_first),
    .write_index    (write_index),
    .write_id       (write_id),
    .write_deadline (write_deadline),
    .write_count    (write_count),
    .issue_old      (issue_old),
    .issue_new      (issue_new),
    .hazard         (hazard),
    .read_id        (read_id),
    .read_deadline  (read_deadline),
    .read_count     (read_count),
    .link_next      (link_next),
    .overdue        (overdue),
    .wait_valid     (wait_valid),
    .wait_index     (),
    .fetch_valid    (),
    .fetch_index    (),
    .take           (),
    .link_write     (),
    .link_index     (),
    .done           (),
    .head_index     (),
    .head_late      (),
    .head_id_now    (),
    .urgent         ()
  );

  // Reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (ISSUE_ASSUMED && wait_valid)
      assume (issue_old);
  end

  // A waiting prefetch is read in the cycle it waits, so it moves into the
  // head register loading or bypassed, never waiting
  always_comb begin
    if (started)
      assert (u_queue.head.state != WAITING);
  end

endmodule
