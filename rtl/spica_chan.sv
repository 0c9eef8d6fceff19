// ============================================================================
// spica_chan.sv
// Channel partition of the read-return scheduler
// ============================================================================

module spica_chan #(
  parameter int DESCRIPTORS = spica_pkg::DESCRIPTORS
) (
  input  logic                                                  core_clk,
  input  logic                                                  core_rst_n,

  input  logic                                                  ch_rvalid,
  output logic                                                  ch_rready,
  input  logic [spica_pkg::DATA_W-1:0]                          ch_rdata,
  input  logic [spica_pkg::SIDE_W-1:0]                          ch_rside,

  output logic                                                  xb_valid,
  output logic [spica_pkg::DATA_W-1:0]                          xb_data,
  output logic [spica_pkg::PORT_W-1:0]                          xb_port,
  output logic [spica_pkg::ID_W-1:0]                            xb_id,
  output logic                                                  xb_last,
  output logic                                                  xb_err,

  output logic                                                  req_stored_valid,
  output logic [spica_pkg::PORT_W-1:0]                          req_stored_port,
  output logic                                                  req_first_valid,
  output logic [spica_pkg::PORT_W-1:0]                          req_first_port,
  output logic [spica_pkg::PORTS-1:0]                           req_urgent,
  output logic [spica_pkg::PORTS-1:0]                           req_deficit,
  output logic [spica_pkg::CLASSES-1:0]                         req_hold,

  input  logic                                                  gnt_valid,
  input  logic [spica_pkg::PORT_W-1:0]                          gnt_port,
  input  logic                                                  gnt_lost,
  input  logic                                                  gnt_keep,
  input  logic [spica_pkg::PORTS-1:0]                           crd_ok,

  input  logic [spica_pkg::PORTS*spica_pkg::QUANTUM_W-1:0]      cfg_quantum,
  input  logic [spica_pkg::PORTS*spica_pkg::THRESHOLD_W-1:0]    cfg_threshold,
  input  logic                                                  cfg_chan_enable,
  input  logic [spica_pkg::TIME_W-1:0]                          tb_count,

  output logic [spica_pkg::CLASSES*spica_pkg::OCC_W-1:0]        sts_slots,
  output logic [spica_pkg::CLASSES*spica_pkg::DESC_CNT_W-1:0]   sts_descs,

  input  logic                                                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                                  test_mode,
  input  logic [spica_pkg::CHAINS_CHAN-1:0]                     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [spica_pkg::CHAINS_CHAN-1:0]                     scan_out
);

  import spica_pkg::*;

  logic [TIME_W-1:0]                           time_now;
  logic [PORTS*QUANTUM_W-1:0]                  quantum_setting;
  logic [PORTS*THRESHOLD_W-1:0]                threshold_setting;

  logic                                        entry_valid;
  logic [DATA_W-1:0]                           entry_data;
  logic [SIDE_W-1:0]                           entry_side;
  logic                                        entry_take;

  logic [CLASSES-1:0]                          beat_write;
  logic [CLASSES-1:0][SLOT_W-1:0]              class_slot;
  logic [PORT_W-1:0]                           beat_port;
  logic [SLOT_W-1:0]                           beat_slot;
  logic                                        beat_last;
  logic                                        beat_err;

  logic [CLASSES-1:0]                          desc_write;
  logic                                        desc_first;
  logic [4:0]                                  desc_index;
  logic [ID_W-1:0]                             desc_id;
  logic [DEADLINE_W-1:0]                       desc_deadline;
  logic [4:0]                                  desc_count;

  logic                                        grant_valid;
  logic [PORT_W-1:0]                           grant_port;
  logic                                        grant_lost;
  logic                                        grant_keep;
  logic [CLASSES-1:0]                          read_class;
  logic [CLASSES-1:0][SLOT_W-1:0]              read_slot;
  logic                                        grant_last;
  logic                                        grant_err;
  logic [PORTS-1:0]                            has_beat;
  logic [CLASSES-1:0][DATA_W-1:0]              bank_data;

  logic [CLASSES-1:0]                          issue_old;
  logic [CLASSES-1:0]                          issue_new;
  logic [CLASSES-1:0]                          hazard;
  logic [CLASSES-1:0][ID_W-1:0]                read_id;
  logic [CLASSES-1:0][DEADLINE_W-1:0]          read_deadline;
  logic [CLASSES-1:0][4:0]                     read_count;
  logic [CLASSES-1:0][4:0]                     link_next;
  logic [CLASSES-1:0][DESCRIPTORS-1:0]         overdue;
  logic [CLASSES-1:0]                          starved;

  logic [PORTS-1:0]                            wait_valid;
  logic [PORTS-1:0][4:0]                       wait_index;
  logic [PORTS-1:0]                            fetch_valid;
  logic [PORTS-1:0][4:0]                       fetch_index;
  logic [PORTS-1:0]                            take;
  logic [PORTS-1:0]                            link_write;
  logic [PORTS-1:0][4:0]                       link_index;
  logic [PORTS-1:0]                            done;
  logic [PORTS-1:0][4:0]                       head_index;
  logic [PORTS-1:0]                            head_late;
  logic [PORTS-1:0][ID_W-1:0]                  head_id;

  // Time base and settings
  // The settings come from the register file at the spine's north end, up
  // to 450 ps after the clock in the far copy, so they are taken into flops
  // at the pin before the slack compare and the deficit update use them.
  always_ff @(posedge core_clk) begin
    time_now          <= tb_count;
    quantum_setting   <= cfg_quantum;
    threshold_setting <= cfg_threshold;
  end

  // Ingress
  chan_ingress u_ingress (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .enable     (cfg_chan_enable),
    .in_valid   (ch_rvalid),
    .in_ready   (ch_rready),
    .in_data    (ch_rdata),
    .in_side    (ch_rside),
    .head_valid (entry_valid),
    .head_data  (entry_data),
    .head_side  (entry_side),
    .head_take  (entry_take)
  );

  // Allocator
  chan_alloc #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_alloc (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .entry_valid     (entry_valid),
    .entry_side      (entry_side),
    .entry_take      (entry_take),
    .slot_free       (read_class),
    .slot_free_index (read_slot),
    .desc_free       (|done),
    .desc_free_class (read_class),
    .desc_free_index (head_index[grant_port]),
    .beat_write      (beat_write),
    .class_slot      (class_slot),
    .beat_port       (beat_port),
    .beat_slot       (beat_slot),
    .beat_last       (beat_last),
    .beat_err        (beat_err),
    .desc_write      (desc_write),
    .desc_first      (desc_first),
    .desc_index      (desc_index),
    .desc_id         (desc_id),
    .desc_deadline   (desc_deadline),
    .desc_count      (desc_count),
    .stored_valid    (req_stored_valid),
    .stored_port     (req_stored_port),
    .slots_used      (sts_slots),
    .descs_used      (sts_descs)
  );

  // Beat banks
  for (genvar c = 0; c < CLASSES; c++) begin : g_bank
    chan_class_bank u_bank (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .write      (beat_write[c]),
      .write_slot (class_slot[c]),
      .write_data (entry_data),
      .read       (read_class[c]),
      .read_slot  (read_slot[c]),
      .read_data  (bank_data[c])
    );
  end

  // Beat lists
  chan_slot_lists u_lists (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .beat_write  (beat_write),
    .class_slot  (class_slot),
    .beat_port   (beat_port),
    .beat_slot   (beat_slot),
    .beat_last   (beat_last),
    .beat_err    (beat_err),
    .grant_valid (grant_valid),
    .grant_port  (grant_port),
    .read_class  (read_class),
    .read_slot   (read_slot),
    .grant_last  (grant_last),
    .grant_err   (grant_err),
    .has_beat    (has_beat)
  );

  // Descriptor stores
  for (genvar c = 0; c < CLASSES; c++) begin : g_desc
    chan_desc_class #(
      .DESCRIPTORS (DESCRIPTORS),
      .CLASS       (2'(c))
    ) u_desc (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .time_now       (time_now),
      .write          (desc_write[c]),
      .write_first    (desc_first),
      .write_index    (desc_index),
      .write_id       (desc_id),
      .write_deadline (desc_deadline),
      .write_count    (desc_count),
      .grant_valid    (grant_valid),
      .grant_port     (grant_port),
      .wait_valid     (wait_valid),
      .wait_index     (wait_index),
      .fetch_valid    (fetch_valid),
      .fetch_index    (fetch_index),
      .take           (take),
      .link_write     (link_write),
      .link_index     (link_index),
      .head_late      (head_late),
      .head_index     (head_index),
      .issue_old      (issue_old[c]),
      .issue_new      (issue_new[c]),
      .hazard         (hazard[c]),
      .read_id        (read_id[c]),
      .read_deadline  (read_deadline[c]),
      .read_count     (read_count[c]),
      .link_next      (link_next[c]),
      .overdue        (overdue[c]),
      .starved        (starved[c])
    );
  end

  // Grant hold of each class while its forced scrub waits for the read
  // port. Only the ports of a starved class read its descriptor store, so
  // the hold of one class never withholds a grant from another class.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      req_hold <= '0;
    else
      req_hold <= starved;
  end

  // Port queues
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam logic [1:0] CLASS = class_of(PORT_W'(p));

    chan_port_queue #(
      .DESCRIPTORS (DESCRIPTORS)
    ) u_queue (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .time_now       (time_now),
      .threshold      (threshold_setting[p*THRESHOLD_W +: THRESHOLD_W]),
      .grant          (grant_valid && grant_port == PORT_W'(p)),
      .grant_last     (grant_last),
      .write          (|desc_write && beat_port == PORT_W'(p)),
      .write_first    (desc_first),
      .write_index    (desc_index),
      .write_id       (desc_id),
      .write_deadline (desc_deadline),
      .write_count    (desc_count),
      .issue_old      (issue_old[CLASS]),
      .issue_new      (issue_new[CLASS]),
      .hazard         (hazard[CLASS]),
      .read_id        (read_id[CLASS]),
      .read_deadline  (read_deadline[CLASS]),
      .read_count     (read_count[CLASS]),
      .link_next      (link_next[CLASS]),
      .overdue        (overdue[CLASS]),
      .wait_valid     (wait_valid[p]),
      .wait_index     (wait_index[p]),
      .fetch_valid    (fetch_valid[p]),
      .fetch_index    (fetch_index[p]),
      .take           (take[p]),
      .link_write     (link_write[p]),
      .link_index     (link_index[p]),
      .done           (done[p]),
      .head_index     (head_index[p]),
      .head_late      (head_late[p]),
      .head_id_now    (head_id[p]),
      .urgent         (req_urgent[p])
    );
  end

  // Scheduler
  chan_sched u_sched (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .has_beat         (has_beat),
    .credit_ok        (crd_ok),
    .urgent           (req_urgent),
    .quantum          (quantum_setting),
    .grant_valid      (grant_valid),
    .grant_port       (grant_port),
    .grant_lost       (grant_lost),
    .grant_keep       (grant_keep),
    .first_valid      (req_first_valid),
    .first_port       (req_first_port),
    .deficit_positive (req_deficit)
  );

  // Egress
  chan_egress u_egress (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .gnt_valid   (gnt_valid),
    .gnt_port    (gnt_port),
    .gnt_lost    (gnt_lost),
    .gnt_keep    (gnt_keep),
    .grant_valid (grant_valid),
    .grant_port  (grant_port),
    .grant_lost  (grant_lost),
    .grant_keep  (grant_keep),
    .head_id     (head_id),
    .grant_last  (grant_last),
    .grant_err   (grant_err),
    .bank_data   (bank_data),
    .xb_valid    (xb_valid),
    .xb_data     (xb_data),
    .xb_port     (xb_port),
    .xb_id       (xb_id),
    .xb_last     (xb_last),
    .xb_err      (xb_err)
  );

  // The chains are stitched after synthesis
  assign scan_out = '0;

endmodule
