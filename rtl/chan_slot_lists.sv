// ============================================================================
// chan_slot_lists.sv
// Per-port beat lists and per-beat flags
// ============================================================================

module chan_slot_lists
  import spica_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [CLASSES-1:0]              beat_write,
  input  logic [CLASSES-1:0][SLOT_W-1:0]  class_slot,
  input  logic [PORT_W-1:0]               beat_port,
  input  logic [SLOT_W-1:0]               beat_slot,
  input  logic                            beat_last,
  input  logic                            beat_err,

  input  logic                            grant_valid,
  input  logic [PORT_W-1:0]               grant_port,
  output logic [CLASSES-1:0]              read_class,
  output logic [CLASSES-1:0][SLOT_W-1:0]  read_slot,
  output logic                            grant_last,
  output logic                            grant_err,

  output logic [PORTS-1:0]                has_beat
);

  localparam int PENDING_W = SLOT_W + 1;

  logic [CLASSES-1:0][SLOTS-1:0][SLOT_W-1:0] link;
  logic [CLASSES-1:0][SLOTS-1:0]             last_flag;
  logic [CLASSES-1:0][SLOTS-1:0]             err_flag;

  logic [PORTS-1:0][SLOT_W-1:0]    head;
  logic [PORTS-1:0][SLOT_W-1:0]    tail;
  logic [PORTS-1:0][PENDING_W-1:0] pending;

  logic                            beat_valid;
  logic [PORTS-1:0]                beat_hot;
  logic [PORTS-1:0]                grant_hot;
  logic [PORTS-1:0]                empties;
  logic [CLASSES-1:0]              grant_class;
  logic [SLOT_W-1:0]               next_slot;
  logic                            link_write;
  logic [SLOT_W-1:0]               link_slot;

  assign beat_valid = |beat_write;

  always_comb begin
    beat_hot    = '0;
    grant_hot   = '0;
    grant_class = '0;
    beat_hot[beat_port]              = beat_valid;
    grant_hot[grant_port]            = grant_valid;
    grant_class[class_of(grant_port)] = grant_valid;
  end

  // Granted beat, addressed per class from that class's own ports
  assign read_class = grant_class;

  assign read_slot[CLASS_HRT] = head[{2'b00, grant_port[0]}];
  assign read_slot[CLASS_SRT] = head[{2'b01, grant_port[0]}];
  assign read_slot[CLASS_BE]  = head[{1'b1, grant_port[1:0]}];

  always_comb begin
    next_slot  = '0;
    grant_last = 1'b0;
    grant_err  = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      next_slot  |= grant_class[c] ? link[c][read_slot[c]] : '0;
      grant_last |= grant_class[c] && last_flag[c][read_slot[c]];
      grant_err  |= grant_class[c] && err_flag[c][read_slot[c]];
    end
  end

  // A list that the grant leaves empty takes a new beat as its head
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign empties[p] = pending[p] == '0 || (pending[p] == PENDING_W'(1) && grant_hot[p]);
    assign has_beat[p] = pending[p] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[p] <= '0;
      end else begin
        pending[p] <= pending[p] + PENDING_W'(beat_hot[p]) - PENDING_W'(grant_hot[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (beat_hot[p] && empties[p])
        head[p] <= beat_slot;
      else if (grant_hot[p])
        head[p] <= next_slot;

      if (beat_hot[p])
        tail[p] <= beat_slot;
    end
  end

  // Link the new beat behind its port's tail
  assign link_write = beat_valid && !empties[beat_port];
  assign link_slot  = tail[beat_port];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (beat_write[c]) begin
        last_flag[c][class_slot[c]] <= beat_last;
        err_flag[c][class_slot[c]]  <= beat_err;
      end
      if (link_write && beat_write[c])
        link[c][link_slot] <= class_slot[c];
    end
  end

endmodule
