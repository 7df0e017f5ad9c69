// -----------------------------------------------------------------------------
// tdi_row_table.sv
// Ring offset and primed flag of each branch
// -----------------------------------------------------------------------------

module tdi_row_table #(
  parameter int ROWS = 120
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,

  input  logic [6:0]  rd_index,
  output logic [10:0] rd_entry,

  input  logic        wr_en,
  input  logic [6:0]  wr_index,
  input  logic [10:0] wr_entry
);

  // The last branch has no delay and no ring, so it has no entry
  localparam int ENTRIES = ROWS - 1;

  logic [127:0][10:0] read_view;

  // ---------------------------------------------------------------------------
  // Entries, each on its own gated clock
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 128; i++) begin : g_entry
    if (i < ENTRIES) begin : g_used
      logic        load;
      logic        gclk;
      logic [10:0] entry_q;

      assign load = clear || (wr_en && wr_index == 7'(i));

      tdi_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
          entry_q <= '0;
        else if (clear)
          entry_q <= '0;
        else
          entry_q <= wr_entry;
      end

      assign read_view[i] = entry_q;
    end else begin : g_unused
      assign read_view[i] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  assign rd_entry = read_view[rd_index];

endmodule
