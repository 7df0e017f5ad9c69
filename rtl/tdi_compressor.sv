// -----------------------------------------------------------------------------
// tdi_compressor.sv
// Channel-state scaling and 16-bit cell code
// -----------------------------------------------------------------------------

module tdi_compressor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dm_valid,
  output logic        dm_ready,
  input  logic        dm_pipe,
  input  logic [11:0] dm_i,
  input  logic [11:0] dm_q,
  input  logic [7:0]  dm_csi,
  input  logic        dm_first,
  input  logic        dm_block_start,
  input  logic        dm_load_branch,
  input  logic [6:0]  dm_start_branch,

  output logic        cw_valid,
  input  logic        cw_ready,
  output logic        cw_pipe,
  output logic [15:0] cw_code,
  output logic        cw_first,
  output logic        cw_block_start,
  output logic        cw_load_branch,
  output logic [6:0]  cw_start_branch
);

  // ---------------------------------------------------------------------------
  // Stage flow
  // ---------------------------------------------------------------------------

  logic product_valid;
  logic out_free;
  logic product_move;
  logic product_free;

  assign out_free     = !cw_valid || cw_ready;
  assign product_move = product_valid && out_free;
  assign product_free = !product_valid || out_free;
  assign dm_ready     = product_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      cw_valid      <= 1'b0;
    end else begin
      if (product_free) begin
        product_valid <= dm_valid;
      end
      if (out_free) begin
        cw_valid <= product_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // Each product is split at bit 4 of the channel state and the halves are
  // registered, because a whole 12 x 8 product with the code logic behind it
  // does not fit one cycle at the slow corner.
  logic signed [15:0] low_i;
  logic signed [15:0] low_q;
  logic signed [15:0] high_i;
  logic signed [15:0] high_q;
  logic        [10:0] product_flags;

  always_ff @(posedge clk) begin
    if (dm_valid && product_free) begin
      low_i         <= $signed(dm_i) * $signed({1'b0, dm_csi[3:0]});
      low_q         <= $signed(dm_q) * $signed({1'b0, dm_csi[3:0]});
      high_i        <= $signed(dm_i) * $signed({1'b0, dm_csi[7:4]});
      high_q        <= $signed(dm_q) * $signed({1'b0, dm_csi[7:4]});
      product_flags <= {dm_pipe, dm_first, dm_block_start, dm_load_branch, dm_start_branch};
    end
  end

  // ---------------------------------------------------------------------------
  // Scaled values
  // ---------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  // verilator lint_on UNUSEDSIGNAL
  logic        [11:0] scaled_i;
  logic        [11:0] scaled_q;

  assign product_i = 20'(low_i) + (20'(high_i) <<< 4);
  assign product_q = 20'(low_q) + (20'(high_q) <<< 4);
  assign scaled_i  = product_i[19:8];
  assign scaled_q  = product_q[19:8];

  // ---------------------------------------------------------------------------
  // Exponent and mantissas
  // ---------------------------------------------------------------------------

  logic       fits0;
  logic       fits1;
  logic       fits2;
  logic [1:0] exponent;
  logic [6:0] mantissa_i;
  logic [6:0] mantissa_q;

  // x >>> 2e lies in [-64, 63] when bits 11 down to 2e+6 all equal the sign
  assign fits0 = (&scaled_i[11:6]  || ~|scaled_i[11:6])  && (&scaled_q[11:6]  || ~|scaled_q[11:6]);
  assign fits1 = (&scaled_i[11:8]  || ~|scaled_i[11:8])  && (&scaled_q[11:8]  || ~|scaled_q[11:8]);
  assign fits2 = (&scaled_i[11:10] || ~|scaled_i[11:10]) && (&scaled_q[11:10] || ~|scaled_q[11:10]);

  always_comb begin
    if (fits0) begin
      exponent   = 2'd0;
      mantissa_i = scaled_i[6:0];
      mantissa_q = scaled_q[6:0];
    end else if (fits1) begin
      exponent   = 2'd1;
      mantissa_i = scaled_i[8:2];
      mantissa_q = scaled_q[8:2];
    end else if (fits2) begin
      exponent   = 2'd2;
      mantissa_i = scaled_i[10:4];
      mantissa_q = scaled_q[10:4];
    end else begin
      exponent   = 2'd3;
      mantissa_i = {scaled_i[11], scaled_i[11:6]};
      mantissa_q = {scaled_q[11], scaled_q[11:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (product_move) begin
      cw_code <= {exponent, mantissa_i, mantissa_q};
      {cw_pipe, cw_first, cw_block_start, cw_load_branch, cw_start_branch} <= product_flags;
    end
  end

endmodule
