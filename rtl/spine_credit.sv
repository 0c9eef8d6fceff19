// ============================================================================
// spine_credit.sv
// Outstanding beat counts and credit flags per master port
// ============================================================================

module spine_credit
  import spica_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic [PORTS-1:0]                credit,
  input  logic [PORTS-1:0]                granted,
  input  logic [PORTS-1:0]                port_enable,
  output logic [PORTS-1:0]                crd_ok,
  output logic [PORTS-1:0]                crd_room,
  output logic [PORTS-1:0][CREDIT_W-1:0]  outstanding
);

  logic [PORTS-1:0]               credit_q;
  logic [PORTS-1:0][CREDIT_W-1:0] count_granted;
  logic [PORTS-1:0][CREDIT_W-1:0] count_idle;
  logic [PORTS-1:0][CREDIT_W-1:0] outstanding_next;
  logic [PORTS-1:0]               crd_ok_next;
  logic [PORTS-1:0]               crd_room_next;

  // Credit input register
  always_ff @(posedge core_clk) begin
    credit_q <= credit;
  end

  // Count update
  // Both outcomes are formed ahead of the grant, which arrives last. A credit
  // that meets a count of 0 with no grant in the same cycle is dropped, so
  // the count saturates at 0.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      count_granted[port] = credit_q[port] ? outstanding[port] : outstanding[port] + 1'b1;
      if (credit_q[port] && outstanding[port] != '0)
        count_idle[port] = outstanding[port] - 1'b1;
      else
        count_idle[port] = outstanding[port];

      if (granted[port]) begin
        outstanding_next[port] = count_granted[port];
        crd_ok_next[port]      = port_enable[port] && count_granted[port] < CREDIT_W'(PORT_CREDIT);
        crd_room_next[port]    = port_enable[port] && count_granted[port] < CREDIT_W'(PORT_CREDIT - 1);
      end else begin
        outstanding_next[port] = count_idle[port];
        crd_ok_next[port]      = port_enable[port] && count_idle[port] < CREDIT_W'(PORT_CREDIT);
        crd_room_next[port]    = port_enable[port] && count_idle[port] < CREDIT_W'(PORT_CREDIT - 1);
      end
    end
  end

  // Counts and flags
  // The flag is also the allocator's eligibility, so a grant that fills the
  // master's buffer stops the next cycle's allocation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      crd_ok      <= '0;
      crd_room    <= '0;
    end else begin
      outstanding <= outstanding_next;
      crd_ok      <= crd_ok_next;
      crd_room    <= crd_room_next;
    end
  end

endmodule
