// ============================================================================
// spica_pkg.sv
// Spica-QRS shared sizes and field layouts
// ============================================================================

package spica_pkg;

  // Slice shape
  localparam int CHANNELS     = 4;
  localparam int PORTS        = 8;
  localparam int CLASSES      = 3;
  localparam int CHAINS_CHAN  = 4;
  localparam int CHAINS_TOP   = 20;

  // Beat and sideband
  localparam int DATA_W       = 128;
  localparam int SIDE_W       = 32;
  localparam int PORT_W       = 3;
  localparam int ID_W         = 11;
  localparam int DEADLINE_W   = 16;
  localparam int CHAN_W       = 2;

  // Sideband fields
  localparam int SIDE_PORT_LSB     = 0;
  localparam int SIDE_ID_LSB       = 3;
  localparam int SIDE_DEADLINE_LSB = 14;
  localparam int SIDE_LAST_BIT     = 30;
  localparam int SIDE_ERR_BIT      = 31;

  // Storage
  localparam int SLOTS        = 64;
  localparam int SLOT_W       = 6;
  localparam int DESC_DEPTH   = 32;
  localparam int DESC_W       = 46;
  localparam int DESCRIPTORS  = 32;
  localparam int MAX_BURST    = 16;

  // Scheduling and credits
  localparam int QUANTUM_W    = 8;
  localparam int THRESHOLD_W  = 16;
  localparam int SLACK_W      = 18;
  localparam int PORT_CREDIT  = 32;
  localparam int CREDIT_W     = 6;
  localparam int TIME_W       = 16;

  // Status
  localparam int OCC_W        = 7;
  localparam int DESC_CNT_W   = 6;

  // Traffic class of a master port
  localparam logic [1:0] CLASS_HRT = 2'd0;
  localparam logic [1:0] CLASS_SRT = 2'd1;
  localparam logic [1:0] CLASS_BE  = 2'd2;

  function automatic logic [1:0] class_of(input logic [PORT_W-1:0] port);
    if (port < 3'd2)
      return CLASS_HRT;
    else if (port < 3'd4)
      return CLASS_SRT;
    else
      return CLASS_BE;
  endfunction

endpackage
