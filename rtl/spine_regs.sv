// ============================================================================
// spine_regs.sv
// Register file and core side of the register handshake
// ============================================================================

module spine_regs
  import spica_pkg::*;
(
  input  logic                                       core_clk,
  input  logic                                       rst_n,
  input  logic                                       req,
  input  logic [11:0]                                req_address,
  input  logic                                       req_write,
  input  logic [THRESHOLD_W-1:0]                     req_wdata,
  output logic                                       ack,
  output logic [31:0]                                rsp_rdata,
  output logic                                       rsp_error,
  input  logic [TIME_W-1:0]                          time_base,
  input  logic [PORTS-1:0][CREDIT_W-1:0]             outstanding,
  input  logic [CHANNELS-1:0][CLASSES*OCC_W-1:0]     sts_slots,
  input  logic [CHANNELS-1:0][CLASSES*DESC_CNT_W-1:0] sts_descs,
  output logic [PORTS-1:0]                           port_enable,
  output logic [CHANNELS-1:0]                        chan_enable,
  output logic [PORTS-1:0][QUANTUM_W-1:0]            quantum,
  output logic [PORTS-1:0][THRESHOLD_W-1:0]          threshold
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0]          BLOCK_ID      = 32'h5153_0100;
  localparam logic [QUANTUM_W-1:0] QUANTUM_RESET = 8'h10;

  // Word addresses, and word address groups of eight and of four
  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_PORT_EN = 10'h001;
  localparam logic [9:0] WORD_CHAN_EN = 10'h002;
  localparam logic [9:0] WORD_TIME    = 10'h003;
  localparam logic [6:0] GROUP_QUANTUM = 7'h02;
  localparam logic [6:0] GROUP_THRESH  = 7'h03;
  localparam logic [6:0] GROUP_OUTSTD  = 7'h04;
  localparam logic [7:0] GROUP_OCCUPY  = 8'h0C;
  localparam logic [7:0] GROUP_DESCUSE = 8'h0D;

  logic                    req_sync;
  logic                    decide;
  logic [9:0]              word;
  logic [PORT_W-1:0]       port;
  logic [CHAN_W-1:0]       chan;
  logic                    mapped;
  logic                    writable;
  logic                    error;
  logic [31:0]             read_data;

  spica_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign word = req_address[11:2];
  assign port = word[PORT_W-1:0];
  assign chan = word[CHAN_W-1:0];

  always_comb begin
    mapped    = 1'b1;
    writable  = 1'b0;
    read_data = '0;

    if (word == WORD_ID) begin
      read_data = BLOCK_ID;
    end else if (word == WORD_PORT_EN) begin
      writable              = 1'b1;
      read_data[PORTS-1:0]  = port_enable;
    end else if (word == WORD_CHAN_EN) begin
      writable                = 1'b1;
      read_data[CHANNELS-1:0] = chan_enable;
    end else if (word == WORD_TIME) begin
      read_data[TIME_W-1:0] = time_base;
    end else if (word[9:3] == GROUP_QUANTUM) begin
      writable                 = 1'b1;
      read_data[QUANTUM_W-1:0] = quantum[port];
    end else if (word[9:3] == GROUP_THRESH) begin
      writable                   = 1'b1;
      read_data[THRESHOLD_W-1:0] = threshold[port];
    end else if (word[9:3] == GROUP_OUTSTD) begin
      read_data[CREDIT_W-1:0] = outstanding[port];
    end else if (word[9:2] == GROUP_OCCUPY) begin
      for (int class_index = 0; class_index < CLASSES; class_index++)
        read_data[8*class_index +: OCC_W] = sts_slots[chan][OCC_W*class_index +: OCC_W];
    end else if (word[9:2] == GROUP_DESCUSE) begin
      for (int class_index = 0; class_index < CLASSES; class_index++)
        read_data[8*class_index +: DESC_CNT_W] = sts_descs[chan][DESC_CNT_W*class_index +: DESC_CNT_W];
    end else begin
      mapped = 1'b0;
    end
  end

  // An access meeting core reset ends in error with no effect
  assign error = !rst_n || req_address[1:0] != 2'b00 || !mapped || (req_write && !writable);

  // ==========================================================================
  // Responder
  // ==========================================================================

  // These flops take no core reset, so an access that meets a core reset is
  // still answered, once, with an error. The acknowledge follows the
  // synchronized request, and the decision is made in its one rising cycle.
  assign decide = req_sync && !ack;

  always_ff @(posedge core_clk) begin
    ack <= req_sync;
    if (decide) begin
      rsp_error <= error;
      rsp_rdata <= (error || req_write) ? '0 : read_data;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      chan_enable <= '0;
      quantum     <= {PORTS{QUANTUM_RESET}};
      threshold   <= '0;
    end else if (decide && req_write && !error) begin
      if (word == WORD_PORT_EN)
        port_enable <= req_wdata[PORTS-1:0];
      if (word == WORD_CHAN_EN)
        chan_enable <= req_wdata[CHANNELS-1:0];
      if (word[9:3] == GROUP_QUANTUM)
        quantum[port] <= req_wdata[QUANTUM_W-1:0];
      if (word[9:3] == GROUP_THRESH)
        threshold[port] <= req_wdata[THRESHOLD_W-1:0];
    end
  end

endmodule
