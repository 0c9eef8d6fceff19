// ============================================================================
// spica_qrs.sv
// Slice top: spine logic and four channel partitions
// ============================================================================

module spica_qrs
  import spica_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ch0_rvalid,
  output logic                  ch0_rready,
  input  logic [DATA_W-1:0]     ch0_rdata,
  input  logic [SIDE_W-1:0]     ch0_rside,
  input  logic                  ch1_rvalid,
  output logic                  ch1_rready,
  input  logic [DATA_W-1:0]     ch1_rdata,
  input  logic [SIDE_W-1:0]     ch1_rside,
  input  logic                  ch2_rvalid,
  output logic                  ch2_rready,
  input  logic [DATA_W-1:0]     ch2_rdata,
  input  logic [SIDE_W-1:0]     ch2_rside,
  input  logic                  ch3_rvalid,
  output logic                  ch3_rready,
  input  logic [DATA_W-1:0]     ch3_rdata,
  input  logic [SIDE_W-1:0]     ch3_rside,
  output logic                  m0_valid,
  output logic [DATA_W-1:0]     m0_data,
  output logic [ID_W-1:0]       m0_id,
  output logic                  m0_last,
  output logic                  m0_err,
  output logic [CHAN_W-1:0]     m0_chan,
  input  logic                  m0_credit,
  output logic                  m1_valid,
  output logic [DATA_W-1:0]     m1_data,
  output logic [ID_W-1:0]       m1_id,
  output logic                  m1_last,
  output logic                  m1_err,
  output logic [CHAN_W-1:0]     m1_chan,
  input  logic                  m1_credit,
  output logic                  m2_valid,
  output logic [DATA_W-1:0]     m2_data,
  output logic [ID_W-1:0]       m2_id,
  output logic                  m2_last,
  output logic                  m2_err,
  output logic [CHAN_W-1:0]     m2_chan,
  input  logic                  m2_credit,
  output logic                  m3_valid,
  output logic [DATA_W-1:0]     m3_data,
  output logic [ID_W-1:0]       m3_id,
  output logic                  m3_last,
  output logic                  m3_err,
  output logic [CHAN_W-1:0]     m3_chan,
  input  logic                  m3_credit,
  output logic                  m4_valid,
  output logic [DATA_W-1:0]     m4_data,
  output logic [ID_W-1:0]       m4_id,
  output logic                  m4_last,
  output logic                  m4_err,
  output logic [CHAN_W-1:0]     m4_chan,
  input  logic                  m4_credit,
  output logic                  m5_valid,
  output logic [DATA_W-1:0]     m5_data,
  output logic [ID_W-1:0]       m5_id,
  output logic                  m5_last,
  output logic                  m5_err,
  output logic [CHAN_W-1:0]     m5_chan,
  input  logic                  m5_credit,
  output logic                  m6_valid,
  output logic [DATA_W-1:0]     m6_data,
  output logic [ID_W-1:0]       m6_id,
  output logic                  m6_last,
  output logic                  m6_err,
  output logic [CHAN_W-1:0]     m6_chan,
  input  logic                  m6_credit,
  output logic                  m7_valid,
  output logic [DATA_W-1:0]     m7_data,
  output logic [ID_W-1:0]       m7_id,
  output logic                  m7_last,
  output logic                  m7_err,
  output logic [CHAN_W-1:0]     m7_chan,
  input  logic                  m7_credit,
  input  logic                  apb_pclk,
  input  logic                  apb_presetn,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic [TIME_W-1:0]     tb_count,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // The spine's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS_TOP-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS_TOP-1:0] scan_out
);

  localparam int SPINE_CHAIN = CHANNELS * CHAINS_CHAN;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic [CHANNELS-1:0]                          chan_rst_n;
  logic                                         spine_rst_n;

  logic [CHANNELS-1:0]                          ch_rvalid;
  logic [CHANNELS-1:0]                          ch_rready;
  logic [CHANNELS-1:0][DATA_W-1:0]              ch_rdata;
  logic [CHANNELS-1:0][SIDE_W-1:0]              ch_rside;

  logic [CHANNELS-1:0]                          xb_valid;
  logic [CHANNELS-1:0][DATA_W-1:0]              xb_data;
  logic [CHANNELS-1:0][PORT_W-1:0]              xb_port;
  logic [CHANNELS-1:0][ID_W-1:0]                xb_id;
  logic [CHANNELS-1:0]                          xb_last;
  logic [CHANNELS-1:0]                          xb_err;

  logic [CHANNELS-1:0]                          req_stored_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]              req_stored_port;
  logic [CHANNELS-1:0]                          req_first_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]              req_first_port;
  logic [CHANNELS-1:0][PORTS-1:0]               req_urgent;
  logic [CHANNELS-1:0][PORTS-1:0]               req_deficit;
  logic [CHANNELS-1:0][CLASSES-1:0]             req_hold;
  logic [CHANNELS-1:0]                          gnt_valid;
  logic [CHANNELS-1:0][PORT_W-1:0]              gnt_port;
  logic [CHANNELS-1:0]                          gnt_lost;
  logic [CHANNELS-1:0]                          gnt_keep;
  logic [CHANNELS-1:0][CLASSES*OCC_W-1:0]       sts_slots;
  logic [CHANNELS-1:0][CLASSES*DESC_CNT_W-1:0]  sts_descs;

  logic [CHANNELS-1:0][PORTS-1:0]               present;
  logic [CHANNELS-1:0][PORTS-1:0]               grant;
  logic [PORTS-1:0]                             granted;
  logic [PORTS-1:0]                             credit;
  logic [PORTS-1:0]                             crd_ok;
  logic [PORTS-1:0]                             crd_room;
  logic [CHANNELS-1:0][PORTS-1:0]               spare;
  logic [PORTS-1:0][CREDIT_W-1:0]               outstanding;

  logic [CHANNELS-1:0][PORTS-1:0]               station_select;
  logic [CHANNELS-1:0][DATA_W-1:0]              station_data;
  logic [CHANNELS-1:0][ID_W-1:0]                station_id;
  logic [CHANNELS-1:0]                          station_last;
  logic [CHANNELS-1:0]                          station_err;
  logic [PORTS-1:0][CHANNELS-1:0]               station_hit;

  logic [PORTS-1:0]                             m_valid;
  logic [PORTS-1:0][DATA_W-1:0]                 m_data;
  logic [PORTS-1:0][ID_W-1:0]                   m_id;
  logic [PORTS-1:0]                             m_last;
  logic [PORTS-1:0]                             m_err;
  logic [PORTS-1:0][CHAN_W-1:0]                 m_chan;

  logic [TIME_W-1:0]                            time_base;
  logic [PORTS-1:0]                             port_enable;
  logic [CHANNELS-1:0]                          chan_enable;
  logic [PORTS-1:0][QUANTUM_W-1:0]              quantum;
  logic [PORTS-1:0][THRESHOLD_W-1:0]            threshold;

  logic                                         apb_req;
  logic [11:0]                                  apb_req_address;
  logic                                         apb_req_write;
  logic [THRESHOLD_W-1:0]                       apb_req_wdata;
  logic                                         apb_ack;
  logic [31:0]                                  apb_rsp_rdata;
  logic                                         apb_rsp_error;

  // ==========================================================================
  // Port gathering
  // ==========================================================================

  // Channel links
  assign ch_rvalid[0] = ch0_rvalid;
  assign ch_rdata[0]  = ch0_rdata;
  assign ch_rside[0]  = ch0_rside;
  assign ch0_rready   = ch_rready[0];

  assign ch_rvalid[1] = ch1_rvalid;
  assign ch_rdata[1]  = ch1_rdata;
  assign ch_rside[1]  = ch1_rside;
  assign ch1_rready   = ch_rready[1];

  assign ch_rvalid[2] = ch2_rvalid;
  assign ch_rdata[2]  = ch2_rdata;
  assign ch_rside[2]  = ch2_rside;
  assign ch2_rready   = ch_rready[2];

  assign ch_rvalid[3] = ch3_rvalid;
  assign ch_rdata[3]  = ch3_rdata;
  assign ch_rside[3]  = ch3_rside;
  assign ch3_rready   = ch_rready[3];

  // Master ports
  assign m0_valid   = m_valid[0];
  assign m0_data    = m_data[0];
  assign m0_id      = m_id[0];
  assign m0_last    = m_last[0];
  assign m0_err     = m_err[0];
  assign m0_chan    = m_chan[0];
  assign credit[0]  = m0_credit;

  assign m1_valid   = m_valid[1];
  assign m1_data    = m_data[1];
  assign m1_id      = m_id[1];
  assign m1_last    = m_last[1];
  assign m1_err     = m_err[1];
  assign m1_chan    = m_chan[1];
  assign credit[1]  = m1_credit;

  assign m2_valid   = m_valid[2];
  assign m2_data    = m_data[2];
  assign m2_id      = m_id[2];
  assign m2_last    = m_last[2];
  assign m2_err     = m_err[2];
  assign m2_chan    = m_chan[2];
  assign credit[2]  = m2_credit;

  assign m3_valid   = m_valid[3];
  assign m3_data    = m_data[3];
  assign m3_id      = m_id[3];
  assign m3_last    = m_last[3];
  assign m3_err     = m_err[3];
  assign m3_chan    = m_chan[3];
  assign credit[3]  = m3_credit;

  assign m4_valid   = m_valid[4];
  assign m4_data    = m_data[4];
  assign m4_id      = m_id[4];
  assign m4_last    = m_last[4];
  assign m4_err     = m_err[4];
  assign m4_chan    = m_chan[4];
  assign credit[4]  = m4_credit;

  assign m5_valid   = m_valid[5];
  assign m5_data    = m_data[5];
  assign m5_id      = m_id[5];
  assign m5_last    = m_last[5];
  assign m5_err     = m_err[5];
  assign m5_chan    = m_chan[5];
  assign credit[5]  = m5_credit;

  assign m6_valid   = m_valid[6];
  assign m6_data    = m_data[6];
  assign m6_id      = m_id[6];
  assign m6_last    = m_last[6];
  assign m6_err     = m_err[6];
  assign m6_chan    = m_chan[6];
  assign credit[6]  = m6_credit;

  assign m7_valid   = m_valid[7];
  assign m7_data    = m_data[7];
  assign m7_id      = m_id[7];
  assign m7_last    = m_last[7];
  assign m7_err     = m_err[7];
  assign m7_chan    = m_chan[7];
  assign credit[7]  = m7_credit;

  // Spine chains, stitched by the scan flow
  assign scan_out[CHAINS_TOP-1:SPINE_CHAIN] = '0;

  // ==========================================================================
  // Resets and time base
  // ==========================================================================

  spine_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .chan_rst_n  (chan_rst_n),
    .spine_rst_n (spine_rst_n)
  );

  spine_timebase u_timebase (
    .core_clk (core_clk),
    .rst_n    (spine_rst_n),
    .count    (time_base)
  );

  assign tb_count = time_base;

  // ==========================================================================
  // Channel partitions
  // ==========================================================================

  spica_chan u_chan0 (
    .core_clk         (core_clk),
    .core_rst_n       (chan_rst_n[0]),
    .ch_rvalid        (ch_rvalid[0]),
    .ch_rready        (ch_rready[0]),
    .ch_rdata         (ch_rdata[0]),
    .ch_rside         (ch_rside[0]),
    .xb_valid         (xb_valid[0]),
    .xb_data          (xb_data[0]),
    .xb_port          (xb_port[0]),
    .xb_id            (xb_id[0]),
    .xb_last          (xb_last[0]),
    .xb_err           (xb_err[0]),
    .req_stored_valid (req_stored_valid[0]),
    .req_stored_port  (req_stored_port[0]),
    .req_first_valid  (req_first_valid[0]),
    .req_first_port   (req_first_port[0]),
    .req_urgent       (req_urgent[0]),
    .req_deficit      (req_deficit[0]),
    .req_hold         (req_hold[0]),
    .gnt_valid        (gnt_valid[0]),
    .gnt_port         (gnt_port[0]),
    .gnt_lost         (gnt_lost[0]),
    .gnt_keep         (gnt_keep[0]),
    .crd_ok           (crd_ok),
    .cfg_quantum      (quantum),
    .cfg_threshold    (threshold),
    .cfg_chan_enable  (chan_enable[0]),
    .tb_count         (time_base),
    .sts_slots        (sts_slots[0]),
    .sts_descs        (sts_descs[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  spica_chan u_chan1 (
    .core_clk         (core_clk),
    .core_rst_n       (chan_rst_n[1]),
    .ch_rvalid        (ch_rvalid[1]),
    .ch_rready        (ch_rready[1]),
    .ch_rdata         (ch_rdata[1]),
    .ch_rside         (ch_rside[1]),
    .xb_valid         (xb_valid[1]),
    .xb_data          (xb_data[1]),
    .xb_port          (xb_port[1]),
    .xb_id            (xb_id[1]),
    .xb_last          (xb_last[1]),
    .xb_err           (xb_err[1]),
    .req_stored_valid (req_stored_valid[1]),
    .req_stored_port  (req_stored_port[1]),
    .req_first_valid  (req_first_valid[1]),
    .req_first_port   (req_first_port[1]),
    .req_urgent       (req_urgent[1]),
    .req_deficit      (req_deficit[1]),
    .req_hold         (req_hold[1]),
    .gnt_valid        (gnt_valid[1]),
    .gnt_port         (gnt_port[1]),
    .gnt_lost         (gnt_lost[1]),
    .gnt_keep         (gnt_keep[1]),
    .crd_ok           (crd_ok),
    .cfg_quantum      (quantum),
    .cfg_threshold    (threshold),
    .cfg_chan_enable  (chan_enable[1]),
    .tb_count         (time_base),
    .sts_slots        (sts_slots[1]),
    .sts_descs        (sts_descs[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  spica_chan u_chan2 (
    .core_clk         (core_clk),
    .core_rst_n       (chan_rst_n[2]),
    .ch_rvalid        (ch_rvalid[2]),
    .ch_rready        (ch_rready[2]),
    .ch_rdata         (ch_rdata[2]),
    .ch_rside         (ch_rside[2]),
    .xb_valid         (xb_valid[2]),
    .xb_data          (xb_data[2]),
    .xb_port          (xb_port[2]),
    .xb_id            (xb_id[2]),
    .xb_last          (xb_last[2]),
    .xb_err           (xb_err[2]),
    .req_stored_valid (req_stored_valid[2]),
    .req_stored_port  (req_stored_port[2]),
    .req_first_valid  (req_first_valid[2]),
    .req_first_port   (req_first_port[2]),
    .req_urgent       (req_urgent[2]),
    .req_deficit      (req_deficit[2]),
    .req_hold         (req_hold[2]),
    .gnt_valid        (gnt_valid[2]),
    .gnt_port         (gnt_port[2]),
    .gnt_lost         (gnt_lost[2]),
    .gnt_keep         (gnt_keep[2]),
    .crd_ok           (crd_ok),
    .cfg_quantum      (quantum),
    .cfg_threshold    (threshold),
    .cfg_chan_enable  (chan_enable[2]),
    .tb_count         (time_base),
    .sts_slots        (sts_slots[2]),
    .sts_descs        (sts_descs[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  spica_chan u_chan3 (
    .core_clk         (core_clk),
    .core_rst_n       (chan_rst_n[3]),
    .ch_rvalid        (ch_rvalid[3]),
    .ch_rready        (ch_rready[3]),
    .ch_rdata         (ch_rdata[3]),
    .ch_rside         (ch_rside[3]),
    .xb_valid         (xb_valid[3]),
    .xb_data          (xb_data[3]),
    .xb_port          (xb_port[3]),
    .xb_id            (xb_id[3]),
    .xb_last          (xb_last[3]),
    .xb_err           (xb_err[3]),
    .req_stored_valid (req_stored_valid[3]),
    .req_stored_port  (req_stored_port[3]),
    .req_first_valid  (req_first_valid[3]),
    .req_first_port   (req_first_port[3]),
    .req_urgent       (req_urgent[3]),
    .req_deficit      (req_deficit[3]),
    .req_hold         (req_hold[3]),
    .gnt_valid        (gnt_valid[3]),
    .gnt_port         (gnt_port[3]),
    .gnt_lost         (gnt_lost[3]),
    .gnt_keep         (gnt_keep[3]),
    .crd_ok           (crd_ok),
    .cfg_quantum      (quantum),
    .cfg_threshold    (threshold),
    .cfg_chan_enable  (chan_enable[3]),
    .tb_count         (time_base),
    .sts_slots        (sts_slots[3]),
    .sts_descs        (sts_descs[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // ==========================================================================
  // Allocation and credits
  // ==========================================================================

  spine_beat_count u_beat_count (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .stored_valid (req_stored_valid),
    .stored_port  (req_stored_port),
    .grant        (grant),
    .present      (present),
    .spare        (spare)
  );

  spine_alloc u_alloc (
    .core_clk    (core_clk),
    .rst_n       (spine_rst_n),
    .first_valid (req_first_valid),
    .first_port  (req_first_port),
    .urgent      (req_urgent),
    .deficit     (req_deficit),
    .hold        (req_hold),
    .present     (present),
    .spare       (spare),
    .eligible    (crd_ok),
    .room        (crd_room),
    .quantum     (quantum),
    .grant       (grant),
    .granted     (granted),
    .gnt_valid   (gnt_valid),
    .gnt_port    (gnt_port),
    .gnt_lost    (gnt_lost),
    .gnt_keep    (gnt_keep)
  );

  spine_credit u_credit (
    .core_clk    (core_clk),
    .rst_n       (spine_rst_n),
    .credit      (credit),
    .granted     (granted),
    .port_enable (port_enable),
    .crd_ok      (crd_ok),
    .crd_room    (crd_room),
    .outstanding (outstanding)
  );

  // ==========================================================================
  // Stations and crossbar
  // ==========================================================================

  spine_station u_station0 (
    .core_clk (core_clk),
    .rst_n    (spine_rst_n),
    .scan_en  (scan_en),
    .xb_valid (xb_valid[0]),
    .xb_data  (xb_data[0]),
    .xb_port  (xb_port[0]),
    .xb_id    (xb_id[0]),
    .xb_last  (xb_last[0]),
    .xb_err   (xb_err[0]),
    .select   (station_select[0]),
    .data     (station_data[0]),
    .id       (station_id[0]),
    .last     (station_last[0]),
    .err      (station_err[0])
  );

  spine_station u_station1 (
    .core_clk (core_clk),
    .rst_n    (spine_rst_n),
    .scan_en  (scan_en),
    .xb_valid (xb_valid[1]),
    .xb_data  (xb_data[1]),
    .xb_port  (xb_port[1]),
    .xb_id    (xb_id[1]),
    .xb_last  (xb_last[1]),
    .xb_err   (xb_err[1]),
    .select   (station_select[1]),
    .data     (station_data[1]),
    .id       (station_id[1]),
    .last     (station_last[1]),
    .err      (station_err[1])
  );

  spine_station u_station2 (
    .core_clk (core_clk),
    .rst_n    (spine_rst_n),
    .scan_en  (scan_en),
    .xb_valid (xb_valid[2]),
    .xb_data  (xb_data[2]),
    .xb_port  (xb_port[2]),
    .xb_id    (xb_id[2]),
    .xb_last  (xb_last[2]),
    .xb_err   (xb_err[2]),
    .select   (station_select[2]),
    .data     (station_data[2]),
    .id       (station_id[2]),
    .last     (station_last[2]),
    .err      (station_err[2])
  );

  spine_station u_station3 (
    .core_clk (core_clk),
    .rst_n    (spine_rst_n),
    .scan_en  (scan_en),
    .xb_valid (xb_valid[3]),
    .xb_data  (xb_data[3]),
    .xb_port  (xb_port[3]),
    .xb_id    (xb_id[3]),
    .xb_last  (xb_last[3]),
    .xb_err   (xb_err[3]),
    .select   (station_select[3]),
    .data     (station_data[3]),
    .id       (station_id[3]),
    .last     (station_last[3]),
    .err      (station_err[3])
  );

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      for (int chan = 0; chan < CHANNELS; chan++)
        station_hit[port][chan] = station_select[chan][port];
  end

  spine_xbar u_xbar0 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[0]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[0]),
    .m_data       (m_data[0]),
    .m_id         (m_id[0]),
    .m_last       (m_last[0]),
    .m_err        (m_err[0]),
    .m_chan       (m_chan[0])
  );

  spine_xbar u_xbar1 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[1]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[1]),
    .m_data       (m_data[1]),
    .m_id         (m_id[1]),
    .m_last       (m_last[1]),
    .m_err        (m_err[1]),
    .m_chan       (m_chan[1])
  );

  spine_xbar u_xbar2 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[2]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[2]),
    .m_data       (m_data[2]),
    .m_id         (m_id[2]),
    .m_last       (m_last[2]),
    .m_err        (m_err[2]),
    .m_chan       (m_chan[2])
  );

  spine_xbar u_xbar3 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[3]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[3]),
    .m_data       (m_data[3]),
    .m_id         (m_id[3]),
    .m_last       (m_last[3]),
    .m_err        (m_err[3]),
    .m_chan       (m_chan[3])
  );

  spine_xbar u_xbar4 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[4]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[4]),
    .m_data       (m_data[4]),
    .m_id         (m_id[4]),
    .m_last       (m_last[4]),
    .m_err        (m_err[4]),
    .m_chan       (m_chan[4])
  );

  spine_xbar u_xbar5 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[5]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[5]),
    .m_data       (m_data[5]),
    .m_id         (m_id[5]),
    .m_last       (m_last[5]),
    .m_err        (m_err[5]),
    .m_chan       (m_chan[5])
  );

  spine_xbar u_xbar6 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[6]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[6]),
    .m_data       (m_data[6]),
    .m_id         (m_id[6]),
    .m_last       (m_last[6]),
    .m_err        (m_err[6]),
    .m_chan       (m_chan[6])
  );

  spine_xbar u_xbar7 (
    .core_clk     (core_clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .hit          (station_hit[7]),
    .station_data (station_data),
    .station_id   (station_id),
    .station_last (station_last),
    .station_err  (station_err),
    .m_valid      (m_valid[7]),
    .m_data       (m_data[7]),
    .m_id         (m_id[7]),
    .m_last       (m_last[7]),
    .m_err        (m_err[7]),
    .m_chan       (m_chan[7])
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  spine_apb_slave u_apb_slave (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_address (apb_req_address),
    .req_write   (apb_req_write),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .rsp_rdata   (apb_rsp_rdata),
    .rsp_error   (apb_rsp_error)
  );

  spine_regs u_regs (
    .core_clk    (core_clk),
    .rst_n       (spine_rst_n),
    .req         (apb_req),
    .req_address (apb_req_address),
    .req_write   (apb_req_write),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .rsp_rdata   (apb_rsp_rdata),
    .rsp_error   (apb_rsp_error),
    .time_base   (time_base),
    .outstanding (outstanding),
    .sts_slots   (sts_slots),
    .sts_descs   (sts_descs),
    .port_enable (port_enable),
    .chan_enable (chan_enable),
    .quantum     (quantum),
    .threshold   (threshold)
  );

endmodule
