// -----------------------------------------------------------------------------
// tdi_bank.sv
// One SRAM bank with its port registers
// -----------------------------------------------------------------------------

module tdi_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,

  output logic [31:0] cap_data
);

  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        cap_en_q;
  logic [31:0] cap_q;
  logic [31:0] dout1;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q  <= 1'b0;
      rd_en_q  <= 1'b0;
      cap_en_q <= 1'b0;
    end else begin
      wr_en_q  <= wr_en;
      rd_en_q  <= rd_en;
      cap_en_q <= rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
    if (rd_en)
      rd_addr_q <= rd_addr;
  end

  // Read data leaves after the falling edge and is captured at the next rising one
  always_ff @(posedge clk) begin
    if (cap_en_q)
      cap_q <= dout1;
  end

  assign cap_data = cap_q;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Port 0 only writes
  // verilator lint_off PINCONNECTEMPTY
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~wr_en_q),
    .web0   (~wr_en_q),
    .wmask0 (4'hf),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en_q),
    .addr1  (rd_addr_q),
    .dout1  (dout1)
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A read and a write of one word at one edge leave the read undefined
  // verilator lint_off SYNCASYNCNET
  a_no_read_write_collision: assert property (@(posedge clk)
    !rst_n || !(wr_en_q && rd_en_q && wr_addr_q == rd_addr_q))
    else $error("read and write of one word at one edge");
  // verilator lint_on SYNCASYNCNET

endmodule
