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
  output logic [PORTS-1:0][CREDIT_W-1:0]  outstanding
);

  logic [PORTS-1:0]               credit_q;
  logic [PORTS-1:0][CREDIT_W-1:0] outstanding_next;

  // Credit input register
  always_ff @(posedge core_clk) begin
    credit_q <= credit;
  end

  // Count update
  // A credit that meets a count of 0 with no grant in the same cycle is
  // dropped, so the count saturates at 0.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      case ({granted[port], credit_q[port]})
        2'b10:   outstanding_next[port] = outstanding[port] + 1'b1;
        2'b01:   outstanding_next[port] = outstanding[port] - CREDIT_W'(outstanding[port] != '0);
        default: outstanding_next[port] = outstanding[port];
      endcase
    end
  end

  // Counts and flags
  // The flag is also the allocator's eligibility, so a grant that fills the
  // master's buffer stops the next cycle's allocation.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      crd_ok      <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int port = 0; port < PORTS; port++)
        crd_ok[port] <= port_enable[port] && outstanding_next[port] < CREDIT_W'(PORT_CREDIT);
    end
  end

endmodule
