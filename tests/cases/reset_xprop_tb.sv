`timescale 1ns / 1ps
// =============================================================================
// reset_xprop_tb.sv
// Four-state reset bench of the molfetta_tdi RTL
// =============================================================================

module reset_xprop_tb;

  // ===========================================================================
  // Timing
  // ===========================================================================
  localparam real CELL_HALF    = 6.076;
  localparam real FEC_HALF     = 5.208;
  localparam real PCLK_HALF    = 10.0;
  localparam real RESET_LENGTH = 80.0;

  // The resets start low at time 0, which gives no falling edge, so checks
  // begin once every clock has had a rising edge to apply them.
  localparam real CHECK_FROM   = 25.0;
  localparam int  READY_EDGES  = 12;
  localparam int  APB_TIMEOUT  = 64;
  localparam int  RUN_CYCLES   = 400;

  localparam logic [11:0] ADDR_STATUS = 12'h040;
  localparam int          OUTPUTS     = 11;
  localparam int          REPORTS     = 20;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        cell_clk = 1'b0;
  logic        fec_clk  = 1'b0;
  logic        pclk     = 1'b0;
  logic        cell_rst_n;
  logic        fec_rst_n;
  logic        presetn;

  logic        in_valid;
  logic        in_ready;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [7:0]  in_csi;
  logic        in_sym_start;
  logic        in_frame_start;
  logic        out_valid;
  logic        out_ready;
  logic        out_pipe;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_block_start;
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic [2:0]  pprot;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  molfetta_tdi dut (.*);

  always #(CELL_HALF) cell_clk = ~cell_clk;
  always #(FEC_HALF)  fec_clk  = ~fec_clk;
  always #(PCLK_HALF) pclk     = ~pclk;

  // ===========================================================================
  // Checks
  // ===========================================================================
  bit checking;
  bit released;
  bit reported [OUTPUTS];
  int samples;
  int unknown;
  int errors;
  int cell_edges;
  int fec_edges;
  int pclk_edges;
  int ready_edge = -1;

  function automatic void error(string message);
    errors++;
    if (errors <= REPORTS)
      $display("reset_xprop: error at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void sample(int index, string name, logic [31:0] value);
    samples++;
    if (^value === 1'bx) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if (released)
          $display("reset_xprop: %s unknown from %0.3f ns, after the resets end", name, $realtime);
        else
          $display("reset_xprop: %s unknown from %0.3f ns, in reset", name, $realtime);
      end
    end
  endfunction

  // In reset and at the first edge after release
  function automatic void low(string name, logic value, int edges);
    if (!released && value !== 1'b0)
      error($sformatf("%s is %b in reset, it must be low", name, value));
    if (released && edges == 1 && value !== 1'b0)
      error($sformatf("%s is %b at the first edge after release, it must be low", name, value));
  endfunction

  always @(posedge cell_clk) if (released) cell_edges++;
  always @(posedge fec_clk)  if (released) fec_edges++;
  always @(posedge pclk)     if (released) pclk_edges++;

  // Each domain is sampled at its falling edge
  always @(negedge cell_clk) begin
    if (checking) begin
      sample(0, "in_ready", in_ready);
      sample(1, "scan_out", scan_out);
      low("in_ready", in_ready, cell_edges);
      if (released && ready_edge < 0 && in_ready === 1'b1)
        ready_edge = cell_edges;
    end
  end

  always @(negedge fec_clk) begin
    if (checking) begin
      sample(2, "out_valid", out_valid);
      sample(3, "out_pipe", out_pipe);
      sample(4, "out_block_start", out_block_start);
      sample(5, "out_i", out_i);
      sample(6, "out_q", out_q);
      low("out_valid", out_valid, fec_edges);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(7, "pready", pready);
      sample(8, "pslverr", pslverr);
      sample(9, "prdata", prdata);
      sample(10, "irq", irq);
      low("pready", pready, pclk_edges);
    end
  end

  // ===========================================================================
  // APB read
  // ===========================================================================
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic slverr, output bit done);
    done = 1'b0;
    @(posedge pclk);
    #1;
    paddr   = address;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT && !done; cycle++) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        done   = 1'b1;
        data   = prdata;
        slverr = pslverr;
      end
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  logic [31:0] read_data;
  logic        read_error;
  bit          read_done;

  initial begin
    in_valid       = 1'b0;
    in_i           = '0;
    in_q           = '0;
    in_csi         = '0;
    in_sym_start   = 1'b0;
    in_frame_start = 1'b0;
    out_ready      = 1'b1;
    paddr          = '0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    pwdata         = '0;
    pstrb          = '0;
    pprot          = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    cell_rst_n     = 1'b0;
    fec_rst_n      = 1'b0;
    presetn        = 1'b0;

    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_LENGTH - CHECK_FROM);
    cell_rst_n = 1'b1;
    fec_rst_n  = 1'b1;
    presetn    = 1'b1;
    released   = 1'b1;

    // STATUS after cell_rst_n reads 0
    repeat (40) @(posedge pclk);
    apb_read(ADDR_STATUS, read_data, read_error, read_done);
    if (!read_done)
      error("STATUS read got no pready");
    else if (read_data !== 32'd0 || read_error !== 1'b0)
      error($sformatf("STATUS read gave %h with pslverr %b, expected 0 and 0", read_data, read_error));

    repeat (RUN_CYCLES) @(posedge cell_clk);
    if (ready_edge < 0 || ready_edge > READY_EDGES)
      error($sformatf("in_ready did not rise within %0d cell_clk edges of release", READY_EDGES));

    $display("reset_xprop: outputs %0d samples %0d unknown %0d errors %0d", OUTPUTS, samples, unknown, errors);
    $finish;
  end

endmodule
