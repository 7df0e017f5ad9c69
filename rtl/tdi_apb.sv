// -----------------------------------------------------------------------------
// tdi_apb.sv
// APB4 slave and pclk side of the register handshake
// -----------------------------------------------------------------------------

module tdi_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        cell_rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        req,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr,
  input  logic        irq_cell
);

  // ---------------------------------------------------------------------------
  // Reset and synchronizers
  // ---------------------------------------------------------------------------

  logic rst_n;
  logic ack_sync;
  logic cell_ready;

  tdi_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // An acknowledge may still be up from an access cut off by presetn, so
  // the chain starts at 1 and no request is raised before it has drained.
  // A cell_clk reset raises the acknowledge too. It takes one stage more
  // than the reset status, so that such an acknowledge is never seen
  // ahead of the reset and taken for an answer.
  tdi_sync #(.WIDTH(1), .STAGES(3), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Starts at 1 so that no false error is given while the chain fills
  tdi_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_cell_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cell_rst_n),
    .q     (cell_ready)
  );

  tdi_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_irq_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (irq_cell),
    .q     (irq)
  );

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  logic       busy;
  logic       access;
  logic       handshake_idle;
  logic [1:0] access_cycles;
  logic       long_enough;
  logic       refuse;
  logic       reset_seen;
  logic       cut_off;

  assign access         = psel && penable && !pready && !busy;
  assign handshake_idle = !req && !ack_sync;

  // No access completes in fewer than six pclk cycles, so that one refused or
  // cut short by a cell_clk reset is no shorter than one through the handshake.
  assign long_enough = access_cycles == 2'd3;
  assign refuse      = !cell_ready && long_enough;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      access_cycles <= '0;
    end else if (!psel || pready) begin
      access_cycles <= '0;
    end else if (penable && access_cycles != 2'd3) begin
      access_cycles <= access_cycles + 2'd1;
    end
  end

  // Reset seen during the request. It is held, because a short cell_clk
  // reset can be over before the acknowledge that it raised arrives.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
    end else if (!busy) begin
      reset_seen <= 1'b0;
    end else if (!cell_ready) begin
      reset_seen <= 1'b1;
    end
  end

  // The answer of the cell_clk side is taken only from an access that no
  // cell_clk reset has cut off
  assign cut_off = reset_seen || !cell_ready;

  // A request cut off by a cell_clk reset stays up until the cell_clk side
  // answers it, so the four-phase sequence is never broken and a late
  // acknowledge cannot be taken for the next access.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      req     <= 1'b0;
      busy    <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready <= 1'b0;

      if (req && ack_sync && !busy) begin
        req <= 1'b0;
      end

      if (access) begin
        if (refuse) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else if (cell_ready && handshake_idle) begin
          req  <= 1'b1;
          busy <= 1'b1;
        end
      end

      if (busy) begin
        if (ack_sync && long_enough) begin
          req     <= 1'b0;
          busy    <= 1'b0;
          pready  <= 1'b1;
          pslverr <= cut_off || ack_slverr;
          prdata  <= cut_off ? '0 : ack_rdata;
        end else if (refuse) begin
          busy    <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held request data
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (access && cell_ready && handshake_idle) begin
      req_addr  <= paddr[11:2];
      req_wdata <= pwdata;
      req_write <= pwrite;
      req_strb  <= pstrb;
    end
  end

endmodule
