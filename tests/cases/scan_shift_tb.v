`timescale 1ns / 1ps
// =============================================================================
// scan_shift_tb.v
// Scan shift bench for the molfetta_tdi netlist
// =============================================================================

module scan_shift_tb;

  parameter CYCLES = 1;

  // Tester clock and stimulus
  reg        clock = 1'b0;
  reg  [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg  [7:0] stimulus [0:CYCLES-1];

  reg [8*1024-1:0] stimulus_file;
  reg [8*1024-1:0] response_file;
  integer          response;
  integer          cycle;

  always #20 clock = ~clock;

  // Shift mode
  molfetta_tdi dut (
    .cell_clk        (clock),
    .fec_clk         (clock),
    .pclk            (clock),
    .cell_rst_n      (1'b1),
    .fec_rst_n       (1'b1),
    .presetn         (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_i            (12'd0),
    .in_q            (12'd0),
    .in_csi          (8'd0),
    .in_sym_start    (1'b0),
    .in_frame_start  (1'b0),
    .in_ready        (),
    .out_ready       (1'b0),
    .out_valid       (),
    .out_pipe        (),
    .out_i           (),
    .out_q           (),
    .out_block_start (),
    .paddr           (12'd0),
    .psel            (1'b0),
    .penable         (1'b0),
    .pwrite          (1'b0),
    .pwdata          (32'd0),
    .pstrb           (4'd0),
    .pprot           (3'd0),
    .prdata          (),
    .pready          (),
    .pslverr         (),
    .irq             ()
  );

  // Drive after each rising edge, strobe just before the next one
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift_tb: +stimulus and +response are required");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(posedge clock);
      #10 scan_in = stimulus[cycle];
      #25 $fwrite(response, "%b\n", scan_out);
    end

    $fclose(response);
    $finish;
  end

endmodule
