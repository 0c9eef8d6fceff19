// ============================================================================
// spine_apb_slave.sv
// APB3 slave and request side of the register handshake
// ============================================================================

// Every flop here is on apb_pclk. Address, write flag and data are loaded
// with the request and held until the acknowledge returns, so the core side
// reads them only through the synchronized request.
module spine_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // No register holds more than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:0] req_address,
  output logic        req_write,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic apb_rst_n;
  logic ack_sync;
  logic start;

  spica_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  spica_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (apb_pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Handshake
  // A new access starts only once the acknowledge of the previous one, or of
  // one dropped by an APB reset, has returned low.
  assign start = apb_rst_n && !req && !apb_pready && !ack_sync && apb_psel && apb_penable;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (req) begin
      if (ack_sync) begin
        req         <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= rsp_error;
        apb_prdata  <= rsp_rdata;
      end
    end else if (start) begin
      req <= 1'b1;
    end
  end

  // Request fields
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      req_address <= apb_paddr;
      req_write   <= apb_pwrite;
      req_wdata   <= apb_pwdata[15:0];
    end
  end

endmodule
