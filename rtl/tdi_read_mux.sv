// -----------------------------------------------------------------------------
// tdi_read_mux.sv
// Bank select, half select and bypass insertion
// -----------------------------------------------------------------------------

module tdi_read_mux (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            tag_valid,
  input  logic            tag_pipe,
  input  logic [2:0]      tag_bank,
  input  logic            tag_half,
  input  logic            tag_bypass,
  input  logic            tag_block_start,
  input  logic [15:0]     tag_code,

  input  logic [7:0][31:0] cap_data,

  output logic            mux_valid,
  output logic            mux_pipe,
  output logic            mux_block_start,
  output logic [15:0]     mux_code,
  output logic            mux_busy
);

  logic        sel_valid_q;
  logic        sel_pipe_q;
  logic [2:0]  sel_bank_q;
  logic        sel_half_q;
  logic        sel_bypass_q;
  logic        sel_block_start_q;
  logic [15:0] sel_code_q;

  logic [31:0] word;
  logic [15:0] half_word;

  logic        out_valid_q;
  logic        out_pipe_q;
  logic        out_block_start_q;
  logic [15:0] out_code_q;

  // ---------------------------------------------------------------------------
  // Tag register, cycle 2
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sel_valid_q <= 1'b0;
    else
      sel_valid_q <= tag_valid;
  end

  always_ff @(posedge clk) begin
    sel_pipe_q        <= tag_pipe;
    sel_bank_q        <= tag_bank;
    sel_half_q        <= tag_half;
    sel_bypass_q      <= tag_bypass;
    sel_block_start_q <= tag_block_start;
    sel_code_q        <= tag_code;
  end

  // ---------------------------------------------------------------------------
  // Bank and half select
  // ---------------------------------------------------------------------------

  assign word = cap_data[sel_bank_q];

  always_comb begin
    if (sel_bypass_q)
      half_word = sel_code_q;
    else if (sel_half_q)
      half_word = word[31:16];
    else
      half_word = word[15:0];
  end

  // ---------------------------------------------------------------------------
  // Output register, cycle 3
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= sel_valid_q;
  end

  always_ff @(posedge clk) begin
    out_pipe_q        <= sel_pipe_q;
    out_block_start_q <= sel_block_start_q;
    out_code_q        <= half_word;
  end

  assign mux_valid       = out_valid_q;
  assign mux_pipe        = out_pipe_q;
  assign mux_block_start = out_block_start_q;
  assign mux_code        = out_code_q;
  assign mux_busy        = sel_valid_q;

endmodule
