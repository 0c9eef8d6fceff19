// ============================================================================
// grant_port_proof.sv
// Grant port of each partition is 0 without a grant
// ============================================================================

// The allocator, its beat counters, the reset pipelines and the four egress
// grant registers, with every partition request and stored-beat event left
// free. The partitions' own logic is cut out, so the property holds for any
// traffic they could send.
module grant_port_proof
  import spica_pkg::*;
#(
  parameter int RESET_CYCLES = 4
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic [CHANNELS-1:0]             stored_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0] stored_port,
  input  logic [CHANNELS-1:0]             first_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0] first_port,
  input  logic [CHANNELS-1:0][PORTS-1:0]  urgent,
  input  logic [CHANNELS-1:0][PORTS-1:0]  deficit,
  input  logic [CHANNELS-1:0][CLASSES-1:0] hold,
  input  logic [PORTS-1:0]                eligible,
  input  logic [PORTS-1:0]                room,
  input  logic [PORTS-1:0][QUANTUM_W-1:0] quantum
);

  logic [CHANNELS-1:0]             chan_rst_n;
  logic                            spine_rst_n;
  logic [CHANNELS-1:0][PORTS-1:0]  present;
  logic [CHANNELS-1:0][PORTS-1:0]  spare;
  logic [CHANNELS-1:0][PORTS-1:0]  grant;
  logic [PORTS-1:0]                granted;
  logic [CHANNELS-1:0]             gnt_valid;
  logic [CHANNELS-1:0][PORT_W-1:0] gnt_port;
  logic [CHANNELS-1:0]             gnt_lost;
  logic [CHANNELS-1:0]             gnt_keep;
  logic [CHANNELS-1:0]             grant_valid;
  logic [CHANNELS-1:0][PORT_W-1:0] grant_port;

  spine_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (1'b0),
    .chan_rst_n  (chan_rst_n),
    .spine_rst_n (spine_rst_n)
  );

  spine_beat_count u_beat_count (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .stored_valid (stored_valid),
    .stored_port  (stored_port),
    .grant        (grant),
    .present      (present),
    .spare        (spare)
  );

  spine_alloc u_alloc (
    .core_clk    (core_clk),
    .rst_n       (spine_rst_n),
    .first_valid (first_valid),
    .first_port  (first_port),
    .urgent      (urgent),
    .deficit     (deficit),
    .hold        (hold),
    .present     (present),
    .spare       (spare),
    .eligible    (eligible),
    .room        (room),
    .quantum     (quantum),
    .grant       (grant),
    .granted     (granted),
    .gnt_valid   (gnt_valid),
    .gnt_port    (gnt_port),
    .gnt_lost    (gnt_lost),
    .gnt_keep    (gnt_keep)
  );

  for (genvar chan = 0; chan < CHANNELS; chan++) begin : g_egress
    chan_egress u_egress (
      .clk         (core_clk),
      .rst_n       (chan_rst_n[chan]),
      .gnt_valid   (gnt_valid[chan]),
      .gnt_port    (gnt_port[chan]),
      .gnt_lost    (gnt_lost[chan]),
      .gnt_keep    (gnt_keep[chan]),
      .grant_valid (grant_valid[chan]),
      .grant_port  (grant_port[chan]),
      .grant_lost  (),
      .grant_keep  (),
      .head_id     ('0),
      .grant_last  (1'b0),
      .grant_err   (1'b0),
      .bank_data   ('0),
      .xb_valid    (),
      .xb_data     (),
      .xb_port     (),
      .xb_id       (),
      .xb_last     (),
      .xb_err      ()
    );
  end

  // Reset at power-up lasts 4 cycles and every later core reset
  // RESET_CYCLES at least, which the specification sets at 4 (section 4.7)
  logic [3:0] age       = '0;
  logic [3:0] low_count = '0;

  always_ff @(posedge core_clk) begin
    age       <= (age == 4'd15) ? age : age + 4'd1;
    low_count <= core_rst_n ? '0 : (low_count == 4'd15) ? low_count : low_count + 4'd1;
  end

  always_comb begin
    if (age < 4'd4)
      assume (!core_rst_n);
    if (low_count != '0 && low_count < 4'(RESET_CYCLES))
      assume (!core_rst_n);
  end

  // Out of reset, a partition's grant port is 0 in every cycle without a
  // grant, so no port queue sees its own number without a valid grant. The
  // first reset has passed both pipelines by cycle 8.
  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++)
      if (age >= 4'd8 && chan_rst_n[chan] && !grant_valid[chan])
        assert (grant_port[chan] == '0);
  end

  // Requests of the last three cycles, and cycles since the spine left reset
  logic [2:0][CHANNELS-1:0]              sent_valid;
  logic [2:0][CHANNELS-1:0][PORT_W-1:0]  sent_port;
  logic [2:0][CHANNELS-1:0][PORTS-1:0]   sent_urgent;
  logic [2:0][CHANNELS-1:0][CLASSES-1:0] sent_hold;
  logic [2:0]                            settled = '0;

  always_ff @(posedge core_clk) begin
    sent_valid  <= {sent_valid[1:0], first_valid};
    sent_port   <= {sent_port[1:0], first_port};
    sent_urgent <= {sent_urgent[1:0], urgent};
    sent_hold   <= {sent_hold[1:0], hold};
    settled     <= spine_rst_n ? {settled[1:0], 1'b1} : 3'b000;
  end

  // The allocator's request and stage registers agree with the requests sent
  // and with each other. These hold in every reachable state, and stated
  // here they let induction reach the outcome checks below.
  always_comb begin
    if (age >= 4'd8 && settled[0])
      assert (u_alloc.turn_token != '0 && (u_alloc.turn_token & (u_alloc.turn_token - PORTS'(1))) == '0);
    if (age >= 4'd8 && settled[0]) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        assert (u_alloc.first_hot[chan] == (sent_valid[0][chan] ? PORTS'(1) << sent_port[0][chan] : '0));
        assert (u_alloc.urgent_q[chan] == sent_urgent[0][chan]);
        assert (u_alloc.hold_class_q[chan] == sent_hold[0][chan]);
      end
    end
    if (age >= 4'd8 && settled[1]) begin
      for (int chan = 0; chan < CHANNELS; chan++) begin
        logic taken_s;
        assert (u_alloc.first_s[chan] == (sent_valid[1][chan] ? PORTS'(1) << sent_port[1][chan] : '0));
        assert (u_alloc.urgent_s[chan] == sent_urgent[1][chan]);
        assert ((u_alloc.pass_q[chan] & (u_alloc.pass_q[chan] - PORTS'(1))) == '0);
        taken_s = 1'b0;
        for (int other = 0; other < CHANNELS; other++) begin
          if (other != chan)
            assert (!(|(u_alloc.pass_q[chan] & u_alloc.pass_q[other])));
          if (other != chan && |(u_alloc.pass_q[other] & u_alloc.first_s[chan])
              && u_alloc.first_s[other] == u_alloc.first_s[chan]
              && |(u_alloc.urgent_s[other] & u_alloc.first_s[chan]))
            taken_s = 1'b1;
        end
        if (u_alloc.lost_s[chan] || u_alloc.keep_s[chan]) begin
          assert (u_alloc.first_s[chan] != '0);
          assert (!(|(u_alloc.pass_q[chan] & u_alloc.first_s[chan])));
          assert (!(sent_hold[1][chan][class_of(sent_port[1][chan])]));
        end
        if (u_alloc.lost_s[chan])
          assert (taken_s && !u_alloc.keep_s[chan]);
        if (u_alloc.chosen_s[chan])
          assert (u_alloc.first_s[chan] != '0 && !sent_hold[1][chan][class_of(sent_port[1][chan])]);
      end
    end
  end

  // Outcome of the first choice sent three cycles before a grant cycle.
  // gnt_lost means that another partition's urgent first choice took the
  // port, so the first choice missed and that partition was granted the
  // port. gnt_keep never comes with gnt_lost and means that the first choice
  // missed. A first choice whose class was held sets neither.
  always_comb begin
    for (int chan = 0; chan < CHANNELS; chan++) begin
      logic [PORT_W-1:0] port;
      logic              taken;
      logic              taken_urgent;
      port         = sent_port[2][chan];
      taken        = 1'b0;
      taken_urgent = 1'b0;
      for (int other = 0; other < CHANNELS; other++)
        if (other != chan && gnt_valid[other] && gnt_port[other] == port
            && sent_valid[2][other] && sent_port[2][other] == port) begin
          taken        = 1'b1;
          taken_urgent = sent_urgent[2][other][port];
        end
      if (age >= 4'd8 && settled[2]) begin
        if (gnt_keep[chan]) begin
          assert (!gnt_lost[chan]);
          assert (sent_valid[2][chan]);
          assert (!(gnt_valid[chan] && gnt_port[chan] == port));
        end
        if (gnt_lost[chan]) begin
          assert (sent_valid[2][chan]);
          assert (!(gnt_valid[chan] && gnt_port[chan] == port));
          assert (taken && taken_urgent);
        end
        if (sent_valid[2][chan] && sent_hold[2][chan][class_of(port)])
          assert (!gnt_lost[chan] && !gnt_keep[chan]);
      end
    end
  end

endmodule
