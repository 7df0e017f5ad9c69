// -----------------------------------------------------------------------------
// tdi_decompressor.sv
// Cell code expansion to I and Q
// -----------------------------------------------------------------------------

module tdi_decompressor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mux_valid,
  input  logic        mux_pipe,
  input  logic        mux_block_start,
  input  logic [15:0] mux_code,

  output logic        dec_valid,
  output logic [25:0] dec_data
);

  logic [1:0]  exponent;
  logic [11:0] mantissa_i;
  logic [11:0] mantissa_q;
  logic [11:0] cell_i;
  logic [11:0] cell_q;

  logic        valid_q;
  logic [25:0] data_q;

  // ---------------------------------------------------------------------------
  // Expansion
  // ---------------------------------------------------------------------------

  assign exponent   = mux_code[15:14];
  assign mantissa_i = {{5{mux_code[13]}}, mux_code[13:7]};
  assign mantissa_q = {{5{mux_code[6]}}, mux_code[6:0]};
  assign cell_i     = mantissa_i << {exponent, 1'b0};
  assign cell_q     = mantissa_q << {exponent, 1'b0};

  // ---------------------------------------------------------------------------
  // Output register, cycle 4
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= mux_valid;
  end

  always_ff @(posedge clk) begin
    data_q <= {mux_pipe, mux_block_start, cell_i, cell_q};
  end

  assign dec_valid = valid_q;
  assign dec_data  = data_q;

endmodule
