// ============================================================================
// spica_apb_master.sv
// APB3 master model for register access
// ============================================================================

module spica_apb_master #(
  parameter int WAIT_LIMIT = 64
) (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  output int          errors
);

  int   accesses = 0;
  int   waits_max = 0;
  int   waits_min = 1 << 30;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    errors      = 0;
  end

  // An APB reset drops the access in progress: dropped is then set and the
  // other results mean nothing.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, output logic dropped,
                        output int waits);
    rdata   = '0;
    error   = 1'b0;
    dropped = 1'b0;
    waits   = 0;

    // Setup phase
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;

    // Access phase
    @(posedge apb_pclk);
    if (!apb_presetn) begin
      dropped = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          dropped = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        waits++;
        if (waits > WAIT_LIMIT) begin
          errors++;
          $display("MISMATCH %t apb_pready: no response to 0x%03h after %0d cycles", $realtime, address, waits);
          dropped = 1'b1;
          break;
        end
      end
    end

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    accesses++;
    if (!dropped) begin
      if (waits > waits_max)
        waits_max = waits;
      if (waits < waits_min)
        waits_min = waits;
    end
  endtask

endmodule
