// ============================================================================
// chan_egress.sv
// Grant register, class select and crossbar output register
// ============================================================================

module chan_egress
  import spica_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            gnt_valid,
  input  logic [PORT_W-1:0]               gnt_port,
  input  logic                            gnt_lost,
  input  logic                            gnt_keep,
  output logic                            grant_valid,
  output logic [PORT_W-1:0]               grant_port,
  output logic                            grant_lost,
  output logic                            grant_keep,

  input  logic [PORTS-1:0][ID_W-1:0]      head_id,
  input  logic                            grant_last,
  input  logic                            grant_err,
  input  logic [CLASSES-1:0][DATA_W-1:0]  bank_data,

  output logic                            xb_valid,
  output logic [DATA_W-1:0]               xb_data,
  output logic [PORT_W-1:0]               xb_port,
  output logic [ID_W-1:0]                 xb_id,
  output logic                            xb_last,
  output logic                            xb_err
);

  logic                 read_valid;
  logic [CLASSES-1:0]   read_class;
  logic [PORT_W-1:0]    read_port;
  logic [ID_W-1:0]      read_id;
  logic                 read_last;
  logic                 read_err;
  logic [DATA_W-1:0]    selected;

  // Grant register, which addresses the bank directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_lost  <= 1'b0;
      grant_keep  <= 1'b0;
    end else begin
      grant_valid <= gnt_valid;
      grant_lost  <= gnt_lost;
      grant_keep  <= gnt_keep;
    end
  end

  always_ff @(posedge clk) begin
    grant_port <= gnt_port;
  end

  // Bank read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_class <= '0;
    end else begin
      read_valid <= grant_valid;
      read_class <= '0;
      read_class[class_of(grant_port)] <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_port <= grant_port;
    read_id   <= head_id[grant_port];
    read_last <= grant_last;
    read_err  <= grant_err;
  end

  // Class select
  always_comb begin
    selected = '0;
    for (int c = 0; c < CLASSES; c++)
      selected |= read_class[c] ? bank_data[c] : '0;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= 1'b0;
      xb_port  <= '0;
      xb_id    <= '0;
      xb_last  <= 1'b0;
      xb_err   <= 1'b0;
    end else begin
      xb_valid <= read_valid;
      if (read_valid) begin
        xb_port <= read_port;
        xb_id   <= read_id;
        xb_last <= read_last;
        xb_err  <= read_err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      xb_data <= selected;
  end

endmodule
