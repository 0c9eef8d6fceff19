// ============================================================================
// chan_ingress.sv
// Channel reply register with two-entry skid buffer
// ============================================================================

module chan_ingress
  import spica_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [DATA_W-1:0] in_data,
  input  logic [SIDE_W-1:0] in_side,

  output logic              head_valid,
  output logic [DATA_W-1:0] head_data,
  output logic [SIDE_W-1:0] head_side,
  input  logic              head_take
);

  logic              skid_valid;
  logic [DATA_W-1:0] skid_data;
  logic [SIDE_W-1:0] skid_side;

  logic              ready_q;
  logic              accept;
  logic              head_free;
  logic              head_valid_next;
  logic              skid_valid_next;

  assign accept    = in_valid && in_ready;
  assign head_free = !head_valid || head_take;

  // Occupancy
  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (head_free) begin
      head_valid_next = skid_valid || accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Ready comes from a flop, so it drops one beat early and the skid entry
  // catches the beat that was already in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= enable && !skid_valid_next;
    end
  end

  // The reset is synchronous, so the flop would still show ready in the
  // first cycle of reset and a beat taken then would be lost. The reset
  // input comes from a flop beside the partition.
  assign in_ready = ready_q && rst_n;

  // Beat registers load without looking at the link's valid, which keeps the
  // late input off their enables. An entry that stays empty holds no beat.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_side <= skid_side;
      end else begin
        head_data <= in_data;
        head_side <= in_side;
      end
    end

    if (!head_free && !skid_valid) begin
      skid_data <= in_data;
      skid_side <= in_side;
    end
  end

endmodule
