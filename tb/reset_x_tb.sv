// ============================================================================
// reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

module reset_x_tb;

  import spica_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int CHECK_CYCLES = 64;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n;
  logic apb_presetn;
  logic skip_reset  = 1'b0;
  int   failures    = 0;

  logic [CHANNELS-1:0]        ch_rvalid = '0;
  wire  [CHANNELS-1:0]        ch_rready;
  logic [CHANNELS-1:0][127:0] ch_rdata  = '0;
  logic [CHANNELS-1:0][31:0]  ch_rside  = '0;

  wire  [PORTS-1:0]           m_valid;
  wire  [PORTS-1:0][127:0]    m_data;
  wire  [PORTS-1:0][10:0]     m_id;
  wire  [PORTS-1:0]           m_last;
  wire  [PORTS-1:0]           m_err;
  wire  [PORTS-1:0][1:0]      m_chan;
  logic [PORTS-1:0]           m_credit  = '0;

  logic                       apb_psel    = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite  = 1'b0;
  logic [11:0]                apb_paddr   = '0;
  logic [31:0]                apb_pwdata  = '0;
  wire  [31:0]                apb_prdata;
  wire                        apb_pready;
  wire                        apb_pslverr;
  wire  [15:0]                tb_count;
  wire  [CHAINS_TOP-1:0]      scan_out;

  spica_qrs dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ch0_rvalid  (ch_rvalid[0]),
    .ch0_rready  (ch_rready[0]),
    .ch0_rdata   (ch_rdata[0]),
    .ch0_rside   (ch_rside[0]),
    .ch1_rvalid  (ch_rvalid[1]),
    .ch1_rready  (ch_rready[1]),
    .ch1_rdata   (ch_rdata[1]),
    .ch1_rside   (ch_rside[1]),
    .ch2_rvalid  (ch_rvalid[2]),
    .ch2_rready  (ch_rready[2]),
    .ch2_rdata   (ch_rdata[2]),
    .ch2_rside   (ch_rside[2]),
    .ch3_rvalid  (ch_rvalid[3]),
    .ch3_rready  (ch_rready[3]),
    .ch3_rdata   (ch_rdata[3]),
    .ch3_rside   (ch_rside[3]),
    .m0_valid    (m_valid[0]),
    .m0_data     (m_data[0]),
    .m0_id       (m_id[0]),
    .m0_last     (m_last[0]),
    .m0_err      (m_err[0]),
    .m0_chan     (m_chan[0]),
    .m0_credit   (m_credit[0]),
    .m1_valid    (m_valid[1]),
    .m1_data     (m_data[1]),
    .m1_id       (m_id[1]),
    .m1_last     (m_last[1]),
    .m1_err      (m_err[1]),
    .m1_chan     (m_chan[1]),
    .m1_credit   (m_credit[1]),
    .m2_valid    (m_valid[2]),
    .m2_data     (m_data[2]),
    .m2_id       (m_id[2]),
    .m2_last     (m_last[2]),
    .m2_err      (m_err[2]),
    .m2_chan     (m_chan[2]),
    .m2_credit   (m_credit[2]),
    .m3_valid    (m_valid[3]),
    .m3_data     (m_data[3]),
    .m3_id       (m_id[3]),
    .m3_last     (m_last[3]),
    .m3_err      (m_err[3]),
    .m3_chan     (m_chan[3]),
    .m3_credit   (m_credit[3]),
    .m4_valid    (m_valid[4]),
    .m4_data     (m_data[4]),
    .m4_id       (m_id[4]),
    .m4_last     (m_last[4]),
    .m4_err      (m_err[4]),
    .m4_chan     (m_chan[4]),
    .m4_credit   (m_credit[4]),
    .m5_valid    (m_valid[5]),
    .m5_data     (m_data[5]),
    .m5_id       (m_id[5]),
    .m5_last     (m_last[5]),
    .m5_err      (m_err[5]),
    .m5_chan     (m_chan[5]),
    .m5_credit   (m_credit[5]),
    .m6_valid    (m_valid[6]),
    .m6_data     (m_data[6]),
    .m6_id       (m_id[6]),
    .m6_last     (m_last[6]),
    .m6_err      (m_err[6]),
    .m6_chan     (m_chan[6]),
    .m6_credit   (m_credit[6]),
    .m7_valid    (m_valid[7]),
    .m7_data     (m_data[7]),
    .m7_id       (m_id[7]),
    .m7_last     (m_last[7]),
    .m7_err      (m_err[7]),
    .m7_chan     (m_chan[7]),
    .m7_credit   (m_credit[7]),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tb_count    (tb_count),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({CHAINS_TOP{1'b0}}),
    .scan_out    (scan_out)
  );

  // Clocks
  always #0.5555 core_clk = ~core_clk;
  always #5.0 apb_pclk = ~apb_pclk;

  // Control outputs that must be known
  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(ch_rready))   found = {found, " ch*_rready"};
    if ($isunknown(m_valid))     found = {found, " m*_valid"};
    if ($isunknown(m_last))      found = {found, " m*_last"};
    if ($isunknown(m_err))       found = {found, " m*_err"};
    if ($isunknown(m_chan))      found = {found, " m*_chan"};
    if ($isunknown(apb_pready))  found = {found, " apb_pready"};
    if ($isunknown(apb_pslverr)) found = {found, " apb_pslverr"};
    if ($isunknown(tb_count))    found = {found, " tb_count"};
    return found;
  endfunction

  initial begin
    string found;
    skip_reset = $test$plusargs("skip_reset");

    // Both resets from an unknown start; a run without them must fail
    core_rst_n  = skip_reset ? 1'b1 : 1'b0;
    apb_presetn = skip_reset ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Reset takes a few cycles through its pipeline
    repeat (8) @(posedge apb_pclk);
    for (int i = 0; i < CHECK_CYCLES; i++) begin
      @(negedge core_clk);
      found = unknown_outputs();
      if (found != "") begin
        failures++;
        if (failures <= 10)
          $display("unknown after reset at %0t:%s", $realtime, found);
      end
    end

    if (failures == 0)
      $display("RESET-X PASS");
    else
      $error("RESET-X FAIL: %0d cycles with unknown control outputs", failures);
    $finish;
  end

endmodule
