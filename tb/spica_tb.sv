// ============================================================================
// spica_tb.sv
// Self-checking testbench of the Spica-QRS slice
// ============================================================================

module spica_tb;

  import spica_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_PORT_EN = 12'h004;
  localparam logic [11:0] ADDR_CHAN_EN = 12'h008;
  localparam logic [11:0] ADDR_TIME    = 12'h00C;
  localparam logic [11:0] ADDR_QUANTUM = 12'h040;
  localparam logic [11:0] ADDR_THRESH  = 12'h060;
  localparam logic [11:0] ADDR_OUTSTD  = 12'h080;
  localparam logic [11:0] ADDR_OCCUPY  = 12'h0C0;
  localparam logic [11:0] ADDR_DESCUSE = 12'h0D0;

  localparam logic [31:0] ID_VALUE     = 32'h5153_0100;
  localparam int          LATENCY      = 10;
  localparam int          LATENCY_MAX  = 11;
  localparam real         APB_PERIOD   = 10.0;

  // Weighted shares, absolute, plain and with a first choice that keeps losing
  localparam real         SHARE_TOLERANCE  = 0.05;
  localparam real         LOSING_TOLERANCE = 0.08;

  // Window of the plain mix, in cycles
  localparam int          MIX_WINDOW       = 4000;

  // Shared ports: counted window and settling time, in cycles, and the
  // tolerances on a partition's grants per cycle, on the beats per cycle of
  // a port that the division fills, as a fraction of its capacity, and on
  // the longest wait beyond two turns
  localparam int          SHARED_WINDOW    = 10000;
  localparam int          SHARED_SETTLE    = 500;
  localparam real         RATE_TOLERANCE   = 0.05;
  localparam real         FILL_FLOOR       = 0.95;
  localparam int          WAIT_SLACK       = 32;

  // Shared ports fed by quantum: settling time, beats stored per port,
  // deadline ahead of the time base and longest credit delay, in cycles
  localparam int          QUANTUM_SETTLE   = 1500;
  localparam int          QUANTUM_DEPTH    = 24;
  localparam int          QUANTUM_DEADLINE = 30000;
  localparam int          CREDIT_SPREAD    = 6;

  // Port n's beats among the partition's first beats after an overdue burst
  localparam int          FLOOR_WINDOW     = 12;

  // A partition's first grants after an idle spell, all to the port that
  // the pointer rests on
  localparam int          IDLE_WINDOW      = 8;

  // Longest wait between two deadline checks of a stored descriptor
  localparam int          SCRUB_INTERVAL   = 16384;

  // Grant hold of a starved class, at most 6 cycles in every 264, and only
  // once a class has read for 256 cycles without a scrub read
  localparam int          HOLD_CYCLES      = 6;
  localparam int          HOLD_PERIOD      = 264;
  localparam int          HOLD_SPACING     = 256;

  // Idle spell: a descriptor store whose port lists load nothing is read
  // only by the scrubber, once in every 32 cycles, and no bank is read and
  // no macro written
  localparam int          IDLE_SPELL       = 320;
  localparam int          SCRUB_SPACING    = 32;

  // Master release policies
  localparam int PROMPT = 0;
  localparam int RATE   = 1;
  localparam int HOLD   = 2;
  localparam int DELAY  = 3;
  localparam int RANDOM = 4;
  localparam int SPREAD = 5;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  wire  [CHANNELS-1:0]        ch_rvalid;
  wire  [CHANNELS-1:0]        ch_rready;
  wire  [CHANNELS-1:0][127:0] ch_rdata;
  wire  [CHANNELS-1:0][31:0]  ch_rside;

  wire  [PORTS-1:0]           m_valid;
  wire  [PORTS-1:0][127:0]    m_data;
  wire  [PORTS-1:0][10:0]     m_id;
  wire  [PORTS-1:0]           m_last;
  wire  [PORTS-1:0]           m_err;
  wire  [PORTS-1:0][1:0]      m_chan;
  wire  [PORTS-1:0]           m_credit;

  wire                        apb_psel;
  wire                        apb_penable;
  wire                        apb_pwrite;
  wire  [11:0]                apb_paddr;
  wire  [31:0]                apb_pwdata;
  wire  [31:0]                apb_prdata;
  wire                        apb_pready;
  wire                        apb_pslverr;

  wire  [15:0]                tb_count;
  wire  [CHAINS_TOP-1:0]      scan_out;
  logic                       scan_en   = 1'b0;
  logic                       test_mode = 1'b0;
  logic [CHAINS_TOP-1:0]      scan_in   = '0;

  // Bench state
  int                         cycle     = 0;
  logic                       armed     = 1'b0;
  logic [PORTS-1:0]           port_off  = '1;
  logic [PORTS-1:0]           port_open = '0;
  logic [CHANNELS-1:0]        chan_off  = '1;
  logic                       traffic_stop = 1'b0;
  logic                       feed_on      = 1'b0;
  logic                       feed_insert  = 1'b0;
  int                         feed_held_id = -1;
  logic                       paused [CHANNELS] = '{default: 1'b0};
  int                         failures  = 0;
  int                         quantum_now [PORTS] = '{default: 16};
  int                         credit_every [PORTS] = '{default: 1};
  real                        feed_rate [CHANNELS][PORTS];
  int                         feed_depth = 16;
  int                         watchdog  = 200000;
  string                      test_name = "workload";
  real                        period_ns = 1.111;

  int                         model_errors;
  int                         master_errors;
  int                         apb_errors;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  spica_chan_driver #(
    .CHANNELS (CHANNELS)
  ) u_driver (
    .core_clk (core_clk),
    .tb_count (tb_count),
    .rvalid   (ch_rvalid),
    .rready   (ch_rready),
    .rdata    (ch_rdata),
    .rside    (ch_rside)
  );

  spica_master #(
    .PORTS       (PORTS),
    .PORT_CREDIT (PORT_CREDIT)
  ) u_master (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .armed      (armed),
    .cycle      (cycle),
    .valid      (m_valid),
    .credit     (m_credit),
    .errors     (master_errors)
  );

  spica_apb_master u_apb (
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
    .errors      (apb_errors)
  );

  spica_ref_model #(
    .CHANNELS    (CHANNELS),
    .PORTS       (PORTS),
    .MAX_BURST   (MAX_BURST),
    .LATENCY     (LATENCY),
    .PORT_CREDIT (PORT_CREDIT)
  ) u_model (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .armed      (armed),
    .cycle      (cycle),
    .tb_count   (tb_count),
    .ch_rvalid  (ch_rvalid),
    .ch_rready  (ch_rready),
    .ch_rdata   (ch_rdata),
    .ch_rside   (ch_rside),
    .m_valid    (m_valid),
    .m_data     (m_data),
    .m_id       (m_id),
    .m_last     (m_last),
    .m_err      (m_err),
    .m_chan     (m_chan),
    .m_credit   (m_credit),
    .chan_off   (chan_off),
    .port_off   (port_off),
    .port_open  (port_open),
    .errors     (model_errors)
  );

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    spica_check_pkg::period_ns = period_ns;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(APB_PERIOD / 2.0) apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0) apb_pclk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog) begin
      $display("MISMATCH cycle %0d watchdog: test %s did not finish", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic fail(input string text);
    failures++;
    if (failures <= 40)
      $display("MISMATCH cycle %0d %s", cycle, text);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Fewest grant cycles of a streaming partition over a window, when the
  // hold takes HOLD_CYCLES out of every HOLD_PERIOD cycles that the window
  // touches
  function automatic int hold_floor(input int cycles);
    return cycles - HOLD_CYCLES * ((cycles + HOLD_PERIOD - 1) / HOLD_PERIOD);
  endfunction

  // Waits the given cycles while partition n streams to ports[n], and holds
  // every gap in a backlogged stream to the grant hold's bound: at most
  // HOLD_CYCLES in a row and in any HOLD_PERIOD cycles, and gaps that start
  // at least HOLD_SPACING cycles apart
  task automatic watch_gaps(input string what, input int ports [CHANNELS], input int cycles);
    int run     [CHANNELS] = '{default: 0};
    int longest [CHANNELS] = '{default: 0};
    int gaps    [CHANNELS] = '{default: 0};
    int most    [CHANNELS] = '{default: 0};
    int began   [CHANNELS] = '{default: -1};
    int closest [CHANNELS] = '{default: 1 << 30};
    int missed  [CHANNELS][$];
    repeat (cycles) begin
      @(negedge core_clk);
      for (int n = 0; n < CHANNELS; n++) begin
        if (m_valid[ports[n]] || u_model.pending(n, ports[n]) == 0) begin
          run[n] = 0;
          continue;
        end
        run[n]++;
        if (run[n] == 1) begin
          gaps[n]++;
          if (began[n] >= 0 && cycle - began[n] < closest[n])
            closest[n] = cycle - began[n];
          began[n] = cycle;
        end
        if (run[n] > longest[n])
          longest[n] = run[n];
        missed[n].push_back(cycle);
        while (missed[n][0] <= cycle - HOLD_PERIOD)
          void'(missed[n].pop_front());
        if (missed[n].size() > most[n])
          most[n] = missed[n].size();
      end
    end
    for (int n = 0; n < CHANNELS; n++) begin
      $display("%s: partition %0d stream on port %0d, %0d gaps, longest %0d cycles, at most %0d in %0d cycles, closest %0d apart",
               what, n, ports[n], gaps[n], longest[n], most[n], HOLD_PERIOD, (gaps[n] > 1) ? closest[n] : 0);
      if (longest[n] > HOLD_CYCLES || most[n] > HOLD_CYCLES)
        fail($sformatf("m%0d_valid: backlogged stream from partition %0d idle %0d cycles in a row and %0d in %0d, bound %0d",
                       ports[n], n, longest[n], most[n], HOLD_PERIOD, HOLD_CYCLES));
      if (gaps[n] > 1 && closest[n] < HOLD_SPACING)
        fail($sformatf("m%0d_valid: gaps in the backlogged stream from partition %0d start %0d cycles apart, expected at least %0d",
                       ports[n], n, closest[n], HOLD_SPACING));
    end
  endtask

  task automatic finish();
    int    total;
    string peaks;
    if (spica_check_pkg::macros != 9 * CHANNELS)
      fail($sformatf("macro clocks: checks at %0d macros, expected %0d", spica_check_pkg::macros, 9 * CHANNELS));
    total = failures + model_errors + master_errors + apb_errors + spica_check_pkg::clock_errors;
    $display("test %s: %0d beats delivered, latency %0d to %0d cycles, %0d APB accesses",
             test_name, u_model.total_delivered, u_model.latency_min, u_model.latency_max, u_apb.accesses);
    $display("macro clocks: %0d write and %0d read cycles at %0d macros, %0d pulses out of place",
             spica_check_pkg::write_cycles, spica_check_pkg::read_cycles, spica_check_pkg::macros,
             spica_check_pkg::clock_errors);
    peaks = "";
    for (int m = 0; m < PORTS; m++)
      peaks = {peaks, $sformatf(" %0d", u_master.peak[m])};
    $display("master buffers peaked at%s entries", peaks);
    $display("grant hold rule: %0d partition and class cycles judged with a backlog", u_model.hold_judged);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed (bench %0d, model %0d, masters %0d, APB %0d, macro clocks %0d)",
               total, failures, model_errors, master_errors, apb_errors, spica_check_pkg::clock_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Register access
  task automatic apb_raw(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic error, output logic dropped);
    int waits;
    u_apb.access(write, address, wdata, rdata, error, dropped, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    apb_raw(1'b1, address, value, rdata, error, dropped);
    if (error || dropped)
      fail($sformatf("apb_pslverr: write of 0x%08h to 0x%03h failed", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    logic dropped;
    apb_raw(1'b0, address, 32'h0, value, error, dropped);
    if (error || dropped)
      fail($sformatf("apb_pslverr: read of 0x%03h failed", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("apb_prdata: %s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  // Port and channel enables keep the model's idea of which may move, and
  // of which are surely enabled while the write is on its way
  task automatic set_ports(input logic [PORTS-1:0] mask);
    port_off &= ~mask;
    port_open &= mask;
    reg_write(ADDR_PORT_EN, 32'(mask));
    port_off = ~mask;
    port_open = mask;
  endtask

  task automatic set_channels(input logic [CHANNELS-1:0] mask);
    chan_off &= ~mask;
    reg_write(ADDR_CHAN_EN, 32'(mask));
    chan_off = ~mask;
  endtask

  task automatic set_quantum(input int port, input int value);
    reg_write(ADDR_QUANTUM + 12'(4 * port), 32'(value));
    quantum_now[port] = value & 8'hFF;
  endtask

  task automatic set_threshold(input int port, input int value);
    reg_write(ADDR_THRESH + 12'(4 * port), 32'(value));
  endtask

  // Resets at the start of every test, each long enough to pass its
  // synchronizer from any start state
  task automatic power_on();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(20);
    repeat (6) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    port_off = '1;
    port_open = '0;
    chan_off = '1;
    quantum_now = '{default: 16};
    wait_cycles(4);
    armed = 1'b1;
    wait_cycles(4);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // The port of the set with the fewest beats waiting in the channel
  function automatic int least_pending(input int channel, input logic [PORTS-1:0] ports);
    int best = -1;
    int best_count = 1 << 30;
    int start = $urandom % PORTS;
    for (int i = 0; i < PORTS; i++) begin
      int m = (start + i) % PORTS;
      if (ports[m] && u_model.pending(channel, m) + u_driver.queued_for(channel, m) < best_count) begin
        best = m;
        best_count = u_model.pending(channel, m) + u_driver.queued_for(channel, m);
      end
    end
    return best;
  endfunction

  function automatic int random_port(input logic [PORTS-1:0] ports);
    int m;
    do
      m = $urandom % PORTS;
    while (!ports[m]);
    return m;
  endfunction

  function automatic int random_length(input int shortest, input int longest);
    return shortest + ($urandom % (longest - shortest + 1));
  endfunction

  // Keeps the channel's controller busy with bursts until the given cycle
  task automatic traffic(input int channel, input logic [PORTS-1:0] ports, input int stop_cycle,
                         input int shortest = 1, input int longest = 16, input int deadline = 20000,
                         input bit balanced = 1'b1, input int errors_percent = 0);
    int port;
    logic [15:0] error_bits;
    while (cycle < stop_cycle && !traffic_stop) begin
      if (!paused[channel] && u_driver.queued(channel) < 12) begin
        port = balanced ? least_pending(channel, ports) : random_port(ports);
        error_bits = 16'h0;
        if (errors_percent > 0)
          for (int i = 0; i < 16; i++)
            error_bits[i] = (($urandom % 100) < errors_percent);
        u_driver.send(channel, port, int'($urandom % 2048), random_length(shortest, longest),
                      deadline, 1'b0, 0, 1'b0, error_bits);
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_traffic(input logic [CHANNELS-1:0] channels, input logic [PORTS-1:0] ports,
                               input int cycles, input int shortest = 1, input int longest = 16,
                               input int deadline = 20000, input bit balanced = 1'b1,
                               input int errors_percent = 0);
    int stop_cycle = cycle + cycles;
    traffic_stop = 1'b0;
    for (int n = 0; n < CHANNELS; n++)
      if (channels[n])
        fork
          automatic int channel = n;
          traffic(channel, ports, stop_cycle, shortest, longest, deadline, balanced, errors_percent);
        join_none
  endtask

  // Ends every traffic process at its next cycle
  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait_cycles(2);
  endtask

  // Queue whole bursts for one port
  task automatic send_beats(input int channel, input int port, input int beats, input int length,
                            input int deadline = 20000, input int first_id = 0);
    int left = beats;
    int id = first_id;
    while (left > 0) begin
      int size = (left < length) ? left : length;
      u_driver.send(channel, port, id, size, deadline);
      left -= size;
      id++;
    end
  endtask

  task automatic wait_accepted(input int channel, input int limit = 2000);
    int start = cycle;
    while (!u_driver.idle_link(channel) && cycle - start < limit)
      @(posedge core_clk);
    if (!u_driver.idle_link(channel))
      fail($sformatf("ch%0d_rready: %0d beats not accepted within %0d cycles", channel, u_driver.queued(channel), limit));
    wait_cycles(4);
  endtask

  task automatic wait_delivered(input int port, input int count, input int limit = 2000);
    int start = cycle;
    while (u_model.delivered[port] < count && cycle - start < limit)
      @(posedge core_clk);
    if (u_model.delivered[port] < count)
      fail($sformatf("m%0d_valid: %0d beats delivered within %0d cycles, expected %0d",
                     port, u_model.delivered[port], limit, count));
  endtask

  // Records which channel delivers each of the port's next beats
  task automatic record_port(input int port, input int count, input int limit, output int channels [$]);
    int start = cycle;
    channels.delete();
    while (channels.size() < count && cycle - start < limit) begin
      @(negedge core_clk);
      if (m_valid[port])
        channels.push_back(int'(m_chan[port]));
    end
  endtask

  function automatic string channel_list(input int channels [$]);
    string text = "";
    foreach (channels[i])
      text = {text, $sformatf("%0d", channels[i])};
    return text;
  endfunction

  // Waits until every queued beat has been delivered
  task automatic drain(input int limit);
    int start = cycle;
    while (cycle - start < limit) begin
      int busy = 0;
      for (int n = 0; n < CHANNELS; n++)
        if (!u_driver.idle_link(n))
          busy++;
      if (busy == 0 && u_model.pending_total() == 0)
        break;
      @(posedge core_clk);
    end
    if (u_model.pending_total() != 0) begin
      for (int n = 0; n < CHANNELS; n++)
        for (int m = 0; m < PORTS; m++)
          if (u_model.pending(n, m) > 0)
            fail($sformatf("m%0d_valid: %0d beats from channel %0d never delivered", m, u_model.pending(n, m), n));
    end
    for (int n = 0; n < CHANNELS; n++)
      if (!u_driver.idle_link(n))
        fail($sformatf("ch%0d_rready: %0d beats never accepted", n, u_driver.queued(n)));
  endtask

  // Counts the macros' clock edges over an idle spell once the slice has
  // drained. Every descriptor store must be read IDLE_SPELL / SCRUB_SPACING
  // times, give or take one, and no bank read clock or write clock may run.
  // The latency runs end with it; the workload run does not, so that its
  // activity, which gives the power figures, stays the workload's.
  task automatic idle_clocks(input string what);
    int store_reads  [CHANNELS][3];
    int bank_reads   [CHANNELS];
    int macro_writes [CHANNELS];
    int least = IDLE_SPELL / SCRUB_SPACING - 1;
    int most  = (IDLE_SPELL + SCRUB_SPACING - 1) / SCRUB_SPACING;
    bit busy  = u_model.pending_total() != 0;
    for (int n = 0; n < CHANNELS; n++)
      busy |= !u_driver.idle_link(n);
    if (busy) begin
      fail($sformatf("macro clocks after %s: the slice still holds traffic, so the idle spell was not measured", what));
      return;
    end
    if (spica_check_pkg::unplaced != 0) begin
      fail($sformatf("macro clocks after %s: %0d macros have no partition or class in their instance path",
                     what, spica_check_pkg::unplaced));
      return;
    end
    wait_cycles(16);
    for (int n = 0; n < CHANNELS; n++) begin
      for (int c = 0; c < 3; c++)
        store_reads[n][c] = spica_check_pkg::store_reads[n][c];
      bank_reads[n]   = spica_check_pkg::bank_reads[n];
      macro_writes[n] = spica_check_pkg::macro_writes[n];
    end
    wait_cycles(IDLE_SPELL);
    for (int n = 0; n < CHANNELS; n++) begin
      string reads = "";
      for (int c = 0; c < 3; c++) begin
        store_reads[n][c] = spica_check_pkg::store_reads[n][c] - store_reads[n][c];
        reads = {reads, $sformatf(" %0d", store_reads[n][c])};
        if (store_reads[n][c] < least || store_reads[n][c] > most)
          fail($sformatf("u_chan%0d descriptor store %0d: read clock ran %0d times in %0d idle cycles after %s, expected %0d to %0d",
                         n, c, store_reads[n][c], IDLE_SPELL, what, least, most));
      end
      bank_reads[n]   = spica_check_pkg::bank_reads[n] - bank_reads[n];
      macro_writes[n] = spica_check_pkg::macro_writes[n] - macro_writes[n];
      $display("idle macro clocks after %s: partition %0d, store reads%s, bank reads %0d, writes %0d in %0d cycles",
               what, n, reads, bank_reads[n], macro_writes[n], IDLE_SPELL);
      if (bank_reads[n] != 0 || macro_writes[n] != 0)
        fail($sformatf("u_chan%0d macro clocks: %0d bank read and %0d write edges in %0d idle cycles after %s, expected none",
                       n, bank_reads[n], macro_writes[n], IDLE_SPELL, what));
    end
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  task automatic test_workload();
    int window_start;
    int window_cycles = 3000;
    int delivered_before;
    int delivered_window;
    int streamed [CHANNELS];
    int order [$];
    real gbps;

    power_on();
    for (int m = 0; m < PORTS; m++)
      set_quantum(m, 4);
    set_channels('1);

    // Fill the banks while the ports are disabled, then open every port
    start_traffic('1, '1, 400 + 300 + window_cycles + 200, 2, 8);
    wait_cycles(400);
    set_ports('1);

    // Every channel streams and every port is backlogged in this window
    wait_cycles(300);
    window_start = cycle;
    delivered_before = u_model.total_delivered;
    wait_cycles(window_cycles);
    delivered_window = u_model.total_delivered - delivered_before;
    gbps = real'(delivered_window) * 16.0 / (real'(window_cycles) * period_ns);
    $display("workload window: %0d beats in %0d cycles from cycle %0d", delivered_window, window_cycles, window_start);
    $display("FIGURE slice_gbps %0.3f", gbps);
    if (delivered_window != 4 * window_cycles)
      fail($sformatf("m*_valid: %0d beats in %0d cycles with every port backlogged, expected four per cycle",
                     delivered_window, window_cycles));
    stop_traffic();
    drain(4000);

    // One-beat bursts need a descriptor per beat, and every partition still
    // moves one beat per cycle, less the cycles that its grant hold takes
    for (int n = 0; n < CHANNELS; n++)
      start_traffic(4'h1 << n, 8'h10 << n, 1400, 1, 1);
    wait_cycles(400);
    for (int n = 0; n < CHANNELS; n++)
      streamed[n] = u_model.delivered[4 + n];
    delivered_before = u_model.total_delivered;
    watch_gaps("one-beat bursts", '{4, 5, 6, 7}, 800);
    delivered_window = u_model.total_delivered - delivered_before;
    $display("one-beat bursts: %0d beats in 800 cycles, at least %0d per partition with the grant hold",
             delivered_window, hold_floor(800));
    for (int n = 0; n < CHANNELS; n++) begin
      streamed[n] = u_model.delivered[4 + n] - streamed[n];
      if (streamed[n] < hold_floor(800) || streamed[n] > 800)
        fail($sformatf("m%0d_valid: %0d one-beat bursts from partition %0d in 800 cycles, expected %0d to 800",
                       4 + n, streamed[n], n, hold_floor(800)));
    end
    stop_traffic();
    drain(1000);

    // The same for the display and camera classes, each class in every
    // partition over the two rounds
    for (int round = 0; round < 2; round++) begin
      int ports [CHANNELS];
      for (int n = 0; n < CHANNELS; n++)
        ports[n] = (n + 2 * round) % CHANNELS;
      for (int n = 0; n < CHANNELS; n++)
        start_traffic(4'h1 << n, PORTS'(1) << ports[n], 1400, 1, 1);
      wait_cycles(400);
      for (int n = 0; n < CHANNELS; n++)
        streamed[n] = u_model.delivered[ports[n]];
      watch_gaps($sformatf("one-beat bursts, round %0d", round), ports, 800);
      for (int n = 0; n < CHANNELS; n++) begin
        streamed[n] = u_model.delivered[ports[n]] - streamed[n];
        if (streamed[n] < hold_floor(800) || streamed[n] > 800)
          fail($sformatf("m%0d_valid: %0d one-beat bursts from partition %0d in 800 cycles, expected %0d to 800",
                         ports[n], streamed[n], n, hold_floor(800)));
      end
      stop_traffic();
      drain(1000);
    end

    // A quantum of 255 on port 0 holds every partition's first choice there,
    // so three partitions each cycle take their grant from the fill pass.
    // The fill pass grants every partition while every port is grantable for
    // all four. Port 0 drains at a quarter beat per cycle from each
    // partition, so 32 beats for it go first and the window ends before any
    // port-0 queue can run dry. With a queue dry, a cycle without a grant is
    // allowed (known weakness W1 of the review table).
    set_ports(8'h00);
    set_quantum(0, 255);
    for (int n = 0; n < CHANNELS; n++)
      send_beats(n, 0, 32, MAX_BURST, 20000, 11'h380 + 11'(4 * n));
    start_traffic('1, '1, 1000, 2, 8);
    wait_cycles(400);
    set_ports('1);
    wait_cycles(100);
    delivered_before = u_model.total_delivered;
    wait_cycles(400);
    delivered_window = u_model.total_delivered - delivered_before;
    $display("first choices on one port: %0d beats in 400 cycles", delivered_window);
    if (delivered_window != 4 * 400)
      fail($sformatf("m*_valid: %0d beats in 400 cycles with every first choice on port 0, expected %0d",
                     delivered_window, 4 * 400));
    stop_traffic();
    drain(2000);
    set_quantum(0, 4);

    // Four partitions with 2-beat bursts for one port keep it streaming
    set_ports(8'h00);
    for (int n = 0; n < CHANNELS; n++)
      send_beats(n, 6, 40, 2, 20000, 16 * n);
    for (int n = 0; n < CHANNELS; n++)
      wait_accepted(n);
    set_ports(8'h40);
    wait_delivered(6, u_model.delivered[6] + 8, 200);
    delivered_before = u_model.delivered[6];
    wait_cycles(60);
    if (u_model.delivered[6] - delivered_before != 60)
      fail($sformatf("m6_valid: %0d beats in 60 cycles from four partitions with short bursts, expected 60",
                     u_model.delivered[6] - delivered_before));
    drain(1000);

    // Two channels reuse ID 7 for 2-beat bursts of one port
    set_ports(8'h00);
    u_driver.send(0, 4, 7, 2, 20000);
    u_driver.send(1, 4, 7, 2, 20000);
    u_driver.send(0, 4, 7, 4, 20000);
    u_driver.send(1, 4, 7, 4, 20000);
    wait_accepted(0);
    wait_accepted(1);
    fork
      set_ports(8'h10);
      record_port(4, 12, 300, order);
    join
    $display("port 4 channel order with ID 7 reused: %s", channel_list(order));
    drain(500);
  endtask

  // ==========================================================================
  // Test: idle first-beat latency
  // ==========================================================================

  task automatic test_latency();
    int worst = 0;
    int first_cycle [PORTS];
    int last_cycle  [PORTS];
    int count       [PORTS];

    power_on();
    set_channels('1);
    set_ports('1);

    // One beat at a time from every channel to every port
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++) begin
        int delivered_earlier = u_model.delivered[m];
        u_driver.send(n, m, 11'(16 * n + m), 1, 1000);
        while (u_model.delivered[m] == delivered_earlier)
          @(posedge core_clk);
        if (u_model.last_latency[m] != LATENCY)
          fail($sformatf("m%0d_valid: first beat from channel %0d after %0d cycles, expected %0d",
                         m, n, u_model.last_latency[m], LATENCY));
        if (u_model.last_latency[m] > worst)
          worst = u_model.last_latency[m];
        wait_cycles(6);
      end
    $display("FIGURE first_beat_latency_cycles %0d", worst);
    if (worst > LATENCY_MAX)
      fail($sformatf("m*_valid: first-beat latency %0d cycles exceeds the bound of %0d", worst, LATENCY_MAX));

    // Back-to-back beats leave back to back, four channels at once
    for (int m = 0; m < PORTS; m++) begin
      first_cycle[m] = 0;
      last_cycle[m] = 0;
      count[m] = 0;
    end
    for (int n = 0; n < CHANNELS; n++)
      u_driver.send(n, 2 * n + 1, 11'h400 + 11'(n), 16, 1000);
    while (u_model.pending_total() > 0 || !u_driver.idle_link(0) || !u_driver.idle_link(3)) begin
      @(negedge core_clk);
      for (int m = 0; m < PORTS; m++)
        if (m_valid[m]) begin
          if (count[m] == 0)
            first_cycle[m] = cycle;
          last_cycle[m] = cycle;
          count[m]++;
        end
    end
    for (int n = 0; n < CHANNELS; n++) begin
      int m = 2 * n + 1;
      if (count[m] != 16 || last_cycle[m] - first_cycle[m] != 15)
        fail($sformatf("m%0d_valid: 16-beat burst from channel %0d left over %0d cycles, expected 16",
                       m, n, last_cycle[m] - first_cycle[m] + 1));
    end
    drain(200);
    idle_clocks("the latency runs");
  endtask

  // ==========================================================================
  // Test: register access
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic [11:0] bad_addresses [$];
    logic [31:0] quantum [PORTS];
    logic [31:0] threshold [PORTS];
    int          time_read;

    power_on();

    // Reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_PORT_EN, 32'h0, "PORT_EN");
    reg_expect(ADDR_CHAN_EN, 32'h0, "CHAN_EN");
    for (int m = 0; m < PORTS; m++) begin
      reg_expect(ADDR_QUANTUM + 12'(4 * m), 32'h10, $sformatf("QUANTUM%0d", m));
      reg_expect(ADDR_THRESH  + 12'(4 * m), 32'h0,  $sformatf("THRESH%0d", m));
      reg_expect(ADDR_OUTSTD  + 12'(4 * m), 32'h0,  $sformatf("OUTSTD%0d", m));
    end
    for (int n = 0; n < CHANNELS; n++) begin
      reg_expect(ADDR_OCCUPY  + 12'(4 * n), 32'h0, $sformatf("OCCUPY%0d", n));
      reg_expect(ADDR_DESCUSE + 12'(4 * n), 32'h0, $sformatf("DESCUSE%0d", n));
    end

    // Time base, sampled at most four cycles before the access is decided
    reg_read(ADDR_TIME, value);
    time_read = int'(16'(tb_count - value[15:0]));
    if (value[31:16] != 16'h0 || time_read < 0 || time_read > 64)
      fail($sformatf("apb_prdata: TIME reads 0x%08h with tb_count at 0x%04h", value, tb_count));

    // Writable fields, with bits outside them reading 0
    port_off = '0;
    chan_off = '0;
    reg_write(ADDR_PORT_EN, 32'hFFFF_FFFF);
    reg_expect(ADDR_PORT_EN, 32'h0000_00FF, "PORT_EN");
    reg_write(ADDR_PORT_EN, 32'h1234_56A5);
    reg_expect(ADDR_PORT_EN, 32'h0000_00A5, "PORT_EN");
    reg_write(ADDR_PORT_EN, 32'h0);
    reg_write(ADDR_CHAN_EN, 32'hFFFF_FFFF);
    reg_expect(ADDR_CHAN_EN, 32'h0000_000F, "CHAN_EN");
    reg_write(ADDR_CHAN_EN, 32'hABCD_EF0A);
    reg_expect(ADDR_CHAN_EN, 32'h0000_000A, "CHAN_EN");
    reg_write(ADDR_CHAN_EN, 32'h0);
    port_off = '1;
    chan_off = '1;
    for (int m = 0; m < PORTS; m++) begin
      quantum[m]   = $urandom;
      threshold[m] = $urandom;
      reg_write(ADDR_QUANTUM + 12'(4 * m), quantum[m]);
      reg_write(ADDR_THRESH + 12'(4 * m), threshold[m]);
    end
    for (int m = 0; m < PORTS; m++) begin
      reg_expect(ADDR_QUANTUM + 12'(4 * m), {24'h0, quantum[m][7:0]}, $sformatf("QUANTUM%0d", m));
      reg_expect(ADDR_THRESH + 12'(4 * m), {16'h0, threshold[m][15:0]}, $sformatf("THRESH%0d", m));
    end

    // Read-only registers refuse writes
    bad_addresses = '{ADDR_ID, ADDR_TIME, ADDR_OUTSTD, ADDR_OUTSTD + 12'h1C, ADDR_OCCUPY,
                      ADDR_OCCUPY + 12'hC, ADDR_DESCUSE, ADDR_DESCUSE + 12'h8};
    foreach (bad_addresses[i]) begin
      apb_raw(1'b1, bad_addresses[i], 32'hFFFF_FFFF, rdata, error, dropped);
      if (!error || dropped)
        fail($sformatf("apb_pslverr: write to read-only 0x%03h was not refused", bad_addresses[i]));
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a refused write");
    reg_expect(ADDR_OUTSTD, 32'h0, "OUTSTD0 after a refused write");
    reg_expect(ADDR_OCCUPY, 32'h0, "OCCUPY0 after a refused write");

    // Unmapped and unaligned addresses refuse reads and writes
    bad_addresses = '{12'h010, 12'h014, 12'h03C, 12'h0A0, 12'h0BC, 12'h0E0, 12'h0FC, 12'h100,
                      12'h800, 12'hFFC, 12'h001, 12'h006, 12'h007, 12'h041, 12'h062, 12'h083,
                      12'h0C2, 12'h0D1};
    foreach (bad_addresses[i]) begin
      apb_raw(1'b0, bad_addresses[i], 32'h0, rdata, error, dropped);
      if (!error || dropped || rdata != 32'h0)
        fail($sformatf("apb_pslverr: read of 0x%03h gave error %0b and data 0x%08h, expected an error and 0",
                       bad_addresses[i], error, rdata));
      apb_raw(1'b1, bad_addresses[i], 32'hFFFF_FFFF, rdata, error, dropped);
      if (!error || dropped)
        fail($sformatf("apb_pslverr: write to 0x%03h was not refused", bad_addresses[i]));
    end

    // Refused writes leave the neighbouring registers alone
    reg_expect(ADDR_PORT_EN, 32'h0, "PORT_EN after refused writes");
    reg_expect(ADDR_CHAN_EN, 32'h0, "CHAN_EN after refused writes");
    reg_expect(ADDR_QUANTUM, {24'h0, quantum[0][7:0]}, "QUANTUM0 after refused writes");
    reg_expect(ADDR_THRESH, {16'h0, threshold[0][15:0]}, "THRESH0 after refused writes");
    reg_expect(ADDR_OUTSTD, 32'h0, "OUTSTD0 after refused writes");

    if (u_apb.waits_min < 1)
      fail($sformatf("apb_pready: an access was decided with %0d wait states", u_apb.waits_min));
    $display("APB wait states %0d to %0d", u_apb.waits_min, u_apb.waits_max);
  endtask

  // ==========================================================================
  // Test: QoS escalation, weights and contention
  // ==========================================================================

  // Deliveries per channel and port over a window
  task automatic window_counts(input int cycles, output int counts [CHANNELS][PORTS]);
    int earlier [CHANNELS][PORTS];
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++)
        earlier[n][m] = u_model.delivered_from[n][m];
    wait_cycles(cycles);
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++)
        counts[n][m] = u_model.delivered_from[n][m] - earlier[n][m];
  endtask

  task automatic check_share(input string what, input int got, input int total, input real expected,
                             input real tolerance);
    real share;
    share = (total > 0) ? real'(got) / real'(total) : 0.0;
    if (share < expected - tolerance || share > expected + tolerance)
      fail($sformatf("%s: share %0.3f of %0d beats, expected %0.3f within %0.3f", what, share, total, expected, tolerance));
    else
      $display("%s: share %0.3f of %0d beats, expected %0.3f", what, share, total, expected);
  endtask

  // Each port's share of the partition's grants to the given ports against
  // its quantum over their sum, a quantum of 0 counting as 1
  task automatic check_weights(input string what, input int channel, input int ports [$],
                               input int counts [CHANNELS][PORTS], input real tolerance);
    int total = 0;
    int weights = 0;
    foreach (ports[i]) begin
      total   += counts[channel][ports[i]];
      weights += (quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]];
    end
    foreach (ports[i])
      check_share($sformatf("%s, partition %0d, port %0d at quantum %0d", what, channel, ports[i],
                            quantum_now[ports[i]]),
                  counts[channel][ports[i]], total,
                  real'((quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]]) / real'(weights), tolerance);
  endtask

  // Largest distance of a port's share from its quantum over the sum of
  // the given ports' quanta, a quantum of 0 counting as 1
  function automatic real share_error(input int channel, input int ports [$], input int counts [CHANNELS][PORTS]);
    int  total = 0;
    int  weights = 0;
    real worst = 0.0;
    foreach (ports[i]) begin
      total   += counts[channel][ports[i]];
      weights += (quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]];
    end
    foreach (ports[i]) begin
      real share    = (total > 0) ? real'(counts[channel][ports[i]]) / real'(total) : 0.0;
      real expected = real'((quantum_now[ports[i]] == 0) ? 1 : quantum_now[ports[i]]) / real'(weights);
      real error    = (share > expected) ? share - expected : expected - share;
      if (error > worst)
        worst = error;
    end
    return worst;
  endfunction

  // Every partition backlogged on a port pair of its own
  task automatic pair_weights(input int even_quantum, input int odd_quantum, input int shift);
    int counts [CHANNELS][PORTS];
    set_ports(8'h00);
    for (int m = 0; m < PORTS; m++)
      set_quantum(m, (m % 2 == 0) ? even_quantum : odd_quantum);
    for (int n = 0; n < CHANNELS; n++)
      start_traffic(4'h1 << n, 8'h3 << (2 * ((n + shift) % 4)), 2500, 2, 8);
    wait_cycles(300);
    set_ports(8'hFF);
    wait_cycles(200);
    window_counts(1500, counts);
    for (int n = 0; n < CHANNELS; n++)
      check_weights($sformatf("quanta %0d:%0d", even_quantum, odd_quantum), n,
                    '{2 * ((n + shift) % 4), 2 * ((n + shift) % 4) + 1}, counts, SHARE_TOLERANCE);
    stop_traffic();
    drain(2000);
  endtask

  // A stream of 64 beats that only urgency interrupts. The park port's beat
  // leaves the pointer just before the stream port, so that enabling the
  // stream moves it there with a fresh refill of a quantum of 255, without
  // passing the port under test.
  task automatic start_stream(input int channel, input int stream, input int park,
                              input logic [PORTS-1:0] ports);
    int delivered_earlier;

    set_ports(ports | (PORTS'(1) << park));
    send_beats(channel, stream, 64, 16, 20000, 16);
    wait_accepted(channel);
    delivered_earlier = u_model.delivered[park];
    u_driver.send(channel, park, 11'h2A0 + 11'(park), 1, 20000);
    wait_delivered(park, delivered_earlier + 1, 100);
    wait_cycles(4);
    set_ports(ports | (PORTS'(1) << park) | (PORTS'(1) << stream));
  endtask

  // Cycles from the time base reaching the escalation time of a waiting
  // burst to its first beat. The pipeline from the time base to the port is
  // fixed, so every case gives the same offset.
  task automatic escalation_case(input int channel, input int port, input int stream, input int park,
                                 input bit held, input bit behind, input int threshold, inout int offsets [$]);
    logic [15:0] deadline;
    logic [15:0] escalation;
    logic [10:0] id;
    int          length;
    int          riding = 0;
    int          previous = -1000;
    int          reference = -1;
    int          served = -1;
    int          start;
    int          delivered_earlier;
    int          offset;

    // The burst goes out early in the stream. A complete burst counts as 16
    // beats until its last beat is stored, so its deadline keeps it out of
    // urgency for those first cycles. Behind a beat that escalates first,
    // the burst completes in the prefetch register, and the first choices
    // still in flight when that beat is granted may take its first beats
    // along.
    length = behind ? 8 : 2;
    id = held ? 11'h2A1 : 11'h2A2;
    delivered_earlier = u_model.delivered[stream];
    fork
      start_stream(channel, stream, park, PORTS'(1) << port);
      begin
        wait_delivered(stream, delivered_earlier + 2, 400);
        wait_cycles(4);
        if (behind)
          u_driver.send(channel, port, 11'h2A3, 1, threshold + 20);
        u_driver.send(channel, port, id, length, threshold + (held ? 30 : behind ? 60 : 20), 1'b0, 0, held);
        if (behind)
          send_beats(channel, stream, 48, 16, 20000, 20);
        while (u_model.pending(channel, port) < (behind ? 2 : 1))
          @(posedge core_clk);
        deadline = u_model.head_deadline(channel, port, behind ? 1 : 0);

        start = cycle;
        while (served < 0 && cycle - start < 300) begin
          @(negedge core_clk);
          if (m_valid[port] && m_id[port] == id && behind && cycle - previous <= 3) begin
            riding++;
          end else if (m_valid[port] && m_id[port] == id) begin
            served     = cycle;
            escalation = u_model.escalation_time(deadline, held ? MAX_BURST : length - riding, 16'(threshold));
            reference  = cycle - int'($signed(16'(tb_count - escalation)));
          end
          if (m_valid[port])
            previous = cycle;
        end
      end
    join
    if (u_model.pending(channel, stream) == 0)
      fail($sformatf("m%0d_valid: port %0d ran dry before port %0d escalated, so the case shows nothing",
                     stream, stream, port));
    offset = (served >= 0 && reference >= 0) ? served - reference : -1000;
    offsets.push_back(offset);
    if (offset < 8 || offset > 13 || offset != offsets[0])
      fail($sformatf("m%0d_valid: %s burst%s from channel %0d served %0d cycles after its escalation time, expected 8 to 13 and %0d as before",
                     port, held ? "incomplete" : "complete", behind ? " behind an earlier beat" : "", channel, offset,
                     offsets[0]));
    if (held)
      u_driver.release_hold(channel);
    drain(1000);
  endtask

  // A burst that is not due stays behind the stream, even in a descriptor
  // that an overdue burst has just left. Bursts of the other port of the
  // class hold the lower descriptors, so that the overdue burst and the new
  // one both take the given index. The park port is of another class.
  task automatic reused_descriptor_case(input int channel, input int port, input int index,
                                        input int stream, input int park);
    int filler = port ^ 1;
    int delivered_earlier;
    int delivered_stream;
    int stream_left;
    int start;

    // Overdue burst through the given descriptor
    set_ports(PORTS'(1) << port);
    for (int i = 0; i < index; i++)
      u_driver.send(channel, filler, 11'h590 + 11'(i), 1, 20000);
    delivered_earlier = u_model.delivered[port];
    u_driver.send(channel, port, 11'h5A0 + 11'(port), 1, -1000);
    wait_delivered(port, delivered_earlier + 1, 100);

    // A fresh burst takes the same descriptor while the stream runs
    delivered_stream = u_model.delivered[stream];
    fork
      start_stream(channel, stream, park, PORTS'(1) << port);
      begin
        wait_delivered(stream, delivered_stream + 1, 400);
        wait_cycles(4);
        delivered_earlier = u_model.delivered[port];
        u_driver.send(channel, port, 11'h5C0 + 11'(port), 2, 20000);
        start = cycle;
        while (u_model.delivered[port] == delivered_earlier && cycle - start < 300)
          @(posedge core_clk);
        stream_left = u_model.pending(channel, stream);
      end
    join
    if (stream_left > 0)
      fail($sformatf("m%0d_valid: a burst that is not due in descriptor %0d of channel %0d left with %0d stream beats still stored",
                     port, index, channel, stream_left));
    set_ports(PORTS'(1) << filler);
    drain(1000);
  endtask

  // Weights of compute ports 5 and 6 while camera port 2 keeps losing its
  // first choice to an overdue stream from the next partition, each
  // partition losing in turn, with the larger quantum on either port
  task automatic losing_port_weights();
    int counts [CHANNELS][PORTS];
    set_quantum(2, 8);
    set_threshold(2, 100);
    set_channels('1);
    for (int losing = 0; losing < CHANNELS; losing++)
      for (int heavy = 5; heavy <= 6; heavy++) begin
        int winning = (losing + 1) % CHANNELS;
        set_quantum(heavy, 8);
        set_quantum(11 - heavy, 1);
        set_ports(8'h00);
        send_beats(losing, 2, 16, 16, 20000, 96);
        start_traffic(4'h1 << losing, 8'h60, 1600, 4, 16, 20000);
        start_traffic(4'h1 << winning, 8'h04, 1600, 16, 16, -1000);
        wait_cycles(300);
        set_ports(8'h64);
        wait_cycles(150);
        window_counts(1000, counts);
        check_share($sformatf("urgent port 2 stream from partition %0d", winning), counts[winning][2], 1000, 1.0, 0.03);
        check_share($sformatf("losing first choice, port 2 of partition %0d", losing), counts[losing][2], 1000, 0.0, 0.02);
        check_weights(heavy == 5 ? "quanta 8:1 beside a losing port 2" : "quanta 1:8 beside a losing port 2",
                      losing, '{5, 6}, counts, LOSING_TOLERANCE);
        stop_traffic();
        drain(3000);
      end
    set_threshold(2, 0);
  endtask

  // A partition backlogged on four ports at quanta 8, 4, 2 and 1, whose
  // heaviest port, first in the pointer's order, another partition's urgent
  // stream takes in every cycle. The other three ports must divide the
  // partition's grants by their quanta in each of their six orders after it,
  // since the queue that the pointer reaches first after the losing one has
  // just been refilled by the new rounds that the losing queue starts.
  task automatic losing_heavy_weights();
    int counts [CHANNELS][PORTS];
    int orders [6][3] = '{'{4, 2, 1}, '{4, 1, 2}, '{2, 4, 1}, '{2, 1, 4}, '{1, 4, 2}, '{1, 2, 4}};
    for (int m = 0; m < PORTS; m++)
      set_threshold(m, 0);
    set_channels('1);
    u_master.set_all(RANDOM, 1);
    foreach (orders[i]) begin
      set_ports(8'h00);
      set_quantum(0, 8);
      set_quantum(1, orders[i][0]);
      set_quantum(2, orders[i][1]);
      set_quantum(5, orders[i][2]);
      start_traffic(4'h1, 8'h27, 6000, 2, 4, 30000);
      start_traffic(4'h2, 8'h01, 6000, 16, 16, -2000);
      wait_cycles(300);
      set_ports(8'hFF);
      wait_cycles(1500);
      window_counts(4000, counts);
      check_share($sformatf("urgent port 0 stream from partition 1, quanta %0d:%0d:%0d", orders[i][0],
                            orders[i][1], orders[i][2]), counts[1][0], 4000, 1.0, 0.03);
      check_weights($sformatf("quanta %0d:%0d:%0d behind a losing port 0 at quantum 8", orders[i][0],
                              orders[i][1], orders[i][2]), 0, '{1, 2, 5}, counts, LOSING_TOLERANCE);
      stop_traffic();
      drain(4000);
    end
    u_master.set_all(PROMPT);
  endtask

  // Camera ports 2 and 3 of partition 0 at quanta 4 and 8, in both orders,
  // behind display ports 0 and 1 at quanta 1 and 2, which urgent streams
  // from partitions 1 and 2 take in every cycle. Both camera ports must take
  // as many quanta per round wherever they stand after the two losing queues.
  // Ports 0 and 1 get a fixed load, because steady traffic would fill their
  // display bank, which they never drain, and stop the channel's link.
  task automatic losing_pair_weights();
    int counts [CHANNELS][PORTS];
    int orders [2][2] = '{'{4, 8}, '{8, 4}};
    for (int m = 0; m < PORTS; m++)
      set_threshold(m, 0);
    set_channels('1);
    u_master.set_all(RANDOM, 1);
    foreach (orders[i]) begin
      set_ports(8'h00);
      set_quantum(0, 1);
      set_quantum(1, 2);
      set_quantum(2, orders[i][0]);
      set_quantum(3, orders[i][1]);
      send_beats(0, 0, 16, 4, 30000, 96);
      send_beats(0, 1, 16, 4, 30000, 112);
      start_traffic(4'h1, 8'h0C, 6000, 2, 4, 30000);
      start_traffic(4'h2, 8'h01, 6000, 16, 16, -2000);
      start_traffic(4'h4, 8'h02, 6000, 16, 16, -2000);
      wait_cycles(300);
      set_ports(8'hFF);
      wait_cycles(1500);
      window_counts(4000, counts);
      check_share($sformatf("urgent port 0 stream from partition 1, quanta %0d:%0d", orders[i][0], orders[i][1]),
                  counts[1][0], 4000, 1.0, 0.03);
      check_share($sformatf("urgent port 1 stream from partition 2, quanta %0d:%0d", orders[i][0], orders[i][1]),
                  counts[2][1], 4000, 1.0, 0.03);
      check_weights($sformatf("quanta %0d:%0d behind losing ports 0 and 1 at quanta 1 and 2", orders[i][0],
                              orders[i][1]), 0, '{2, 3}, counts, LOSING_TOLERANCE);
      stop_traffic();
      drain(4000);
    end
    u_master.set_all(PROMPT);
  endtask

  // Port letters of a partition's grant order: upper case for the first
  // port, lower case for the second
  function automatic string order_text(input int order [$], input int first, input string letters);
    string text = "";
    foreach (order[i])
      text = {text, (order[i] == first) ? letters.substr(0, 0) : letters.substr(1, 1)};
    return text;
  endfunction

  // Grants of a partition that differ from the model's order
  function automatic int order_misses(input int seen [$], input int predicted [$]);
    int misses = 0;
    for (int i = 0; i < seen.size() || i < predicted.size(); i++)
      if (i >= seen.size() || i >= predicted.size() || seen[i] != predicted[i])
        misses++;
    return misses;
  endfunction

  // Port n's beats among the FLOOR_WINDOW beats that follow its first 16
  function automatic int floor_count(input int order [$], input int port, output string text);
    int seen = 0;
    int index = 0;
    int taken = 0;
    while (index < order.size() && seen < 16) begin
      seen += (order[index] == port);
      index++;
    end
    text = "";
    for (int i = index; i < index + FLOOR_WINDOW && i < order.size(); i++) begin
      taken += (order[i] == port);
      text = {text, (order[i] == port) ? "H" : "l"};
    end
    return taken;
  endfunction

  // An overdue 16-beat burst on port n charges its deficit down to minus
  // the largest quantum, 2 here, and port n then shares partition n with
  // port 4 + n at quanta 2:1. The model gives the count of port n's beats
  // in the window after the burst, and the whole grant order. A floor of -1
  // would give port n 7 of the 12 beats instead of 6. The slice is
  // reset first, because the deficits and pointers that earlier cases leave
  // are not seen at the ports and the model starts from the reset state.
  task automatic floor_debt();
    int    predicted [$];
    int    ambiguous;
    int    taken;
    int    expected;
    int    misses;
    string text;
    string expected_text;

    power_on();
    for (int m = 0; m < PORTS; m++)
      set_quantum(m, (m < 4) ? 2 : 1);
    set_channels('1);
    u_model.log_start();
    for (int n = 0; n < CHANNELS; n++) begin
      send_beats(n, n, 16, 16, -1000, 112);
      send_beats(n, n, 32, 8, 20000, 113);
      send_beats(n, 4 + n, 48, 8, 20000, 120);
    end
    for (int n = 0; n < CHANNELS; n++)
      wait_accepted(n);

    set_ports(8'hFF);
    drain(2000);
    u_model.log_stop();

    u_model.predict_orders(quantum_now);
    for (int n = 0; n < CHANNELS; n++) begin
      predicted = u_model.predicted[n];
      ambiguous = u_model.unresolved[n];
      taken    = floor_count(u_model.seen_port[n], n, text);
      expected = floor_count(predicted, n, expected_text);
      misses   = order_misses(u_model.seen_port[n], predicted);
      $display("order after the overdue burst, partition %0d: %s, model %s (H port %0d, l port %0d)",
               n, text, expected_text, n, 4 + n);
      if (ambiguous > 0)
        fail($sformatf("m%0d_valid: the model met %0d allocations that the spine's rotating state decides in partition %0d, so the case shows nothing",
                       n, ambiguous, n));
      if (taken != expected)
        fail($sformatf("m%0d_valid: %0d of the first %0d beats of partition %0d after the overdue burst went to port %0d, expected %0d",
                       n, taken, FLOOR_WINDOW, n, n, expected));
      else
        $display("deficit floor, partition %0d: port %0d took %0d of the first %0d beats after the overdue burst, as the model",
                 n, n, taken, FLOOR_WINDOW);
      if (misses > 0)
        fail($sformatf("m%0d_valid, m%0d_valid: %0d of %0d grants of partition %0d out of the model's order\n  seen  %s\n  model %s",
                       n, 4 + n, misses, predicted.size(), n, order_text(u_model.seen_port[n], n, "Hl"),
                       order_text(predicted, n, "Hl")));
    end
  endtask

  // Pointer across an idle spell, each partition in turn from the reset
  // state, on ports 0 and 4. Port 0 at quantum 255 takes 8 beats alone, so
  // the pointer rests on it with a deficit of 247. While both ports are
  // disabled no queue takes part: no first choice is sent, none can be
  // missed, and nothing passes the pointer on or charges a deficit. Once
  // both ports are enabled together, with 16 beats stored for port 0 and 8
  // for port 4, the pointer still rests on port 0, whose deficit stays
  // positive, so the partition's first 8 grants all go to port 0.
  task automatic idle_pointer();
    for (int n = 0; n < CHANNELS; n++) begin
      string text;
      set_quantum(0, 255);
      set_quantum(4, 1);
      set_channels('1);
      set_ports(8'h11);
      send_beats(n, 0, 8, 8, 20000, 112);
      wait_delivered(0, u_model.delivered[0] + 8);
      set_ports(8'h00);
      wait_cycles(50);
      send_beats(n, 0, 16, 8, 20000, 113);
      send_beats(n, 4, 8, 8, 20000, 120);
      wait_accepted(n);
      wait_cycles(20);
      text = "";
      fork
        set_ports(8'h11);
        while (text.len() < IDLE_WINDOW) begin
          @(negedge core_clk);
          if (m_valid[0] && m_chan[0] == 2'(n))
            text = {text, "0"};
          if (m_valid[4] && m_chan[4] == 2'(n))
            text = {text, "4"};
        end
      join
      $display("ports of partition %0d's first grants after the idle spell: %s", n, text);
      for (int i = 0; i < IDLE_WINDOW; i++)
        if (text[i] != "0") begin
          fail($sformatf("m4_valid: grant %0d of partition %0d after the idle spell went to port 4 (%s), expected port 0, whose deficit stayed positive",
                         i + 1, n, text));
          break;
        end
      drain(2000);
    end
  endtask

  task automatic test_qos();
    int counts [CHANNELS][PORTS];
    int offsets [$];
    int stream;
    int longest;
    int last_cycle;
    int start;

    power_on();
    // The pointer across an idle spell, first, while every partition still
    // holds its reset state
    idle_pointer();

    // Weights in two partitions at a time on disjoint port sets, each
    // partition with both sets, and a quantum of 0 acting as 1
    set_quantum(0, 2);
    set_quantum(2, 4);
    set_quantum(4, 8);
    set_quantum(5, 0);
    set_quantum(6, 2);
    set_quantum(1, 4);
    set_quantum(3, 8);
    set_quantum(7, 0);
    set_channels('1);
    for (int round = 0; round < CHANNELS; round++) begin
      set_ports(8'h00);
      start_traffic(4'h1 << round, 8'h35, 2500, 2, 8);
      start_traffic(4'h1 << (round ^ 1), 8'hCA, 2500, 2, 8);
      wait_cycles(300);
      set_ports(8'hFF);
      wait_cycles(200);
      window_counts(1500, counts);
      check_weights("quanta 2:4:8:0", round, '{0, 2, 4, 5}, counts, SHARE_TOLERANCE);
      check_weights("quanta 2:4:8:0", round ^ 1, '{6, 1, 3, 7}, counts, SHARE_TOLERANCE);
      stop_traffic();
      drain(2000);
    end

    // Two ports per partition at quanta 1:8, 8:1 and 1:1
    pair_weights(1, 8, 0);
    pair_weights(8, 1, 1);
    pair_weights(1, 1, 2);

    // A quantum above 127 beside a small one, each partition on a port pair
    // of its own, each port large in one round and small in the next
    for (int round = 0; round < CHANNELS; round++) begin
      set_ports(8'h00);
      for (int m = 0; m < PORTS; m++)
        set_quantum(m, (m % 2 == round % 2) ? 136 : 8);
      for (int n = 0; n < CHANNELS; n++)
        start_traffic(4'h1 << n, 8'h3 << (2 * ((n + round) % 4)), 2500, 2, 8);
      wait_cycles(300);
      set_ports(8'hFF);
      wait_cycles(200);
      window_counts(1500, counts);
      for (int n = 0; n < CHANNELS; n++)
        check_weights("quanta 136:8", n, '{2 * ((n + round) % 4), 2 * ((n + round) % 4) + 1}, counts, SHARE_TOLERANCE);
      stop_traffic();
      drain(2000);
    end

    // Escalation of a waiting burst, with and without its last beat and
    // behind a beat that escalates first, on every port of every partition.
    // A compute port is tested beside a display stream, the others beside a
    // compute stream.
    set_quantum(0, 255);
    set_quantum(4, 255);
    for (int m = 0; m < PORTS; m++)
      set_threshold(m, 30);
    set_channels('1);
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++) begin
        stream = (m < 4) ? 4 : 0;
        escalation_case(n, m, stream, (m == 2) ? 3 : 2, 1'b1, 1'b0, 30, offsets);
        escalation_case(n, m, stream, (m == 2) ? 3 : 2, 1'b0, 1'b0, 30, offsets);
        escalation_case(n, m, stream, (m == 2) ? 3 : 2, 1'b0, 1'b1, 30, offsets);
      end
    $display("escalation: %0d cases, first beats %0d cycles after the escalation time", offsets.size(), offsets[0]);

    // Overdue flags left in freed descriptors, in each class the lowest
    // eight descriptors over the four partitions
    for (int n = 0; n < CHANNELS; n++)
      for (int index = n; index < 8; index += 4) begin
        reused_descriptor_case(n, n % 2, index, 4, 3);
        reused_descriptor_case(n, 2 + n % 2, index, 4, 1);
        reused_descriptor_case(n, 4 + n, index, 0, 3);
      end
    for (int m = 0; m < PORTS; m++)
      set_threshold(m, 0);

    // Credit-limited urgent display port beside an urgent camera port
    set_ports(8'h00);
    set_quantum(0, 16);
    set_quantum(4, 16);
    set_threshold(0, 16'h7FFF);
    set_threshold(2, 16'h7FFF);
    send_beats(0, 4, 16, 16, 20000, 32);
    send_beats(0, 0, 64, 16, 1000, 48);
    send_beats(0, 2, 48, 16, 1000, 64);
    wait_accepted(0);
    u_master.set_mode(0, RATE, 8);
    set_ports(8'h15);
    start_traffic(4'h1, 8'h04, 600, 16, 16, 1000);
    start = cycle;
    while (u_master.occupancy[0] < PORT_CREDIT - 4 && cycle - start < 300)
      @(posedge core_clk);
    wait_cycles(16);
    window_counts(120, counts);
    if (u_model.pending(0, 0) == 0)
      fail("m0_valid: display port 0 ran dry in the window, so the case shows nothing");
    check_share("urgent camera port 2 beside a credit-limited display port", counts[0][2], 120, 0.875, 0.035);
    check_share("credit-limited urgent display port 0", counts[0][0], 120, 0.125, 0.035);
    check_share("compute port 4 under urgent traffic", counts[0][4], 120, 0.0, 0.02);
    stop_traffic();
    u_master.set_mode(0, PROMPT);
    set_threshold(0, 0);
    set_threshold(2, 0);
    drain(2000);

    // Weights kept while a first choice keeps losing to an urgent stream
    // from the next partition, each partition losing in turn, with the
    // larger quantum on either port. The shares are taken among the ports
    // that can be granted, 5 and 6.
    set_quantum(4, 8);
    set_threshold(4, 100);
    set_channels('1);
    for (int losing = 0; losing < CHANNELS; losing++)
      for (int heavy = 5; heavy <= 6; heavy++) begin
        int winning = (losing + 1) % CHANNELS;
        set_quantum(heavy, 8);
        set_quantum(11 - heavy, 1);
        set_ports(8'h00);
        send_beats(losing, 4, 16, 16, 20000, 80);
        start_traffic(4'h1 << losing, 8'h60, 1800, 4, 16, 20000);
        start_traffic(4'h1 << winning, 8'h10, 1800, 16, 16, -1000);
        wait_cycles(300);
        set_ports(8'h70);
        wait_cycles(150);
        window_counts(1000, counts);
        check_share($sformatf("urgent port 4 stream from partition %0d", winning), counts[winning][4], 1000, 1.0, 0.03);
        check_share($sformatf("losing first choice, port 4 of partition %0d", losing), counts[losing][4], 1000, 0.0, 0.02);
        check_weights(heavy == 5 ? "quanta 8:1 beside a losing first choice" : "quanta 1:8 beside a losing first choice",
                      losing, '{5, 6}, counts, LOSING_TOLERANCE);
        stop_traffic();
        drain(3000);
      end
    set_threshold(4, 0);

    // Deficit debt after contention for port 4 ends
    set_ports(8'h00);
    for (int m = 4; m < 7; m++)
      set_quantum(m, 16);
    set_channels('1);
    start_traffic(4'h1, 8'h30, 3500, 4, 16);
    start_traffic(4'hE, 8'h10, 1800, 16, 16);
    wait_cycles(200);
    set_ports(8'h30);
    wait_cycles(1500);
    for (int n = 1; n < CHANNELS; n++)
      paused[n] = 1'b1;
    start = cycle;
    while ((u_model.pending(1, 4) + u_model.pending(2, 4) + u_model.pending(3, 4) > 0 ||
            !u_driver.idle_link(1) || !u_driver.idle_link(2) || !u_driver.idle_link(3)) && cycle - start < 2000)
      @(posedge core_clk);
    longest = 0;
    last_cycle = cycle;
    start = cycle;
    while (cycle - start < 600) begin
      @(negedge core_clk);
      if ((m_valid[5] && m_chan[5] == 2'd0) || u_model.pending(0, 5) == 0)
        last_cycle = cycle;
      if (cycle - last_cycle > longest)
        longest = cycle - last_cycle;
    end
    $display("longest wait of backlogged port 5 after the contention: %0d cycles", longest);
    if (longest > 80)
      fail($sformatf("m5_valid: backlogged port 5 with credit waited %0d cycles after the contention, bound 80", longest));
    stop_traffic();
    for (int n = 1; n < CHANNELS; n++)
      paused[n] = 1'b0;
    drain(3000);

    // Losing first choice on camera port 2
    losing_port_weights();
    losing_heavy_weights();
    losing_pair_weights();

    // Deficit floor after an overdue burst
    floor_debt();

    // Even quantum on port 3
    set_quantum(3, 2);
    set_quantum(6, 4);
    set_channels('1);
    for (int n = 0; n < CHANNELS; n++) begin
      set_ports(8'h00);
      start_traffic(4'h1 << n, 8'h48, 1600, 2, 8);
      wait_cycles(300);
      set_ports(8'hFF);
      wait_cycles(150);
      window_counts(1000, counts);
      check_weights("quanta 2:4 on ports 3 and 6", n, '{3, 6}, counts, SHARE_TOLERANCE);
      stop_traffic();
      drain(2000);
    end

    // Grant order after misses on a drained queue, and the plain mix, each
    // from a core reset
    test_first_miss();
    test_plain_mix();
  endtask

  // ==========================================================================
  // Test: slow and stalled masters
  // ==========================================================================

  // Every master has returned every credit it owes
  task automatic wait_credits(input int limit = 200);
    int start = cycle;
    int owed;
    do begin
      @(posedge core_clk);
      owed = 0;
      for (int m = 0; m < PORTS; m++)
        owed += u_master.unreturned(m);
    end while (owed > 0 && cycle - start < limit);
    wait_cycles(4);
  endtask

  // The model's count: beats delivered less credits, never below 0
  task automatic expect_outstanding(input int port);
    reg_expect(ADDR_OUTSTD + 12'(4 * port), 32'(u_model.outstanding[port]), $sformatf("OUTSTD%0d", port));
  endtask

  task automatic expect_count(input int port, input int start, input int expected, input string what);
    if (u_model.delivered[port] - start != expected)
      fail($sformatf("m%0d_valid: %0d beats %s, expected %0d", port, u_model.delivered[port] - start, what, expected));
  endtask

  task automatic test_credit();
    int start [PORTS];
    int counts [CHANNELS][PORTS];
    int total;
    real shares [2][3];

    power_on();
    set_channels('1);
    set_ports('1);

    // A stalled master stops its port at exactly PORT_CREDIT beats
    u_master.set_mode(4, HOLD);
    for (int m = 0; m < PORTS; m++)
      start[m] = u_model.delivered[m];
    send_beats(0, 4, 48, 16, 20000, 16);
    send_beats(1, 0, 64, 16, 20000, 32);
    send_beats(2, 2, 64, 16, 20000, 48);
    wait_cycles(400);
    expect_count(4, start[4], PORT_CREDIT, "reached a master that returns no credit");
    expect_count(0, start[0], 64, "reached port 0 beside a stalled port");
    expect_count(2, start[2], 64, "reached port 2 beside a stalled port");
    expect_outstanding(4);
    u_master.free_entries(4, 8);
    wait_cycles(100);
    expect_count(4, start[4], PORT_CREDIT + 8, "after 8 credits");
    expect_outstanding(4);
    u_master.set_mode(4, PROMPT);
    wait_cycles(100);
    expect_count(4, start[4], 48, "after the master resumed");
    wait_credits();
    expect_outstanding(4);

    // Credits that meet a count of 0 are dropped
    expect_outstanding(7);
    u_master.extra_pulses(7, 5);
    wait_cycles(20);
    expect_outstanding(7);
    u_master.set_mode(7, HOLD);
    start[7] = u_model.delivered[7];
    send_beats(3, 7, 40, 8, 20000, 64);
    wait_cycles(300);
    expect_count(7, start[7], PORT_CREDIT, "after dropped credits reached a stalled master");
    expect_outstanding(7);
    u_master.set_mode(7, PROMPT);
    drain(500);
    wait_credits();
    expect_outstanding(7);

    // Late credits across a disable and enable are never reloaded
    u_master.set_mode(5, HOLD);
    start[5] = u_model.delivered[5];
    send_beats(0, 5, 8, 8, 20000, 80);
    wait_delivered(5, start[5] + 8, 200);
    set_ports(8'hDF);
    u_master.set_mode(5, HOLD, 1, 150);
    u_master.free_entries(5, 8);
    wait_cycles(2);
    if (u_master.occupancy[5] != 0 || u_master.pending_pulses(5) != 8)
      fail("m5_credit: the master model did not hold 8 late credits with an empty buffer");
    set_ports(8'hFF);
    start[5] = u_model.delivered[5];
    send_beats(0, 5, 40, 8, 20000, 96);
    wait_cycles(400);
    expect_count(5, start[5], PORT_CREDIT, "after an enable with 8 credits still to return");
    u_master.set_mode(5, PROMPT);
    drain(500);
    wait_credits();
    expect_outstanding(5);

    // Weights of the other ports, first with port 4 empty, then with port 4
    // backlogged behind a stalled master, which must not take part
    set_quantum(2, 4);
    set_quantum(4, 4);
    set_quantum(5, 1);
    set_quantum(6, 1);
    for (int stalled = 0; stalled < 2; stalled++) begin
      set_ports(8'h00);
      if (stalled) begin
        u_master.set_mode(4, HOLD);
        start[4] = u_model.delivered[4];
        send_beats(0, 4, 48, 16, 20000, 112);
      end
      start_traffic(4'h1, 8'h64, 2000, 4, 16);
      wait_cycles(300);
      set_ports(8'h74);
      wait_cycles(300);
      window_counts(1200, counts);
      total = counts[0][2] + counts[0][5] + counts[0][6];
      shares[stalled][0] = real'(counts[0][2]) / real'(total);
      shares[stalled][1] = real'(counts[0][5]) / real'(total);
      shares[stalled][2] = real'(counts[0][6]) / real'(total);
      $display("shares of ports 2, 5 and 6 at quanta 4:1:1 with port 4 %s: %0.3f %0.3f %0.3f",
               stalled ? "stalled" : "empty", shares[stalled][0], shares[stalled][1], shares[stalled][2]);
      stop_traffic();
      if (stalled) begin
        expect_count(4, start[4], PORT_CREDIT, "to a stalled master in the weights case");
        u_master.set_mode(4, PROMPT);
      end
      drain(3000);
    end

    // The grant loop delay moves small quanta off their nominal shares, so
    // the shares are held to the quanta loosely. The stalled port's beats also
    // hold 16 compute slots, so the link stalls on a full class more often and
    // port 2 runs dry in a few cycles, which the fill pass rightly serves with
    // port 5 or 6. The stalled case therefore moves up to about 0.04 from the
    // empty one, while a first choice frozen on port 4 gives 1:1:1 (0.33 off).
    if (shares[0][0] < 0.55 || shares[0][0] > 0.75)
      fail($sformatf("m2_valid: port 2 share %0.3f at quanta 4:1:1, expected 0.55 to 0.75", shares[0][0]));
    for (int i = 0; i < 3; i++)
      if (shares[1][i] - shares[0][i] > 0.06 || shares[0][i] - shares[1][i] > 0.06)
        fail($sformatf("m%0d_valid: share %0.3f with a stalled port 4 against %0.3f with port 4 empty",
                       (i == 0) ? 2 : i + 4, shares[1][i], shares[0][i]));
    wait_credits();
    for (int m = 0; m < PORTS; m++)
      expect_outstanding(m);
  endtask

  // ==========================================================================
  // Test: full banks and descriptor stores
  // ==========================================================================

  task automatic expect_status(input int channel, input int slots [3], input int descriptors [3]);
    logic [31:0] occupy;
    logic [31:0] descuse;
    occupy  = {9'h0, 7'(slots[2]), 1'b0, 7'(slots[1]), 1'b0, 7'(slots[0])};
    descuse = {10'h0, 6'(descriptors[2]), 2'h0, 6'(descriptors[1]), 2'h0, 6'(descriptors[0])};
    reg_expect(ADDR_OCCUPY + 12'(4 * channel), occupy, $sformatf("OCCUPY%0d", channel));
    reg_expect(ADDR_DESCUSE + 12'(4 * channel), descuse, $sformatf("DESCUSE%0d", channel));
  endtask

  task automatic expect_accepted(input int channel, input int expected, input string what);
    if (u_model.accepted[channel] != expected)
      fail($sformatf("ch%0d_rready: %0d beats accepted %s, expected %0d", channel, u_model.accepted[channel], what, expected));
    if (ch_rready[channel])
      fail($sformatf("ch%0d_rready: high with the class full %s", channel, what));
  endtask

  // Each fill pattern moves to the next channel in each round, and its ports
  // to the next port of their class
  function automatic int moved_port(input int port, input int round);
    if (port < 4)
      return port ^ (round % 2);
    return 4 + (port - 4 + round) % 4;
  endfunction

  task automatic fill_banks(input int round);
    int channel  [4];
    int accepted [4];

    set_ports(8'h00);
    for (int pattern = 0; pattern < 4; pattern++) begin
      channel[pattern]  = (pattern + round) % CHANNELS;
      accepted[pattern] = u_model.accepted[channel[pattern]];
    end

    // One class full stalls the link with two beats in the ingress buffer
    send_beats(channel[0], moved_port(4, round), 80, 16, 20000, 16);
    u_driver.send(channel[0], moved_port(0, round), 11'h020, 4, 20000);

    // Descriptors of one class run out before its slots
    for (int i = 0; i < 40; i++)
      u_driver.send(channel[1], moved_port(5, round), 11'h100 + 11'(i), 1, 20000);

    // Every class of one partition fills
    send_beats(channel[2], moved_port(0, round), 64, 16, 20000, 32);
    send_beats(channel[2], moved_port(2, round), 64, 16, 20000, 48);
    send_beats(channel[2], moved_port(6, round), 16, 16, 20000, 64);
    send_beats(channel[2], moved_port(1, round), 16, 16, 20000, 80);

    // Descriptors of every class run out
    for (int i = 0; i < 32; i++) begin
      u_driver.send(channel[3], moved_port(1, round), 11'h200 + 11'(i), 1, 20000);
      u_driver.send(channel[3], moved_port(3, round), 11'h300 + 11'(i), 1, 20000);
      u_driver.send(channel[3], moved_port(7, round), 11'h400 + 11'(i), 1, 20000);
    end
    u_driver.send(channel[3], moved_port(7, round), 11'h4FF, 1, 20000);
    u_driver.send(channel[3], moved_port(7, round), 11'h4FE, 1, 20000);
    u_driver.send(channel[3], moved_port(7, round), 11'h4FD, 1, 20000);

    wait_cycles(300);
    @(negedge core_clk);
    expect_accepted(channel[0], accepted[0] + 66, "with the best-effort bank full");
    expect_accepted(channel[1], accepted[1] + 34, "with the best-effort descriptors used up");
    expect_accepted(channel[2], accepted[2] + 146, "with the hard real-time bank full");
    expect_accepted(channel[3], accepted[3] + 98, "with every class's descriptors used up");
    expect_status(channel[0], '{0, 0, 64}, '{0, 0, 4});
    expect_status(channel[1], '{0, 0, 32}, '{0, 0, 32});
    expect_status(channel[2], '{64, 64, 16}, '{4, 4, 1});
    expect_status(channel[3], '{32, 32, 32}, '{32, 32, 32});

    // Everything drains in order once the ports open
    set_ports('1);
    drain(3000);
    for (int n = 0; n < CHANNELS; n++)
      expect_status(n, '{0, 0, 0}, '{0, 0, 0});
  endtask

  task automatic test_banks();
    int id;
    int base;

    power_on();
    set_channels('1);
    for (int round = 0; round < CHANNELS; round++)
      fill_banks(round);

    // Stalls and gaps on every link with slow masters
    for (int n = 0; n < CHANNELS; n++)
      u_driver.gap_percent[n] = 30;
    u_master.set_all(RANDOM, 40);
    start_traffic('1, '1, 2500, 1, 16, 20000, 1'b0, 10);
    wait_cycles(2500);
    stop_traffic();
    for (int n = 0; n < CHANNELS; n++)
      u_driver.gap_percent[n] = 0;
    u_master.set_all(PROMPT);
    drain(4000);

    // Bursts that complete while they reach the head: burst C arrives while
    // A leaves and B becomes head, at every offset around the credit release
    u_master.set_mode(4, HOLD);
    base = u_model.delivered[4];
    send_beats(0, 4, PORT_CREDIT, 16, 20000, 0);
    wait_delivered(4, base + PORT_CREDIT, 300);
    id = 11'h500;
    for (int offset = -8; offset <= 16; offset++) begin
      base = u_model.delivered[4];
      u_driver.send(0, 4, id, 4, 20000);
      u_driver.send(0, 4, id + 1, 2, 20000);
      wait_accepted(0);
      if (offset < 0) begin
        u_driver.send(0, 4, id + 2, 4, 20000);
        wait_cycles(-offset);
        u_master.free_entries(4, 10);
      end else begin
        u_master.free_entries(4, 10);
        wait_cycles(offset);
        u_driver.send(0, 4, id + 2, 4, 20000);
      end
      wait_delivered(4, base + 10, 200);
      id += 3;
    end
    u_master.set_mode(4, PROMPT);
    drain(500);
  endtask

  // ==========================================================================
  // Test: port and channel disable and enable in mid-traffic
  // ==========================================================================

  task automatic test_disable();
    logic [PORTS-1:0]    off;
    logic [CHANNELS-1:0] channels;
    int                  channel;
    int                  start;
    int                  idle_cycles;

    power_on();
    set_channels('1);
    set_ports('1);
    u_master.set_all(RANDOM, 12);
    start_traffic('1, '1, 7000, 1, 16, 20000, 1'b0, 5);

    for (int round = 0; round < 14; round++) begin
      wait_cycles(100 + ($urandom % 150));
      if (round % 3 == 2) begin

        // A channel stops between bursts, with no reply outstanding
        channel = $urandom % CHANNELS;
        paused[channel] = 1'b1;
        start = cycle;
        while (!u_driver.idle_link(channel) && cycle - start < 2000)
          @(posedge core_clk);
        channels = 4'hF & ~(4'h1 << channel);
        set_channels(channels);
        start = u_driver.beats_moved[channel];
        u_driver.send(channel, $urandom % PORTS, 11'h7F0 + 11'(round), 4, 20000);
        wait_cycles(80);
        if (u_driver.beats_moved[channel] != start)
          fail($sformatf("ch%0d_rready: a beat moved on a disabled channel", channel));
        set_channels('1);
        paused[channel] = 1'b0;
      end else begin

        // Some ports stop; their beats stay stored until they are enabled
        off = 8'($urandom) | (8'h1 << ($urandom % PORTS));
        set_ports(~off);
        wait_cycles(150 + ($urandom % 100));

        // Enabled again only once their masters' buffers are empty
        start = cycle;
        idle_cycles = 0;
        while (idle_cycles == 0 && cycle - start < 1000) begin
          idle_cycles = 1;
          for (int m = 0; m < PORTS; m++)
            if (off[m] && u_master.occupancy[m] != 0)
              idle_cycles = 0;
          @(posedge core_clk);
        end
        set_ports('1);
      end
    end

    stop_traffic();
    u_master.set_all(PROMPT);
    drain(6000);
    wait_credits();
    for (int m = 0; m < PORTS; m++)
      expect_outstanding(m);
  endtask

  // ==========================================================================
  // Test: time base extremes and bursts held overdue
  // ==========================================================================

  // Bursts of two channels for one port, stored while the port is off. The
  // model tells which head is urgent, and the port's first beats show it.
  task automatic contest(input int port, input int first_channel, input int first_deadline,
                         input int second_channel, input int second_deadline, input int beats,
                         input int first_id, input int threshold, input string what);
    int order [$];
    bit first_urgent;
    bit second_urgent;

    set_ports(8'h00);
    send_beats(first_channel, port, beats, 16, first_deadline, first_id);
    send_beats(second_channel, port, beats, 16, second_deadline, first_id + 4);
    wait_accepted(first_channel);
    wait_accepted(second_channel);
    first_urgent  = u_model.burst_urgent(first_channel, port, 0, MAX_BURST, 16'(threshold));
    second_urgent = u_model.burst_urgent(second_channel, port, 0, MAX_BURST, 16'(threshold));
    fork
      set_ports(8'h1 << port);
      record_port(port, beats + 4, 600, order);
    join
    $display("%s: urgent %0b and %0b, port %0d order %s", what, first_urgent, second_urgent, port, channel_list(order));
    if (first_urgent == second_urgent) begin
      if (from_channel(order, first_channel, 16) < 4 || from_channel(order, second_channel, 16) < 4)
        fail($sformatf("m%0d_chan: first 16 beats from channels %s, expected both channels (%s)",
                       port, channel_list(order), what));
    end else begin
      expect_urgent_first(order, CHANNELS'(1) << (first_urgent ? first_channel : second_channel), beats, port, what);
    end
    drain_port(port, 500);
  endtask

  function automatic int from_channel(input int order [$], input int channel, input int count);
    int found = 0;
    for (int i = 0; i < count && i < order.size(); i++)
      if (order[i] == channel)
        found++;
    return found;
  endfunction

  // The urgent channels' beats leave before the other channels', except
  // for a few beats in the first cycles after the enable, which the fill
  // pass may hand to any partition while the first choices still lag.
  task automatic expect_urgent_first(input int order [$], input logic [CHANNELS-1:0] channels, input int beats,
                                     input int port, input string what);
    localparam int SETTLE = 4;
    int found = 0;
    int late = 0;
    foreach (order[i]) begin
      if (found < beats && channels[order[i]])
        found++;
      else if (found < beats && i >= SETTLE)
        late++;
    end
    if (found < beats || late > 0)
      fail($sformatf("m%0d_chan: beats from channels %s, expected the %0d beats of urgent channels %b first (%s)",
                     port, channel_list(order), beats, channels, what));
  endtask

  task automatic drain_port(input int port, input int limit);
    int start = cycle;
    while (u_model.pending_port(port) > 0 && cycle - start < limit)
      @(posedge core_clk);
    if (u_model.pending_port(port) > 0)
      fail($sformatf("m%0d_valid: %0d beats never delivered", port, u_model.pending_port(port)));
  endtask

  task automatic wait_time_base(input logic [15:0] value);
    while (tb_count != value)
      @(posedge core_clk);
  endtask

  // Thresholds at the top of the range. An overdue burst meets a burst due
  // 32,767 cycles on at one port. The threshold reads unsigned, so from
  // 0x7FFF up both are urgent and share the port; read as signed, 0x8000
  // and 0xFFFF would leave the overdue burst alone urgent.
  task automatic threshold_case();
    localparam int PORT = 5;
    int thresholds [3] = '{16'h7FFF, 16'h8000, 16'hFFFF};
    foreach (thresholds[i]) begin
      set_threshold(PORT, thresholds[i]);
      contest(PORT, 0, -1000, 1 + i, 32767, 32, 11'h350 + 11'(8 * i), thresholds[i],
              $sformatf("threshold 0x%04h", thresholds[i]));
    end
    set_threshold(PORT, 0);
    contest(PORT, 0, -1000, 1, 32767, 32, 11'h368, 0, "threshold 0x0000");
  endtask

  task automatic test_timebase();
    localparam logic [PORTS-1:0] HELD = 8'hF7;
    int order [$];
    int held_from;
    bit head_urgent;
    bit next_urgent;

    power_on();
    set_channels('1);
    set_threshold(1, 0);
    set_threshold(3, 100);

    threshold_case();

    // Stamps at both edges of the window
    contest(3, 2, 32767, 3, 20000, 32, 11'h310, 100, "stamp 32,767 ahead");
    contest(3, 2, 20000, 3, -16384, 32, 11'h320, 100, "stamp 16,384 behind");

    // On every port but the contest's, overdue beats and a burst that is due
    // shortly wait on a disabled port across the wrap of the time base, in
    // every partition but the one that later sends the port a fresh stream.
    // The overdue beats come as one or two bursts, so that the burst behind
    // them, which only the scrubber can flag, lies at even and at odd
    // descriptors.
    wait_time_base(16'd32500);
    set_ports(8'h00);
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++)
        if (HELD[m] && m % CHANNELS != n) begin
          if ((n + m) % 2 == 1) begin
            u_driver.send(n, m, 11'h410 + 11'(2 * m), 2, -1000);
            u_driver.send(n, m, 11'h410 + 11'(2 * m), 2, -1000);
          end else begin
            u_driver.send(n, m, 11'h410 + 11'(2 * m), 4, -1000);
          end
          u_driver.send(n, m, 11'h411 + 11'(2 * m), 4, 100);
        end
    for (int n = 0; n < CHANNELS; n++)
      wait_accepted(n);
    held_from = cycle;

    // Stamps ahead and behind across the wrap
    wait_time_base(16'd65000);
    contest(3, 2, 1000, 3, 20000, 32, 11'h330, 100, "stamp ahead across the wrap");
    wait_time_base(16'd300);
    contest(3, 2, -1000, 3, 20000, 32, 11'h340, 100, "stamp behind across the wrap");

    // Held past 32,768 cycles overdue, both bursts are urgent as they reach the head
    while (cycle - held_from < 33800)
      @(posedge core_clk);
    for (int m = 0; m < PORTS; m++) begin
      int fresh = m % CHANNELS;
      if (!HELD[m])
        continue;
      send_beats(fresh, m, 32, 16, 20000, 11'h420 + 11'(4 * m));
      wait_accepted(fresh);
      for (int n = 0; n < CHANNELS; n++)
        if (n != fresh) begin
          head_urgent = u_model.burst_urgent(n, m, 0, 4, 16'h0);
          next_urgent = u_model.burst_urgent(n, m, 4, 4, 16'h0);
          if (!head_urgent || !next_urgent)
            fail($sformatf("m%0d_valid: the model does not hold the bursts of channel %0d overdue, so the case shows nothing",
                           m, n));
        end
      fork
        set_ports(PORTS'(1) << m);
        record_port(m, 32, 600, order);
      join
      $display("bursts held %0d cycles overdue against a fresh stream, port %0d order: %s", cycle - held_from,
               m, channel_list(order));
      expect_urgent_first(order, ~(CHANNELS'(1) << fresh), 24, m, "bursts held overdue past 32,768 cycles");
      drain_port(m, 500);
    end
    drain(500);
  endtask

  // ==========================================================================
  // Test: deadline scrub under full-rate one-beat bursts
  // ==========================================================================

  // Partition 1 keeps bursts on a disabled display port while the other
  // display port streams one-beat bursts and an urgent best-effort beat
  // follows every 32 of them. The stream's backlog fills the display
  // descriptors before the ports open, so every stream grant loads a
  // descriptor and the display store has exactly one idle read cycle in
  // every SPACING. Every scrub read then comes an odd number of cycles
  // after the last. The held bursts fall due early in the spell and
  // wait until their signed difference has wrapped, so only the flags that
  // the scrubber set while they were overdue make them urgent as head. Read
  // in turn, each stored descriptor is read once in every 32 scrub reads,
  // whatever the spacing.
  task automatic scrub_order_case();
    localparam int CHANNEL     = 1;
    localparam int STREAM      = 0;
    localparam int HELD        = 1;
    localparam int MARK        = 4;
    localparam int HELD_BURSTS = 6;
    localparam int HELD_BEATS  = 6;
    localparam int SPACING     = 33;
    localparam int DUE         = 600;
    int  spell_start;
    int  spell_end;
    int  least_late;
    int  most_late;
    int  between  = 0;
    int  sampled;
    int  held_before;
    int  start;

    set_ports(8'h00);

    // Held bursts first, so that they take the store's lowest entries
    for (int i = 0; i < HELD_BURSTS; i++)
      u_driver.send(CHANNEL, HELD, 11'h700 + 11'(i), HELD_BEATS, DUE);
    wait_accepted(CHANNEL);
    spell_end = u_model.expected[CHANNEL][HELD][HELD_BURSTS * HELD_BEATS - 1].due + 32768 + 200;

    // Stream with a marker beat in every SPACING link cycles
    spell_start = cycle;
    feed_on = 1'b1;
    fork
      begin
        automatic int position = 0;
        while (feed_on) begin
          if (u_driver.queued(CHANNEL) < 12) begin
            if (position == SPACING - 1)
              u_driver.send(CHANNEL, MARK, 11'h780, 1, -1000);
            else
              u_driver.send(CHANNEL, STREAM, 11'(position), 1, 20000);
            position = (position + 1) % SPACING;
          end
          @(posedge core_clk);
        end
      end
    join_none
    wait_cycles(100);
    set_ports((PORTS'(1) << STREAM) | (PORTS'(1) << MARK));
    while (cycle < spell_end)
      @(posedge core_clk);
    feed_on = 1'b0;
    start = cycle;
    while ((!u_driver.idle_link(CHANNEL) || u_model.pending(CHANNEL, STREAM) > 0
            || u_model.pending(CHANNEL, MARK) > 0) && cycle - start < 1000)
      @(posedge core_clk);

    most_late  = cycle - u_model.expected[CHANNEL][HELD][0].due;
    least_late = cycle - u_model.expected[CHANNEL][HELD][HELD_BURSTS * HELD_BEATS - 1].due;
    $display("scrub order: held bursts %0d to %0d cycles overdue after %0d cycles of reads %0d apart",
             least_late, most_late, spell_end - spell_start, SPACING);
    if (least_late <= 32768 || most_late >= 65536 - 2000)
      fail($sformatf("m%0d_valid: held bursts %0d to %0d cycles overdue, so their signed difference has not wrapped",
                     HELD, least_late, most_late));

    // Urgent, the held bursts leave back to back before a stream port with
    // a quantum of 255. They are six beats long, so that one that is not
    // urgent still has beats left when the urgency of the burst ahead of it
    // has passed through the grant pipeline.
    set_ports(8'h00);
    set_quantum(STREAM, 255);
    set_quantum(HELD, 1);
    send_beats(CHANNEL, STREAM, 24, MAX_BURST, 20000, 11'h760);
    wait_accepted(CHANNEL);
    sampled     = u_model.delivered[STREAM];
    held_before = u_model.delivered[HELD];
    fork
      set_ports((PORTS'(1) << STREAM) | (PORTS'(1) << HELD));
      begin
        start = cycle;
        while (u_model.pending(CHANNEL, HELD) > 0 && cycle - start < 1000) begin
          @(negedge core_clk);
          if (u_model.delivered[HELD] > held_before)
            between += u_model.delivered[STREAM] - sampled;
          sampled = u_model.delivered[STREAM];
        end
      end
    join
    $display("scrub order: partition %0d, %0d stream beats between the held beats on port %0d", CHANNEL, between, HELD);
    if (u_model.pending(CHANNEL, HELD) > 0)
      fail($sformatf("m%0d_valid: %0d held beats of partition %0d not delivered", HELD,
                     u_model.pending(CHANNEL, HELD), CHANNEL));
    if (u_model.pending(CHANNEL, STREAM) == 0)
      fail($sformatf("m%0d_valid: port %0d ran dry before the held bursts left, so the case shows nothing", STREAM, STREAM));
    if (between > 0)
      fail($sformatf("m%0d_valid: %0d beats of port %0d from partition %0d came between its overdue held bursts, so the scrubber skipped one while it was overdue",
                     HELD, between, STREAM, CHANNEL));
    drain(2000);
    set_quantum(STREAM, 16);
    set_quantum(HELD, 16);
  endtask

  // Each partition streams one-beat bursts on one port at a beat per cycle,
  // so that a descriptor load is due in almost every cycle, while a disabled
  // port of the same class holds bursts whose deadlines pass. Every class is
  // streamed in some partition. The descriptor store reads are probed at the
  // macros by name.
  task automatic test_scrub();
    localparam int WATCH = 40000;
    localparam int HELD_BURSTS = 6;
    localparam int HELD_BEATS = 2;
    int   stream  [CHANNELS] = '{0, 2, 4, 6};
    int   held    [CHANNELS] = '{1, 3, 7, 5};
    logic [PORTS-1:0] stream_ports = 8'h55;
    logic [PORTS-1:0] held_ports   = 8'hAA;
    int   worst = 0;
    int   start;
    int   overdue_most;
    int   not_urgent [CHANNELS];
    int   sampled    [CHANNELS];
    int   streamed   [CHANNELS];
    bit   busy;

    power_on();
    set_channels('1);

    // Held bursts, due from 100 to 15,100 cycles on
    spica_check_pkg::scrub_mark = 1'b1;
    for (int n = 0; n < CHANNELS; n++)
      for (int i = 0; i < HELD_BURSTS; i++)
        u_driver.send(n, held[n], 11'h600 + 11'(16 * n + i), HELD_BEATS, 100 + 3000 * i);
    for (int n = 0; n < CHANNELS; n++)
      wait_accepted(n);
    spica_check_pkg::scrub_mark = 1'b0;

    // Streams with a backlog that fills the class's descriptors
    for (int n = 0; n < CHANNELS; n++)
      start_traffic(4'h1 << n, PORTS'(1) << stream[n], WATCH + 1000, 1, 1);
    wait_cycles(300);
    set_ports(stream_ports);
    wait_cycles(200);

    spica_check_pkg::scrub_watch = 1'b1;
    start = u_model.total_delivered;
    for (int n = 0; n < CHANNELS; n++)
      streamed[n] = u_model.delivered[stream[n]];
    watch_gaps("scrub", stream, WATCH);
    spica_check_pkg::scrub_watch = 1'b0;
    wait_cycles(2);
    $display("scrub: %0d beats streamed in %0d cycles, at least %0d per partition with the grant hold",
             u_model.total_delivered - start, WATCH, hold_floor(WATCH));
    for (int n = 0; n < CHANNELS; n++) begin
      streamed[n] = u_model.delivered[stream[n]] - streamed[n];
      if (streamed[n] < hold_floor(WATCH))
        fail($sformatf("m%0d_valid: %0d one-beat bursts from partition %0d in %0d cycles, expected at least %0d",
                       stream[n], streamed[n], n, WATCH, hold_floor(WATCH)));
    end

    // Longest wait between two reads of a held descriptor, per store
    for (int n = 0; n < CHANNELS; n++)
      for (int c = 0; c < 3; c++) begin
        int gap = spica_check_pkg::scrub_gap[n][c];
        bit loaded = class_of(PORT_W'(held[n])) == 2'(c);
        $display("scrub: partition %0d class %0d, %0d held descriptors, %0d reads, longest wait %0d cycles (entry %0d)",
                 n, c, spica_check_pkg::scrub_watched[n][c], spica_check_pkg::scrub_reads[n][c], gap,
                 spica_check_pkg::scrub_entry[n][c]);
        if (loaded && spica_check_pkg::scrub_watched[n][c] != HELD_BURSTS)
          fail($sformatf("u_chan%0d descriptor store %0d: %0d held descriptors seen, expected %0d",
                         n, c, spica_check_pkg::scrub_watched[n][c], HELD_BURSTS));
        if (gap > SCRUB_INTERVAL)
          fail($sformatf("u_chan%0d descriptor store %0d: entry %0d not read for %0d cycles, bound %0d",
                         n, c, spica_check_pkg::scrub_entry[n][c], gap, SCRUB_INTERVAL));
        if (gap > worst)
          worst = gap;
      end
    $display("scrub: longest wait of a held descriptor %0d cycles", worst);

    stop_traffic();
    start = cycle;
    do begin
      @(posedge core_clk);
      busy = 1'b0;
      for (int n = 0; n < CHANNELS; n++)
        busy |= !u_driver.idle_link(n) || u_model.pending(n, stream[n]) > 0;
    end while (busy && cycle - start < 2000);

    // The first held bursts are further overdue than the signed difference
    // reaches, so only their overdue flags make them urgent
    overdue_most = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      int late = cycle - u_model.expected[n][held[n]][0].due;
      if (late > overdue_most)
        overdue_most = late;
      not_urgent[n] = 0;
      sampled[n] = 0;
    end
    $display("scrub: held bursts up to %0d cycles overdue", overdue_most);
    if (overdue_most < 32768 + HELD_BURSTS * HELD_BEATS * 2)
      fail($sformatf("m*_valid: held bursts only %0d cycles overdue, so the case shows nothing", overdue_most));

    // Each held burst must be urgent as it becomes head. Beside it waits a
    // backlog on the partition's stream port with a quantum of 255, against
    // 1 on the held port, so a held burst that is not urgent lets the stream
    // take the port for its deficit. Urgent, the held bursts leave back to
    // back, and no stream beat comes between the first and the last of them.
    set_ports(8'h00);
    for (int n = 0; n < CHANNELS; n++) begin
      set_quantum(stream[n], 255);
      set_quantum(held[n], 1);
      send_beats(n, stream[n], 32, MAX_BURST, 20000, 11'h660 + 11'(4 * n));
    end
    for (int n = 0; n < CHANNELS; n++)
      wait_accepted(n);
    for (int n = 0; n < CHANNELS; n++) begin
      not_urgent[n] = 0;
      sampled[n]    = u_model.delivered[stream[n]];
      streamed[n]   = u_model.delivered[held[n]];
    end
    fork
      set_ports(stream_ports | held_ports);
      begin
        start = cycle;
        while (u_model.pending_port(1) + u_model.pending_port(3) + u_model.pending_port(5)
               + u_model.pending_port(7) > 0 && cycle - start < 1000) begin
          @(negedge core_clk);
          for (int n = 0; n < CHANNELS; n++) begin
            if (u_model.delivered[held[n]] > streamed[n] && u_model.pending(n, held[n]) > 0)
              not_urgent[n] += u_model.delivered[stream[n]] - sampled[n];
            sampled[n] = u_model.delivered[stream[n]];
          end
        end
      end
    join
    for (int n = 0; n < CHANNELS; n++) begin
      $display("scrub: partition %0d, %0d stream beats between its held beats on port %0d", n, not_urgent[n], held[n]);
      if (not_urgent[n] > 0)
        fail($sformatf("m%0d_valid: %0d beats of port %0d from partition %0d came between its overdue held bursts, which must be urgent",
                       held[n], not_urgent[n], stream[n], n));
    end
    drain(2000);
    for (int n = 0; n < CHANNELS; n++) begin
      set_quantum(stream[n], 16);
      set_quantum(held[n], 16);
    end
    drain(2000);

    scrub_order_case();
  endtask

  // ==========================================================================
  // Test: delayed load that meets its own completion
  // ==========================================================================

  // Partition 0 streams urgent one-beat bursts on port 6 with a backlog that
  // fills the class's descriptors, so that after a forced read every load
  // of the class is delayed. A two-beat burst then holds its last beat while
  // the backlog ahead of it drains. The burst LEAD places ahead of it is
  // watched at the master port, and the burst two ahead is granted
  // LEAD - 2 cycles later, when the held burst's delayed load is due. The
  // release is swept over ATTEMPTS cycles so that in one attempt the delayed
  // load meets the completion write of the burst's own count, and the
  // burst must then leave with its own ID and data.
  task automatic delayed_completion_case();
    localparam int CHANNEL  = 0;
    localparam int PORT     = 6;
    localparam int ATTEMPTS = 13;
    localparam int LEAD     = 14;
    int watched;
    int start;
    bit seen;
    bit finished;

    set_ports(8'h00);
    feed_on     = 1'b1;
    feed_insert = 1'b0;
    fork
      begin
        automatic int next_id = 0;
        while (feed_on) begin
          if (u_driver.queued(CHANNEL) < 12) begin
            if (feed_insert) begin
              u_driver.send(CHANNEL, PORT, next_id, 2, -1000, 1'b0, 0, 1'b1);
              feed_held_id = next_id;
              feed_insert  = 1'b0;
            end else begin
              u_driver.send(CHANNEL, PORT, next_id, 1, -1000);
            end
            next_id = (next_id + 1) % 2048;
          end
          @(posedge core_clk);
        end
      end
    join_none
    wait_cycles(300);
    set_ports(PORTS'(1) << PORT);

    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin

      // Backlog refill, then a forced read and its delayed loads
      u_master.set_mode(PORT, HOLD);
      wait_cycles(80);
      u_master.set_mode(PORT, PROMPT);
      wait_cycles(330);

      feed_held_id = -1;
      feed_insert  = 1'b1;
      while (feed_held_id < 0)
        @(posedge core_clk);
      watched = (feed_held_id + 2048 - LEAD) % 2048;
      seen = 1'b0;
      start = cycle;
      while (!seen && cycle - start < 400) begin
        @(negedge core_clk);
        seen = m_valid[PORT] && m_id[PORT] == 11'(watched);
      end
      if (!seen)
        fail($sformatf("m%0d_id: burst 0x%03h never delivered, so attempt %0d shows nothing", PORT, watched, attempt));

      wait_cycles(attempt);
      u_driver.release_hold(CHANNEL);
      finished = 1'b0;
      start = cycle;
      while (!finished && cycle - start < 400) begin
        @(negedge core_clk);
        finished = m_valid[PORT] && m_id[PORT] == 11'(feed_held_id) && m_last[PORT];
      end
      if (!finished)
        fail($sformatf("m%0d_last: held burst 0x%03h not finished after its release in attempt %0d", PORT, feed_held_id, attempt));
    end

    feed_on = 1'b0;
    wait_cycles(2);
    drain(3000);
  endtask

  // ==========================================================================
  // Test: grant hold of one class beside the others
  // ==========================================================================

  // Two partitions at a time stream urgent one-beat bursts on a port of one
  // class, so that the class reads its descriptor store in every cycle and
  // is held for up to HOLD_CYCLES at a time. Each partition also holds a
  // backlog on a port of each other class, on ports that no other partition
  // uses. The urgent stream is the first choice in every cycle, so the other
  // classes are granted only while the stream's class is held, and the
  // partition must then deliver a beat in every cycle: the hold of one class
  // withholds no grant of another. Every class is held in every partition.
  task automatic test_class_hold();
    localparam int WINDOW  = 1600;
    localparam int BACKLOG = 48;
    int               stream    [CHANNELS];
    int               backlog   [CHANNELS][2];
    int               idle      [CHANNELS];
    int               gaps      [CHANNELS];
    int               longest   [CHANNELS];
    int               run       [CHANNELS];
    int               others    [CHANNELS];
    int               withheld  [CHANNELS];
    logic [PORTS-1:0] ports;
    bit               busy;

    power_on();
    set_channels('1);

    for (int round = 0; round < 6; round++) begin
      int first = 2 * (round % 2);
      int held_class = 2 - round / 2;
      ports = 8'h00;
      set_ports(8'h00);
      for (int n = first; n < first + 2; n++) begin
        int class_ports [3] = '{n % 2, 2 + n % 2, 4 + n};
        int k = 0;
        stream[n] = class_ports[held_class];
        for (int c = 0; c < 3; c++)
          if (c != held_class) begin
            backlog[n][k] = class_ports[c];
            send_beats(n, backlog[n][k], BACKLOG, MAX_BURST, 20000, 11'h6A0 + 11'(16 * n + 8 * k));
            k++;
          end
        ports |= (PORTS'(1) << class_ports[0]) | (PORTS'(1) << class_ports[1]) | (PORTS'(1) << class_ports[2]);
      end
      for (int n = first; n < first + 2; n++)
        wait_accepted(n);

      // The stream's backlog fills its class's descriptors, then every port
      // opens
      for (int n = first; n < first + 2; n++)
        start_traffic(4'h1 << n, PORTS'(1) << stream[n], WINDOW + 1000, 1, 1, -1000);
      wait_cycles(300);
      set_ports(ports);
      wait_cycles(20);

      for (int n = first; n < first + 2; n++) begin
        idle[n]     = 0;
        gaps[n]     = 0;
        longest[n]  = 0;
        run[n]      = 0;
        others[n]   = 0;
        withheld[n] = u_model.withheld[n][0] + u_model.withheld[n][1] + u_model.withheld[n][2];
      end
      repeat (WINDOW) begin
        @(negedge core_clk);
        for (int n = first; n < first + 2; n++) begin
          if (u_model.pending(n, backlog[n][0]) < 8 || u_model.pending(n, backlog[n][1]) < 8
              || u_model.pending(n, stream[n]) < 8)
            fail($sformatf("m%0d_valid: a stream of partition %0d ran short in the window, so the case shows nothing",
                           stream[n], n));
          busy = 1'b0;
          for (int m = 0; m < PORTS; m++)
            if (m_valid[m] && m_chan[m] == 2'(n))
              busy = 1'b1;
          if (!busy)
            idle[n]++;
          if (m_valid[backlog[n][0]] || m_valid[backlog[n][1]])
            others[n]++;
          if (m_valid[stream[n]]) begin
            run[n] = 0;
          end else begin
            if (run[n] == 0)
              gaps[n]++;
            run[n]++;
            if (run[n] > longest[n])
              longest[n] = run[n];
          end
        end
      end

      for (int n = first; n < first + 2; n++) begin
        withheld[n] = u_model.withheld[n][0] + u_model.withheld[n][1] + u_model.withheld[n][2] - withheld[n];
        $display("class hold: partition %0d, class %0d stream on port %0d held %0d times (longest %0d cycles), ports %0d and %0d took %0d beats, idle cycles %0d",
                 n, held_class, stream[n], gaps[n], longest[n], backlog[n][0], backlog[n][1], others[n], idle[n]);

        // The forced read at the end of a hold delays no load, so the next
        // hold needs a forced read of its own and then HOLD_SPACING cycles
        // of delayed loads: holds start at least 2 * HOLD_SPACING apart
        if (gaps[n] < WINDOW / (2 * HOLD_PERIOD) - 1)
          fail($sformatf("m%0d_valid: %0d gaps in the urgent one-beat stream of partition %0d in %0d cycles, expected at least %0d, so the case shows nothing",
                         stream[n], gaps[n], n, WINDOW, WINDOW / (2 * HOLD_PERIOD) - 1));
        if (gaps[n] > WINDOW / (2 * HOLD_SPACING) + 1)
          fail($sformatf("m%0d_valid: urgent one-beat stream of partition %0d interrupted %0d times in %0d cycles, expected only its holds, at most %0d",
                         stream[n], n, gaps[n], WINDOW, WINDOW / (2 * HOLD_SPACING) + 1));
        if (longest[n] > HOLD_CYCLES)
          fail($sformatf("m%0d_valid: urgent one-beat stream of partition %0d idle %0d cycles in a row, bound %0d",
                         stream[n], n, longest[n], HOLD_CYCLES));
        if (idle[n] > 0 || withheld[n] > 0)
          fail($sformatf("m%0d_valid, m%0d_valid: partition %0d delivered nothing in %0d cycles while these ports held beats; the hold of class %0d withheld their grants",
                         backlog[n][0], backlog[n][1], n, idle[n], held_class));
      end

      stop_traffic();
      drain(3000);
    end

    delayed_completion_case();
  endtask

  // ==========================================================================
  // Test: weighted shares of the plain mix
  // ==========================================================================

  // Cycles in the window at which a port of the set had no beat left in
  // its partition, counted per partition and port
  task automatic dry_cycles(input logic [CHANNELS-1:0] channels, input logic [PORTS-1:0] ports,
                            input int cycles, output int dry [CHANNELS][PORTS]);
    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++)
        dry[n][m] = 0;
    repeat (cycles) begin
      @(negedge core_clk);
      for (int n = 0; n < CHANNELS; n++)
        for (int m = 0; m < PORTS; m++)
          if (channels[n] && ports[m] && u_model.pending(n, m) == 0)
            dry[n][m]++;
    end
  endtask

  // Two partitions at a time, each backlogged on four ports of its own at
  // quanta 2:4:8:0 with bursts of 1 to 16 beats, so that every backlogged
  // port can be granted. Each partition runs on both port sets.
  task automatic test_plain_mix();
    int  counts [CHANNELS][PORTS];
    int  dry [CHANNELS][PORTS];
    int  sets [2][$] = '{'{0, 2, 4, 5}, '{6, 1, 3, 7}};
    real error;
    real worst = 0.0;

    power_on();
    set_quantum(0, 2);
    set_quantum(2, 4);
    set_quantum(4, 8);
    set_quantum(5, 0);
    set_quantum(6, 2);
    set_quantum(1, 4);
    set_quantum(3, 8);
    set_quantum(7, 0);
    set_channels('1);
    for (int round = 0; round < CHANNELS; round++) begin
      set_ports(8'h00);
      start_traffic(4'h1 << round, 8'h35, MIX_WINDOW + 600, 1, 16);
      start_traffic(4'h1 << (round ^ 1), 8'hCA, MIX_WINDOW + 600, 1, 16);
      wait_cycles(300);
      set_ports(8'hFF);
      wait_cycles(200);
      fork
        window_counts(MIX_WINDOW, counts);
        dry_cycles(4'h1 << round | 4'h1 << (round ^ 1), 8'hFF, MIX_WINDOW, dry);
      join
      for (int side = 0; side < 2; side++) begin
        int n = (side == 0) ? round : round ^ 1;
        check_weights("plain mix, quanta 2:4:8:0", n, sets[side], counts, SHARE_TOLERANCE);
        foreach (sets[side][i])
          if (dry[n][sets[side][i]] > MIX_WINDOW / 100)
            fail($sformatf("m%0d_valid: port %0d of partition %0d had no beat stored for %0d of %0d cycles, so it was not backlogged",
                           sets[side][i], sets[side][i], n, dry[n][sets[side][i]], MIX_WINDOW));
        error = share_error(n, sets[side], counts);
        if (error > worst)
          worst = error;
      end
      stop_traffic();
      drain(3000);
    end
    $display("plain mix: largest share error %0.3f, tolerance %0.3f", worst, SHARE_TOLERANCE);
    $display("FIGURE plain_mix_share_error %0.3f", worst);
  endtask

  // ==========================================================================
  // Test: ports shared by several partitions
  // ==========================================================================

  // Weighted max-min fair rates of the flows in set, filling what is left of
  // the partitions' and ports' capacities: every rising flow grows in
  // proportion to its weight, and the flows of a partition or port stop once
  // it is full
  function automatic void fill_rates(input logic [PORTS-1:0] set [CHANNELS], input int weight [PORTS],
                                     inout real chan_left [CHANNELS], inout real port_left [PORTS],
                                     inout real rate [CHANNELS][PORTS]);
    localparam real FULL = 1.0e-9;
    bit  rising [CHANNELS][PORTS];
    bit  any;
    real step;
    real load;

    for (int n = 0; n < CHANNELS; n++)
      for (int m = 0; m < PORTS; m++)
        rising[n][m] = set[n][m] && chan_left[n] > FULL && port_left[m] > FULL;

    any = 1'b1;
    while (any) begin
      any  = 1'b0;
      step = 2.0;
      for (int n = 0; n < CHANNELS; n++) begin
        load = 0.0;
        for (int m = 0; m < PORTS; m++)
          if (rising[n][m])
            load += real'(weight[m]);
        if (load > 0.0) begin
          any = 1'b1;
          if (chan_left[n] / load < step)
            step = chan_left[n] / load;
        end
      end
      for (int m = 0; m < PORTS; m++) begin
        load = 0.0;
        for (int n = 0; n < CHANNELS; n++)
          if (rising[n][m])
            load += real'(weight[m]);
        if (load > 0.0 && port_left[m] / load < step)
          step = port_left[m] / load;
      end
      if (!any)
        break;

      for (int n = 0; n < CHANNELS; n++)
        for (int m = 0; m < PORTS; m++)
          if (rising[n][m]) begin
            rate[n][m]   += real'(weight[m]) * step;
            chan_left[n] -= real'(weight[m]) * step;
            port_left[m] -= real'(weight[m]) * step;
          end
      for (int n = 0; n < CHANNELS; n++)
        for (int m = 0; m < PORTS; m++)
          if (rising[n][m] && (chan_left[n] <= FULL || port_left[m] <= FULL))
            rising[n][m] = 1'b0;
    end
  endfunction

  // Expected grants per cycle of each flow: urgent streams first, evenly
  // among themselves, then the other backlogged queues weighted by their
  // ports' quanta, a quantum of 0 counting as 1
  function automatic void fair_division(input logic [PORTS-1:0] flows [CHANNELS],
                                        input logic [PORTS-1:0] urgent [CHANNELS],
                                        input real capacity [PORTS], output real rate [CHANNELS][PORTS]);
    logic [PORTS-1:0] rest [CHANNELS];
    real              chan_left [CHANNELS];
    real              port_left [PORTS];
    int               even [PORTS];
    int               weight [PORTS];

    for (int m = 0; m < PORTS; m++) begin
      port_left[m] = capacity[m];
      even[m]      = 1;
      weight[m]    = (quantum_now[m] == 0) ? 1 : quantum_now[m];
    end
    for (int n = 0; n < CHANNELS; n++) begin
      chan_left[n] = 1.0;
      rest[n]      = flows[n] & ~urgent[n];
      for (int m = 0; m < PORTS; m++)
        rate[n][m] = 0.0;
    end
    fill_rates(urgent, even, chan_left, port_left, rate);
    fill_rates(rest, weight, chan_left, port_left, rate);
  endfunction

  // Master m frees one buffer entry every credit_every[m] cycles
  task automatic set_credit_rate(input int port, input int every);
    credit_every[port] = every;
    if (every > 1)
      u_master.set_mode(port, RATE, every);
    else
      u_master.set_mode(port, PROMPT);
  endtask

  // Counts a window of a shared-port case at the master ports. A cycle in
  // which the watched partition's class 2 is held is left out of every
  // figure. A hold shows as a gap of at most HOLD_CYCLES after a run of at
  // least STARVE_RUN cycles with a last beat of the class in each.
  //
  // Each cycle at the master ports shows the allocation made TO_PORT cycles
  // before. A queue is backlogged in that allocation while the beats that
  // had reached the spine's counter by then outnumber those delivered up to
  // now, and it waits there while backlogged and its port may have credit.
  // The spine's outstanding count then is the model's count now plus the
  // credits freed since.
  task automatic shared_window(input logic [PORTS-1:0] flows [CHANNELS], input int hold_channel,
                               output int counts [CHANNELS][PORTS], output int port_beats [PORTS],
                               output int longest [CHANNELS][PORTS], output int dry [CHANNELS][PORTS],
                               output int counted, output int held);
    localparam int STARVE_RUN = 250;
    localparam int TO_PORT    = 6;
    localparam int TO_COUNTER = 3;
    localparam int LAG        = TO_PORT + TO_COUNTER;
    localparam int HISTORY    = 16;
    int  arrived  [HISTORY][CHANNELS][PORTS];
    int  credits  [HISTORY][PORTS];
    int  wait_now [CHANNELS][PORTS];
    int  recent   [PORTS];
    int  streak = 0;
    int  after  = -1;
    int  backlog;
    int  delivered;
    bit  ended;
    bit  in_hold;
    bit  shut;

    counted = 0;
    held    = 0;
    for (int m = 0; m < PORTS; m++) begin
      port_beats[m] = 0;
      recent[m]     = 0;
      for (int h = 0; h < HISTORY; h++)
        credits[h][m] = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        counts[n][m]   = 0;
        longest[n][m]  = 0;
        dry[n][m]      = 0;
        wait_now[n][m] = 0;
      end
    end

    for (int k = -HISTORY; k < SHARED_WINDOW; k++) begin
      int now = (k + HISTORY) % HISTORY;
      @(negedge core_clk);

      // Beats accepted so far, and credits freed within the grant pipeline
      for (int m = 0; m < PORTS; m++) begin
        for (int n = 0; n < CHANNELS; n++)
          arrived[now][n][m] = u_model.delivered_from[n][m] + u_model.pending(n, m);
        recent[m] += int'(m_credit[m]) - credits[(now + HISTORY - TO_PORT - 1) % HISTORY][m];
        credits[now][m] = int'(m_credit[m]);
      end
      if (k < 0)
        continue;

      // Hold of the watched partition's class 2
      in_hold = 1'b0;
      if (hold_channel >= 0) begin
        ended = 1'b0;
        for (int m = 4; m < PORTS; m++)
          ended |= m_valid[m] && m_last[m] && m_chan[m] == 2'(hold_channel);
        if (ended) begin
          streak++;
          after = -1;
        end else begin
          if (streak >= STARVE_RUN)
            after = 0;
          else if (after >= 0)
            after++;
          streak = 0;
        end
        in_hold = after >= 0 && after < HOLD_CYCLES;
      end
      held += in_hold;

      if (!in_hold) begin
        counted++;
        for (int m = 0; m < PORTS; m++)
          if (m_valid[m]) begin
            port_beats[m]++;
            counts[int'(m_chan[m])][m]++;
          end
      end

      for (int n = 0; n < CHANNELS; n++)
        for (int m = 0; m < PORTS; m++) begin
          if (!flows[n][m])
            continue;
          delivered = u_model.delivered_from[n][m] + int'(m_valid[m] && m_chan[m] == 2'(n));
          backlog   = arrived[(now + HISTORY - LAG) % HISTORY][n][m] - delivered;
          shut      = u_model.outstanding[m] + recent[m] >= PORT_CREDIT - 2;
          if (backlog <= 0)
            dry[n][m]++;
          if (m_valid[m] && m_chan[m] == 2'(n))
            wait_now[n][m] = 0;
          else if (!in_hold && !shut && backlog > 0)
            wait_now[n][m]++;
          if (wait_now[n][m] > longest[n][m])
            longest[n][m] = wait_now[n][m];
        end
    end
  endtask

  // Holds a counted window to the division and to every tolerance of the
  // shared-port table, and prints the case's figures
  task automatic check_division(input string tag, input string what, input logic [PORTS-1:0] flows [CHANNELS],
                                input logic [PORTS-1:0] urgent [CHANNELS], input int counts [CHANNELS][PORTS],
                                input int port_beats [PORTS], input int longest [CHANNELS][PORTS],
                                input int dry [CHANNELS][PORTS], input int counted, input int held);
    real rate     [CHANNELS][PORTS];
    real capacity [PORTS];
    real expected;
    real measured;
    real load;
    real bound;
    real share_worst = 0.0;
    real rate_worst  = 0.0;
    real busy_least  = 2.0;
    real wait_worst  = 0.0;
    int  total;
    int  weight;
    int  earlier = failures;

    for (int m = 0; m < PORTS; m++)
      capacity[m] = 1.0 / real'(credit_every[m]);
    fair_division(flows, urgent, capacity, rate);
    $display("%s: %0d cycles counted, %0d left out for a class hold", what, counted, held);

    for (int n = 0; n < CHANNELS; n++) begin
      if (flows[n] == '0)
        continue;

      // Grants per cycle of the partition
      total    = 0;
      expected = 0.0;
      for (int m = 0; m < PORTS; m++)
        if (flows[n][m]) begin
          total    += counts[n][m];
          expected += rate[n][m];
        end
      measured = real'(total) / real'(counted);
      if (abs_real(measured - expected) > rate_worst)
        rate_worst = abs_real(measured - expected);
      if (abs_real(measured - expected) > RATE_TOLERANCE)
        fail($sformatf("m*_valid: %s, partition %0d delivered %0.3f beats per cycle, expected %0.3f within %0.3f",
                       what, n, measured, expected, RATE_TOLERANCE));

      // Share of each flow, and its longest wait
      for (int m = 0; m < PORTS; m++) begin
        string line;
        if (!flows[n][m])
          continue;
        if (dry[n][m] > SHARED_WINDOW / 100)
          fail($sformatf("m%0d_valid: %s, port %0d of partition %0d held no beat that the spine could grant in %0d of %0d cycles, so it was not backlogged",
                         m, what, m, n, dry[n][m], SHARED_WINDOW));
        weight   = (quantum_now[m] == 0) ? 1 : quantum_now[m];
        measured = (total > 0) ? real'(counts[n][m]) / real'(total) : 0.0;
        expected = (expected_total(rate, n) > 0.0) ? rate[n][m] / expected_total(rate, n) : 0.0;
        if (abs_real(measured - expected) > share_worst)
          share_worst = abs_real(measured - expected);
        line = $sformatf("%s, partition %0d, port %0d at quantum %0d: share %0.3f, expected %0.3f, longest wait %0d cycles",
                         what, n, m, quantum_now[m], measured, expected, longest[n][m]);
        if (abs_real(measured - expected) > LOSING_TOLERANCE)
          fail($sformatf("m%0d_valid: %s, partition %0d, port %0d at quantum %0d: share %0.3f of %0d beats, expected %0.3f within %0.3f",
                         m, what, n, m, quantum_now[m], measured, total, expected, LOSING_TOLERANCE));
        if (rate[n][m] > 0.0) begin
          bound = 2.0 * real'(weight) / rate[n][m] + real'(WAIT_SLACK);
          line  = {line, $sformatf(" against %0.0f", bound)};
          if (real'(longest[n][m]) / bound > wait_worst)
            wait_worst = real'(longest[n][m]) / bound;
          if (real'(longest[n][m]) > bound)
            fail($sformatf("m%0d_valid: %s, backlogged port %0d of partition %0d waited %0d cycles between two grants, bound %0.0f",
                           m, what, m, n, longest[n][m], bound));
        end
        $display("%s", line);
      end
    end

    // Ports that the division fills carry their capacity
    for (int m = 0; m < PORTS; m++) begin
      load = 0.0;
      for (int n = 0; n < CHANNELS; n++)
        load += rate[n][m];
      if (load < capacity[m] - 1.0e-6)
        continue;
      measured = real'(port_beats[m]) / real'(counted) / capacity[m];
      $display("%s, port %0d filled: %0.3f beats per cycle, %0.3f of its capacity of %0.3f",
               what, m, real'(port_beats[m]) / real'(counted), measured, capacity[m]);
      if (measured < busy_least)
        busy_least = measured;
      if (measured < FILL_FLOOR)
        fail($sformatf("m%0d_valid: %s, port %0d carried %0.3f of its capacity, expected at least %0.3f",
                       m, what, m, measured, FILL_FLOOR));
    end

    $display("%s: %0d checks failed", what, failures - earlier);
    $display("FIGURE %s_share_error %0.3f", tag, share_worst);
    $display("FIGURE %s_rate_error %0.3f", tag, rate_worst);
    if (busy_least <= 1.5)
      $display("FIGURE %s_busy %0.3f", tag, busy_least);
    $display("FIGURE %s_wait_ratio %0.3f", tag, wait_worst);
  endtask

  function automatic real abs_real(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real expected_total(input real rate [CHANNELS][PORTS], input int channel);
    real total = 0.0;
    for (int m = 0; m < PORTS; m++)
      total += rate[channel][m];
    return total;
  endfunction

  // Beats of the port's class stored or queued in a channel
  function automatic int class_load(input int channel, input int port);
    int load = 0;
    for (int m = 0; m < PORTS; m++)
      if (class_of(PORT_W'(m)) == class_of(PORT_W'(port)))
        load += u_model.pending(channel, m) + u_driver.queued_for(channel, m);
    return load;
  endfunction

  // Keeps a channel's controller busy until the given cycle with bursts of
  // 1 to longest beats, each no longer than its class has room for, since a
  // full class would stall the link. A port with fewer than feed_depth
  // beats waiting comes first, the one with the fewest, and otherwise the
  // port whose beats last the shortest time at its expected rate
  // (feed_rate). A port that drains nearly as fast as the link fills it
  // then keeps its backlog beside a slow one, and a slow one that the spine
  // serves in a run still holds a few bursts.
  task automatic feed(input int channel, input logic [PORTS-1:0] ports, input int stop_cycle, input int longest);
    int  port;
    int  start;
    int  waiting;
    int  room;
    real least;
    real lasting;
    while (cycle < stop_cycle && !traffic_stop) begin
      if (u_driver.queued(channel) < 12) begin
        port  = -1;
        least = 1.0e9;
        start = $urandom % PORTS;
        for (int i = 0; i < PORTS; i++) begin
          int m = (start + i) % PORTS;
          waiting = u_model.pending(channel, m) + u_driver.queued_for(channel, m);
          lasting = real'(waiting) / ((feed_rate[channel][m] > 0.01) ? feed_rate[channel][m] : 0.01);
          if (waiting < feed_depth)
            lasting = real'(waiting) - 1.0e6;
          if (ports[m] && class_load(channel, m) < SLOTS && lasting < least) begin
            port  = m;
            least = lasting;
          end
        end
        if (port >= 0) begin
          room = SLOTS - class_load(channel, port);
          u_driver.send(channel, port, int'($urandom % 2048), random_length(1, (room < longest) ? room : longest), 20000);
        end
      end
      @(posedge core_clk);
    end
  endtask

  // Keeps each of a channel's ports backlogged until the given cycle with
  // bursts of 2 to 4 beats, each to the port with the fewest stored beats
  // per unit of its quantum that has room for the burst, within
  // QUANTUM_DEPTH beats and within its class
  task automatic feed_by_quantum(input int channel, input logic [PORTS-1:0] ports, input int stop_cycle);
    int  port;
    int  start;
    int  length;
    int  waiting;
    real least;
    real load;
    while (cycle < stop_cycle && !traffic_stop) begin
      if (u_driver.queued(channel) < 12) begin
        length = random_length(2, 4);
        port   = -1;
        least  = 1.0e9;
        start  = $urandom % PORTS;
        for (int i = 0; i < PORTS; i++) begin
          int m = (start + i) % PORTS;
          waiting = u_model.pending(channel, m) + u_driver.queued_for(channel, m);
          load    = real'(waiting) / real'((quantum_now[m] == 0) ? 1 : quantum_now[m]);
          if (ports[m] && waiting + length <= QUANTUM_DEPTH && class_load(channel, m) + length <= SLOTS &&
              load < least) begin
            port  = m;
            least = load;
          end
        end
        if (port >= 0)
          u_driver.send(channel, port, int'($urandom % 2048), length, QUANTUM_DEADLINE);
      end
      @(posedge core_clk);
    end
  endtask

  // One case: each partition backlogged on its flows, the urgent ones with
  // overdue 16-beat bursts, the partitions in single with one-beat bursts
  // and the others with 1 to 16 beats. A preloaded queue gets 16 beats once,
  // so that beats that are never granted do not fill its class. A case fed
  // by quantum enables every port and settles for QUANTUM_SETTLE cycles.
  task automatic shared_case(input string tag, input string what, input logic [PORTS-1:0] flows [CHANNELS],
                             input logic [PORTS-1:0] urgent [CHANNELS], input logic [PORTS-1:0] preload [CHANNELS],
                             input logic [CHANNELS-1:0] single, input int hold_channel, input bit by_quantum);
    logic [PORTS-1:0] ports = '0;
    int               counts     [CHANNELS][PORTS];
    int               port_beats [PORTS];
    int               longest    [CHANNELS][PORTS];
    int               dry        [CHANNELS][PORTS];
    int               counted;
    int               held;
    int               settle = by_quantum ? QUANTUM_SETTLE : SHARED_SETTLE;
    int               span = 300 + settle + SHARED_WINDOW + 300;
    real              capacity [PORTS];

    for (int m = 0; m < PORTS; m++)
      capacity[m] = 1.0 / real'(credit_every[m]);
    fair_division(flows, urgent, capacity, feed_rate);

    set_ports(8'h00);
    traffic_stop = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      ports |= flows[n];
      for (int m = 0; m < PORTS; m++)
        if (preload[n][m])
          send_beats(n, m, 16, 16, 20000, 11'h600 + 11'(16 * n + m));
      if (urgent[n] != '0)
        start_traffic(4'h1 << n, urgent[n], span, 16, 16, -1000);
      if ((flows[n] & ~urgent[n] & ~preload[n]) != '0)
        fork
          automatic int channel = n;
          if (by_quantum)
            feed_by_quantum(channel, flows[channel], cycle + span);
          else
            feed(channel, flows[channel] & ~urgent[channel] & ~preload[channel], cycle + span,
                 single[channel] ? 1 : MAX_BURST);
        join_none
    end
    wait_cycles(300);
    set_ports(by_quantum ? '1 : ports);
    wait_cycles(settle);

    shared_window(flows, hold_channel, counts, port_beats, longest, dry, counted, held);
    check_division(tag, what, flows, urgent, counts, port_beats, longest, dry, counted, held);
    stop_traffic();
    drain(4000);
  endtask

  // Settings of a shared-port case: its figure tag and text, each
  // partition's backlogged ports, urgent streams, ports loaded once and
  // one-beat feeds, the partition whose class-2 hold is left out, the
  // quanta, each master's cycles per credit, the feed depth, whether the
  // case starts from a core reset and whether it is fed by quantum. Ports
  // outside a case keep the reset quantum of 16.
  //
  // A case fed by quantum holds bursts of 2 to 4 beats due 30,000 cycles on,
  // so no queue is urgent, and its masters return each credit 1 to 6
  // cycles after its beat.
  function automatic void shared_setting(input int index, output string tag, output string what,
                                         output logic [PORTS-1:0] flows [CHANNELS],
                                         output logic [PORTS-1:0] urgent [CHANNELS],
                                         output logic [PORTS-1:0] preload [CHANNELS],
                                         output logic [CHANNELS-1:0] single, output int hold_channel,
                                         output int quanta [PORTS], output int every [PORTS],
                                         output int depth, output bit reset, output bit by_quantum);
    localparam int MIX [PORTS] = '{2, 16, 4, 16, 8, 0, 16, 16};
    urgent       = '{default: 8'h00};
    preload      = '{default: 8'h00};
    single       = '0;
    hold_channel = -1;
    quanta       = MIX;
    every        = '{default: 1};
    depth        = 16;
    reset        = 1'b0;
    by_quantum   = 1'b0;
    case (index)

      // DR-29: two partitions at 2:4:8:0 on ports 0, 2, 4 and 5. Each gets
      // half of port 4 and divides the rest 2:4:1.
      0: begin
        tag   = "shared_dr29";
        what  = "two partitions at 2:4:8:0";
        flows = '{8'h35, 8'h35, 8'h00, 8'h00};
      end

      // Three and four partitions at 2:4:8:0 on the same ports
      1: begin
        tag   = "shared_three_mix";
        what  = "three partitions at 2:4:8:0";
        flows = '{8'h35, 8'h35, 8'h35, 8'h00};
      end
      2: begin
        tag   = "shared_four_mix";
        what  = "four partitions at 2:4:8:0";
        flows = '{8'h35, 8'h35, 8'h35, 8'h35};
      end

      // Port 4 at 8 with two private ports at 2 and 4 in each of three
      // partitions, then in four, the fourth with one private port (DR-35)
      3: begin
        tag    = "shared_three_port4";
        what   = "three partitions on port 4";
        flows  = '{8'h31, 8'h52, 8'h94, 8'h00};
        quanta = '{2, 2, 2, 16, 8, 4, 4, 4};
      end
      4: begin
        tag    = "shared_four_port4";
        what   = "four partitions on port 4";
        flows  = '{8'h31, 8'h52, 8'h94, 8'h18};
        quanta = '{2, 2, 2, 2, 8, 4, 4, 4};
      end

      // Quanta 1:8 and 8:1 on a pair of ports that two partitions share
      5: begin
        tag    = "shared_pair_1_8";
        what   = "two partitions at 1:8 on ports 4 and 5";
        flows  = '{8'h30, 8'h30, 8'h00, 8'h00};
        quanta = '{16, 16, 16, 16, 1, 8, 16, 16};
      end
      6: begin
        tag    = "shared_pair_8_1";
        what   = "two partitions at 8:1 on ports 4 and 5";
        flows  = '{8'h30, 8'h30, 8'h00, 8'h00};
        quanta = '{16, 16, 16, 16, 8, 1, 16, 16};
      end

      // Port 5 heavy in partition 0 (ports 4 and 5 at 1:8) and light in
      // partition 1 (ports 5 and 7 at 8:64); together they fill it (DR-32)
      7: begin
        tag    = "shared_cross";
        what   = "port 5 heavy in one partition and light in another";
        flows  = '{8'h30, 8'hA0, 8'h00, 8'h00};
        quanta = '{16, 16, 16, 16, 1, 8, 16, 64};
      end

      // Urgent stream of partition 1 on port 4, which partition 0 also
      // holds beats for beside port 5 at 8:8; partition 2 shares port 5
      // (DR-30)
      8: begin
        tag     = "shared_urgent";
        what    = "urgent stream on port 4";
        flows   = '{8'h30, 8'h10, 8'h20, 8'h00};
        urgent  = '{8'h00, 8'h10, 8'h00, 8'h00};
        preload = '{8'h10, 8'h00, 8'h00, 8'h00};
        quanta  = '{16, 16, 16, 16, 8, 8, 16, 16};
      end

      // DR-29 with port 4's master freeing an entry every 2 and every 3
      // cycles (DR-33, DR-36)
      9, 10: begin
        tag      = $sformatf("shared_slow%0d", index - 7);
        what     = $sformatf("two partitions at 2:4:8:0, port 4 credit every %0d cycles", index - 7);
        flows    = '{8'h35, 8'h35, 8'h00, 8'h00};
        every[4] = index - 7;
      end

      // Partition 0 sends one-beat bursts on ports 4 and 5, so that its
      // class 2 reads its descriptors in every cycle and is held, beside
      // partition 1 at 2:4:8:0 on ports 0, 2, 4 and 5 (DR-34)
      11: begin
        tag          = "shared_hold";
        what         = "class hold beside a contended port 4";
        flows        = '{8'h30, 8'h35, 8'h00, 8'h00};
        single       = 4'h1;
        hold_channel = 0;
      end

      // Quantum 255 on port 0 and 4 on the others, every port backlogged
      // in every partition (DR-31). The longest wait here moves with the
      // spread of the backlog over the class-2 ports and with the
      // schedulers' state, so the case runs again from a core reset with a
      // second feed, which fills each port to 12 beats before the expected
      // rates share out the rest.
      12: begin
        tag    = "shared_q255";
        what   = "quantum 255 on port 0, every port backlogged";
        flows  = '{default: 8'hFF};
        quanta = '{255, 4, 4, 4, 4, 4, 4, 4};
      end
      13: begin
        tag    = "shared_q255_spread";
        what   = "quantum 255 on port 0 from a reset, 12 beats per port first";
        flows  = '{default: 8'hFF};
        quanta = '{255, 4, 4, 4, 4, 4, 4, 4};
        depth  = 12;
        reset  = 1'b1;
      end

      // Three partitions in a chain on ports 0 to 3 at 2:8:4:1, each sharing
      // a port with the next. Every flow is owed 0.5 beats per cycle.
      14: begin
        tag        = "shared_chain";
        what       = "three partitions in a chain at 2:8:4:1";
        flows      = '{8'h03, 8'h06, 8'h0C, 8'h00};
        quanta     = '{2, 8, 4, 1, 4, 4, 4, 4};
        by_quantum = 1'b1;
      end

      // Port 4 alone in partition 0 and beside port 5 in partition 1, all at
      // 4. Each partition is owed half of port 4.
      15: begin
        tag        = "shared_pair";
        what       = "port 4 alone in one partition and beside port 5 in another";
        flows      = '{8'h10, 8'h30, 8'h00, 8'h00};
        quanta     = '{default: 4};
        by_quantum = 1'b1;
      end

      // Partition 2 on ports 1, 3, 4 and 6 at 0:2:0:4, each port shared with
      // another partition. Partitions 0 and 2 are owed half of port 6 each.
      16: begin
        tag        = "shared_pair_mix";
        what       = "four partitions on ports 1, 3, 4 and 6 at 0:2:0:4";
        flows      = '{8'h40, 8'h18, 8'h5A, 8'h02};
        quanta     = '{4, 0, 4, 2, 0, 4, 4, 4};
        by_quantum = 1'b1;
      end

      // Every partition on every port at 4, so each flow is owed 0.125 beats
      // per cycle and waits at most 96 cycles. With every queue backlogged and
      // credit always set, the window follows from the schedulers' state at
      // its start, and a core reset would give the same window each time.
      // The longest wait moves with that state and passes the bound from only
      // some states, so the case runs eight times in a row, each from the
      // state that the previous run's drain leaves, and each run is counted
      // and checked on its own.
      default: begin
        tag        = $sformatf("shared_every_run%0d", index - 16);
        what       = $sformatf("every partition on every port at 4, run %0d", index - 16);
        flows      = '{default: 8'hFF};
        quanta     = '{default: 4};
        by_quantum = 1'b1;
      end
    endcase
  endfunction

  // Each case holds its partitions backlogged for SHARED_WINDOW cycles. The
  // cases run from one call, which keeps the bench's build small.
  task automatic test_shared_ports();
    localparam int EVERY_RUNS = 8;
    localparam int CASES      = 17 + EVERY_RUNS;
    logic [PORTS-1:0]    flows [CHANNELS];
    logic [PORTS-1:0]    urgent [CHANNELS];
    logic [PORTS-1:0]    preload [CHANNELS];
    logic [CHANNELS-1:0] single;
    string               tag;
    string               what;
    int                  hold_channel;
    int                  quanta [PORTS];
    int                  every [PORTS];
    int                  depth;
    bit                  reset;
    bit                  by_quantum;

    watchdog = cycle + 760000;
    power_on();
    set_channels('1);

    for (int index = 0; index < CASES; index++) begin
      shared_setting(index, tag, what, flows, urgent, preload, single, hold_channel, quanta, every, depth, reset,
                     by_quantum);
      if (reset) begin
        power_on();
        set_channels('1);
      end
      for (int m = 0; m < PORTS; m++) begin
        if (quanta[m] != quantum_now[m])
          set_quantum(m, quanta[m]);
        set_credit_rate(m, every[m]);
        if (by_quantum)
          u_master.set_mode(m, SPREAD, CREDIT_SPREAD);
      end
      feed_depth = depth;
      shared_case(tag, what, flows, urgent, preload, single, hold_channel, by_quantum);
    end

    for (int m = 0; m < PORTS; m++)
      set_credit_rate(m, 1);
    feed_depth = 16;
  endtask

  // ==========================================================================
  // Test: first choice missed after the last beat
  // ==========================================================================

  // Port n at quantum 4 beside port 4 + n at quantum 2 in each partition.
  // A two-beat overdue burst on port n is granted at once, and the first
  // choices that the partition still sends for it before the grants come
  // back miss, because the spine has no beat left for the port. Port n has
  // no beat then, so the misses do not mark it losing. Once 8 beats of
  // port 4 + n have left, 16 beats arrive for port n. When the pointer
  // reaches port n no new round starts, so port 4 + n keeps its debt and
  // gets a single first choice between port n's turns. A queue marked
  // losing by those misses would start a new round there, and port 4 + n
  // would take a long turn in the middle of port n's beats.
  task automatic test_first_miss();
    int    predicted [$];
    int    ambiguous;
    int    misses;
    int    total_misses = 0;
    int    posted = 0;
    bit    sent [CHANNELS] = '{default: 1'b0};

    power_on();
    for (int m = 0; m < PORTS; m++)
      set_quantum(m, (m < 4) ? 4 : 2);
    set_channels('1);
    u_model.log_start();
    for (int n = 0; n < CHANNELS; n++) begin
      send_beats(n, n, 2, 2, -1000, 11'h700 + 11'(n));
      send_beats(n, 4 + n, 64, 8, 20000, 11'h710 + 11'(8 * n));
    end
    for (int n = 0; n < CHANNELS; n++)
      wait_accepted(n);

    fork
      set_ports(8'hFF);
      begin
        int start = cycle;
        while (posted < CHANNELS && cycle - start < 2000) begin
          @(posedge core_clk);
          for (int n = 0; n < CHANNELS; n++)
            if (!sent[n] && u_model.delivered_from[n][4 + n] >= 8) begin
              send_beats(n, n, 16, 8, 20000, 11'h750 + 11'(2 * n));
              sent[n] = 1'b1;
              posted++;
            end
        end
      end
    join
    drain(2000);
    u_model.log_stop();

    u_model.predict_orders(quantum_now);
    for (int n = 0; n < CHANNELS; n++) begin
      predicted = u_model.predicted[n];
      ambiguous = u_model.unresolved[n];
      misses = order_misses(u_model.seen_port[n], predicted);
      total_misses += misses;
      $display("first_miss, partition %0d: %0d of %0d grants out of the model's order\n  seen  %s\n  model %s",
               n, misses, predicted.size(), order_text(u_model.seen_port[n], n, "Nb"), order_text(predicted, n, "Nb"));
      if (ambiguous > 0)
        fail($sformatf("m%0d_valid: the model met %0d allocations that the spine's rotating state decides in partition %0d, so the case shows nothing",
                       n, ambiguous, n));
      if (misses > 0)
        fail($sformatf("m%0d_valid, m%0d_valid: %0d of %0d grants of partition %0d out of the model's order",
                       n, 4 + n, misses, predicted.size(), n));
    end
    $display("first_miss: %0d grants out of the model's order in %0d partitions", total_misses, CHANNELS);
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  task automatic release_core_reset();
    port_off = '1;
    port_open = '0;
    chan_off = '1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  // An access whose decision meets the start of a core reset
  task automatic straddle_start(input int delay, inout int done, inout int refused);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic        write = delay[0];

    set_threshold(0, 16'h1234);
    fork
      apb_raw(write, ADDR_THRESH + 12'(write ? 4 : 0), 32'h5A5A, rdata, error, dropped);
      begin
        @(posedge apb_pclk);
        wait_cycles(delay);
        core_rst_n <= 1'b0;
      end
    join
    wait_cycles(12);
    release_core_reset();
    wait_cycles(8);
    if (dropped)
      fail("apb_pready: an access that met a core reset got no response");
    else if (error)
      refused++;
    else
      done++;
    if (!write && error && rdata != 32'h0)
      fail($sformatf("apb_prdata: refused read at a core reset returned 0x%08h, expected 0", rdata));
    if (!write && !error && rdata != 32'h1234)
      fail($sformatf("apb_prdata: read done before a core reset returned 0x%08h, expected 0x00001234", rdata));
    reg_expect(ADDR_THRESH + 12'h4, 32'h0, "THRESH1 after a core reset");
  endtask

  // An access whose decision meets the end of a core reset
  task automatic straddle_end(input int delay, inout int done, inout int refused);
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic        write = delay[0];

    set_quantum(3, 8'h55);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_cycles(10);
    fork
      apb_raw(write, write ? ADDR_THRESH + 12'h8 : ADDR_QUANTUM + 12'hC, 32'h2200 + 32'(delay),
              rdata, error, dropped);
      begin
        @(posedge apb_pclk);
        wait_cycles(delay);
        release_core_reset();
      end
    join
    wait_cycles(8);
    if (dropped)
      fail("apb_pready: an access that met the end of a core reset got no response");
    else if (error)
      refused++;
    else
      done++;
    if (write)
      reg_expect(ADDR_THRESH + 12'h8, error ? 32'h0 : 32'h2200 + 32'(delay), "THRESH2 written at the end of a core reset");
    else if (rdata != (error ? 32'h0 : 32'h10))
      fail($sformatf("apb_prdata: QUANTUM3 read at the end of a core reset (error %0b) returned 0x%08h",
                     error, rdata));
    set_threshold(2, 0);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    int          moved;
    int          released_at;
    int          first_count = -1;
    int          start;
    int          done;
    int          refused;

    power_on();
    set_channels('1);
    set_ports('1);
    set_quantum(3, 8'h55);
    set_threshold(6, 16'h0777);
    u_master.set_all(RANDOM, 10);
    u_master.set_mode(5, HOLD);
    start_traffic(4'hE, '1, 100000, 1, 16, 20000, 1'b0);
    wait_cycles(600);

    // Reset in the middle of a 16-beat burst on channel 0
    moved = u_driver.beats_moved[0];
    u_driver.send(0, 6, 11'h660, 16, 20000, 1'b0, 2);
    while (u_driver.beats_moved[0] < moved + 5)
      @(posedge core_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_cycles(8);
    apb_raw(1'b0, ADDR_PORT_EN, 32'h0, rdata, error, dropped);
    if (dropped || !error || rdata != 32'h0)
      fail($sformatf("apb_pslverr: read during a core reset gave error %0b and data 0x%08h, expected an error and 0",
                     error, rdata));
    stop_traffic();
    release_core_reset();
    released_at = cycle;

    // The time base restarts at the end of reset
    start = cycle;
    while (cycle - start < 16) begin
      @(negedge core_clk);
      if (first_count < 0 && tb_count == 16'd1)
        first_count = cycle - released_at;
    end
    $display("tb_count reads 1 in cycle %0d after core_rst_n rose", first_count);
    if (first_count < 4 || first_count > 6)
      fail($sformatf("tb_count: reads 1 in cycle %0d after core_rst_n rose, expected 0 in the first cycle after the reset's 4 cycles",
                     first_count));

    // The cut burst stays on the link while the channel is disabled, and the
    // controllers discard every reply of before the reset
    wait_cycles(100);
    for (int n = 0; n < CHANNELS; n++)
      u_driver.discard(n);

    // Every register holds its reset value
    reg_expect(ADDR_PORT_EN, 32'h0, "PORT_EN after a core reset");
    reg_expect(ADDR_CHAN_EN, 32'h0, "CHAN_EN after a core reset");
    reg_expect(ADDR_QUANTUM + 12'hC, 32'h10, "QUANTUM3 after a core reset");
    reg_expect(ADDR_THRESH + 12'h18, 32'h0, "THRESH6 after a core reset");
    for (int m = 0; m < PORTS; m++)
      expect_outstanding(m);
    for (int n = 0; n < CHANNELS; n++)
      expect_status(n, '{0, 0, 0}, '{0, 0, 0});

    // Links restart: a stalled master again stops its port at PORT_CREDIT beats
    set_channels('1);
    set_ports('1);
    moved = u_model.delivered[5];
    send_beats(1, 5, 40, 8, 20000, 16);
    wait_cycles(300);
    expect_count(5, moved, PORT_CREDIT, "to a stalled master after a core reset");
    u_master.set_mode(5, PROMPT);
    start_traffic('1, '1, 1000, 1, 16);
    wait_cycles(1000);
    stop_traffic();
    drain(3000);

    // Accesses across the start and the end of a core reset, one cycle apart
    done = 0;
    refused = 0;
    for (int delay = 0; delay < 44; delay++)
      straddle_start(delay, done, refused);
    $display("accesses across the start of a core reset: %0d done, %0d refused", done, refused);
    if (done == 0 || refused == 0)
      fail("apb_pslverr: the accesses did not straddle the start of the core reset");
    done = 0;
    refused = 0;
    for (int delay = 0; delay < 44; delay++)
      straddle_end(delay, done, refused);
    $display("accesses across the end of a core reset: %0d done, %0d refused", done, refused);
    if (done == 0 || refused == 0)
      fail("apb_pslverr: the accesses did not straddle the end of the core reset");
  endtask

  // ==========================================================================
  // Test: APB reset alone
  // ==========================================================================

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic        error;
    logic        dropped;
    logic [31:0] quantum_now = 32'h21;
    int          delivered_before;
    int          in_reset;

    power_on();

    // The slave keeps its last read data until its reset takes effect, two
    // apb_pclk edges after apb_presetn falls. The pin falls between edges,
    // so that no edge samples it as it changes.
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    @(negedge apb_pclk);
    apb_presetn <= 1'b0;
    for (int edges = 1; edges <= 3; edges++) begin
      @(negedge apb_pclk);
      if (apb_prdata !== ((edges < 3) ? ID_VALUE : 32'h0))
        fail($sformatf("apb_prdata: 0x%08h after %0d apb_pclk edges with apb_presetn low, expected the read data held for 2 edges and cleared at the third",
                       apb_prdata, edges));
    end
    @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    repeat (4) @(posedge apb_pclk);

    set_channels('1);
    set_ports('1);
    set_quantum(5, quantum_now);
    set_threshold(2, 16'h0077);
    u_master.set_all(DELAY, 20);
    start_traffic('1, '1, 100000, 1, 16, 20000, 1'b0);
    wait_cycles(400);

    for (int round = 0; round < 8; round++) begin

      // A write dropped by an APB reset
      fork
        apb_raw(1'b1, ADDR_QUANTUM + 12'h14, 32'h30 + 32'(round), rdata, error, dropped);
        begin
          repeat (1 + round % 3) @(posedge apb_pclk);
          apb_presetn <= 1'b0;
        end
      join
      if (!dropped)
        fail("apb_pready: an access completed through an APB reset");
      delivered_before = u_model.total_delivered;

      // No transfer is accepted while the slave is in reset
      in_reset = 0;
      repeat (3 + round % 4) begin
        @(negedge apb_pclk);
        in_reset++;
        if (in_reset > 2 && apb_pready)
          fail("apb_pready: high during an APB reset");
      end

      // An access in the first cycle after the reset ends
      fork
        begin
          @(posedge apb_pclk);
          apb_presetn <= 1'b1;
        end
        apb_raw(1'b0, ADDR_THRESH + 12'h8, 32'h0, rdata, error, dropped);
      join
      if (dropped || error || rdata != 32'h77)
        fail($sformatf("apb_prdata: read in the first cycle after an APB reset gave error %0b and 0x%08h, expected 0x00000077",
                       error, rdata));
      if (u_model.total_delivered == delivered_before)
        fail("m*_valid: traffic stopped during an APB reset");

      // The dropped write may or may not have taken effect
      reg_read(ADDR_QUANTUM + 12'h14, rdata);
      if (rdata != quantum_now && rdata != 32'h30 + 32'(round))
        fail($sformatf("apb_prdata: QUANTUM5 reads 0x%08h after a dropped write, expected 0x%08h or 0x%08h",
                       rdata, quantum_now, 32'h30 + 32'(round)));
      quantum_now = rdata;
      reg_expect(ADDR_PORT_EN, 32'hFF, "PORT_EN after an APB reset");
      reg_expect(ADDR_CHAN_EN, 32'hF, "CHAN_EN after an APB reset");
      wait_cycles(50 + ($urandom % 50));
    end

    stop_traffic();
    u_master.set_all(PROMPT);
    drain(4000);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  task automatic run_test(input string name);
    watchdog = cycle + 200000;
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "apb":          test_apb();
      "qos":          test_qos();
      "credit":       test_credit();
      "banks":        test_banks();
      "disable":      test_disable();
      "timebase":     test_timebase();
      "scrub":        test_scrub();
      "class_hold":   test_class_hold();
      "first_miss":   test_first_miss();
      "plain_mix":    test_plain_mix();
      "shared_ports": test_shared_ports();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      default:        fail($sformatf("no test named %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas, since sign-off takes
  // twelve runs at most. Each test starts from its own power-on.
  initial begin
    int seed;
    int from = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core clock period %0.3f ns", test_name, period_ns);
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(from, i - 1));
        from = i + 1;
      end
    wait_cycles(20);
    finish();
  end

endmodule
