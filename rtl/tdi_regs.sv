// -----------------------------------------------------------------------------
// tdi_regs.sv
// Configuration and status registers on cell_clk
// -----------------------------------------------------------------------------

module tdi_regs #(
  parameter int ROWS = 120
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_slverr,
  output logic        irq_level,

  output logic        sched_write,
  output logic [5:0]  sched_index,
  output logic [31:0] sched_wdata,
  output logic [3:0]  sched_strb,
  output logic        commit_set,
  output logic        commit_cancel,
  input  logic [31:0] sched_rdata,
  input  logic        commit_pending,
  input  logic        ev_swap,
  input  logic        ev_no_commit,

  output logic [1:0]  p0_mode,
  output logic [7:0]  p0_rows,
  output logic [8:0]  p0_cols,
  output logic [7:0]  p0_unit,
  output logic [1:0]  p1_mode,
  output logic [7:0]  p1_rows,
  output logic [8:0]  p1_cols,
  output logic [7:0]  p1_unit,
  output logic [9:0]  split,
  output logic [1:0]  pipe_clear,

  input  logic [1:0]  ev_abandon,
  input  logic [1:0]  ev_capacity,
  input  logic [1:0]  ev_block_done,
  input  logic [23:0] p0_int_stalls,
  input  logic [23:0] p0_int_reads,
  input  logic [23:0] p1_int_stalls,
  input  logic [23:0] p1_int_reads,

  input  logic [15:0] frame_cells,
  input  logic [15:0] frame_symbols
);

  // ---------------------------------------------------------------------------
  // Register map (word addresses)
  // ---------------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_PARAM           = 10'h001;
  localparam logic [9:0] ADDR_P0_MODE         = 10'h004;
  localparam logic [9:0] ADDR_P0_ROWS         = 10'h005;
  localparam logic [9:0] ADDR_P0_COLS         = 10'h006;
  localparam logic [9:0] ADDR_P0_UNIT         = 10'h007;
  localparam logic [9:0] ADDR_P1_MODE         = 10'h008;
  localparam logic [9:0] ADDR_P1_ROWS         = 10'h009;
  localparam logic [9:0] ADDR_P1_COLS         = 10'h00A;
  localparam logic [9:0] ADDR_P1_UNIT         = 10'h00B;
  localparam logic [9:0] ADDR_SPLIT           = 10'h00C;
  localparam logic [9:0] ADDR_MERGE_LAG       = 10'h00D;
  localparam logic [9:0] ADDR_STATUS          = 10'h010;
  localparam logic [9:0] ADDR_IRQ_EN          = 10'h011;
  localparam logic [9:0] ADDR_COMMIT          = 10'h012;
  localparam logic [9:0] ADDR_FRAME_CTRL      = 10'h013;
  localparam logic [9:0] ADDR_P0_BLOCK_STALLS = 10'h014;
  localparam logic [9:0] ADDR_P0_BLOCK_READS  = 10'h015;
  localparam logic [9:0] ADDR_P1_BLOCK_STALLS = 10'h016;
  localparam logic [9:0] ADDR_P1_BLOCK_READS  = 10'h017;
  localparam logic [9:0] ADDR_FRAME_CELLS     = 10'h018;
  localparam logic [9:0] ADDR_FRAME_SYMBOLS   = 10'h019;
  localparam logic [4:0] ADDR_SCHED_PAGE      = 5'b00010;

  localparam logic [31:0] ID_VALUE    = 32'h4D544401;
  localparam logic [7:0]  FIFO_DEPTH  = 8'd32;
  localparam logic [7:0]  ROWS_MAX    = 8'(ROWS);
  localparam logic [31:0] PARAM_VALUE = {16'h0, FIFO_DEPTH, ROWS_MAX};

  // ---------------------------------------------------------------------------
  // Request synchronizer and held copy
  // ---------------------------------------------------------------------------

  // Starts at 1 so that a request pending across the reset is seen as
  // such and answered with an error, and the block arms only once the
  // request line has been seen low.
  logic req_sync;

  tdi_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  typedef enum logic [2:0] {
    UNARMED,
    IDLE,
    READ,
    EXECUTE,
    DONE
  } state_t;

  state_t      state;
  logic [9:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        cap_write;
  logic [3:0]  cap_strb;

  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      cap_addr  <= req_addr;
      cap_wdata <= req_wdata;
      cap_write <= req_write;
      cap_strb  <= req_strb;
    end
  end

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  logic [7:0]  status;
  logic [7:0]  irq_en;
  logic [2:0]  merge_lag;
  logic [23:0] p0_block_stalls;
  logic [23:0] p0_block_reads;
  logic [23:0] p1_block_stalls;
  logic [23:0] p1_block_reads;
  logic        sched_page;
  logic [31:0] read_value;
  logic [31:0] read_q;

  assign sched_page  = cap_addr[9:5] == ADDR_SCHED_PAGE;
  assign sched_index = sched_page ? {1'b0, cap_addr[4:0]} : 6'd32;

  always_comb begin
    case (cap_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_PARAM:           read_value = PARAM_VALUE;
      ADDR_P0_MODE:         read_value = {30'h0, p0_mode};
      ADDR_P0_ROWS:         read_value = {24'h0, p0_rows};
      ADDR_P0_COLS:         read_value = {23'h0, p0_cols};
      ADDR_P0_UNIT:         read_value = {24'h0, p0_unit};
      ADDR_P1_MODE:         read_value = {30'h0, p1_mode};
      ADDR_P1_ROWS:         read_value = {24'h0, p1_rows};
      ADDR_P1_COLS:         read_value = {23'h0, p1_cols};
      ADDR_P1_UNIT:         read_value = {24'h0, p1_unit};
      ADDR_SPLIT:           read_value = {22'h0, split};
      ADDR_MERGE_LAG:       read_value = {29'h0, merge_lag};
      ADDR_STATUS:          read_value = {24'h0, status};
      ADDR_IRQ_EN:          read_value = {24'h0, irq_en};
      ADDR_COMMIT:          read_value = {31'h0, commit_pending};
      ADDR_FRAME_CTRL:      read_value = sched_rdata;
      ADDR_P0_BLOCK_STALLS: read_value = {8'h0, p0_block_stalls};
      ADDR_P0_BLOCK_READS:  read_value = {8'h0, p0_block_reads};
      ADDR_P1_BLOCK_STALLS: read_value = {8'h0, p1_block_stalls};
      ADDR_P1_BLOCK_READS:  read_value = {8'h0, p1_block_reads};
      ADDR_FRAME_CELLS:     read_value = {16'h0, frame_cells};
      ADDR_FRAME_SYMBOLS:   read_value = {16'h0, frame_symbols};
      default:              read_value = sched_page ? sched_rdata : 32'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == READ) begin
      read_q <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode and range checks
  // ---------------------------------------------------------------------------

  logic [31:0] byte_mask;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] merged;
  // verilator lint_on UNUSEDSIGNAL
  logic        known;
  logic        refused;
  logic        both_off;
  logic        frame_refused;
  logic        write_cmd;
  logic        write_ok;

  assign byte_mask = {{8{cap_strb[3]}}, {8{cap_strb[2]}}, {8{cap_strb[1]}}, {8{cap_strb[0]}}};
  assign merged    = (read_q & ~byte_mask) | (cap_wdata & byte_mask);
  assign both_off  = p0_mode == 2'd0 && p1_mode == 2'd0;
  assign frame_refused = {1'b0, merged[14:8]} >= p0_rows
                      || {1'b0, merged[22:16]} >= p1_rows;

  always_comb begin
    known   = 1'b1;
    refused = 1'b0;
    case (cap_addr)
      ADDR_ID,
      ADDR_PARAM,
      ADDR_STATUS,
      ADDR_IRQ_EN,
      ADDR_COMMIT,
      ADDR_P0_BLOCK_STALLS,
      ADDR_P0_BLOCK_READS,
      ADDR_P1_BLOCK_STALLS,
      ADDR_P1_BLOCK_READS,
      ADDR_FRAME_CELLS,
      ADDR_FRAME_SYMBOLS:   refused = 1'b0;
      ADDR_P0_MODE:         refused = merged[1:0] == 2'd3;
      ADDR_P1_MODE:         refused = merged[1:0] == 2'd3;
      ADDR_P0_ROWS:         refused = p0_mode != 2'd0 || merged[7:0] < 8'd8 || merged[7:0] > ROWS_MAX;
      ADDR_P1_ROWS:         refused = p1_mode != 2'd0 || merged[7:0] < 8'd8 || merged[7:0] > ROWS_MAX;
      ADDR_P0_COLS:         refused = p0_mode != 2'd0 || merged[8:0] < 9'd2;
      ADDR_P1_COLS:         refused = p1_mode != 2'd0 || merged[8:0] < 9'd2;
      ADDR_P0_UNIT:         refused = p0_mode != 2'd0 || merged[7:0] == 8'd0;
      ADDR_P1_UNIT:         refused = p1_mode != 2'd0 || merged[7:0] == 8'd0;
      ADDR_SPLIT:           refused = !both_off || merged[9:0] > 10'd512;
      ADDR_MERGE_LAG:       refused = !both_off || merged[2:0] == 3'd0 || merged[2:0] > 3'd4;
      ADDR_FRAME_CTRL:      refused = commit_pending || frame_refused;
      default: begin
        known   = sched_page;
        refused = commit_pending;
      end
    endcase
  end

  // A write in the execute state; write_ok adds the checks of its address.
  // The enables below that reach many registers (the schedule's 600-odd
  // shadow bits, the status bits, the commit controls) are written from
  // write_cmd and the checks of their own addresses, which give the same
  // values as write_ok: the case above sets known and refused for each of
  // those addresses to exactly the terms used there. Through write_ok they
  // waited for the check of every address, the longest path of the block
  // at the slow corner.
  assign write_cmd = state == EXECUTE && cap_write;
  assign write_ok  = write_cmd && known && !refused;

  // ---------------------------------------------------------------------------
  // Handshake state machine
  // ---------------------------------------------------------------------------

  // The acknowledge resets high, so that an access in flight when this
  // domain is reset is answered, and the pclk side raises no new request
  // before the line has been seen low. The pclk side gives that answer its
  // error from its own view of the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= UNARMED;
      ack   <= 1'b1;
    end else begin
      case (state)
        UNARMED: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            state <= READ;
          end
        end
        READ: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          ack   <= 1'b1;
          state <= DONE;
        end
        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Answer to the pclk side, loaded while ack is low. It has no reset,
  // because pclk may be sampling it when cell_rst_n is asserted.
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      ack_slverr <= !known || (cap_write && refused);
      ack_rdata  <= cap_write ? 32'h0 : read_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule port
  // ---------------------------------------------------------------------------

  // Equal to write_ok for the schedule page and the frame control register: the schedule page is known and refused
  // only while a commit is pending, and the frame control register also when
  // a frame's start row lies outside its pipe's rows.
  assign sched_write = write_cmd && !commit_pending
                    && (sched_page || (cap_addr == ADDR_FRAME_CTRL && !frame_refused));
  assign sched_wdata = cap_wdata;
  assign sched_strb  = cap_strb;
  // The commit register is always known and never refused
  assign commit_set    = write_cmd && cap_addr == ADDR_COMMIT && cap_strb[0] && cap_wdata[0] && !cap_wdata[1];
  assign commit_cancel = write_cmd && cap_addr == ADDR_COMMIT && cap_strb[0] && cap_wdata[1];

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_mode    <= 2'd0;
      p0_rows    <= 8'd8;
      p0_cols    <= 9'd2;
      p0_unit    <= 8'd1;
      p1_mode    <= 2'd0;
      p1_rows    <= 8'd8;
      p1_cols    <= 9'd2;
      p1_unit    <= 8'd1;
      split      <= 10'd256;
      merge_lag  <= 3'd1;
      irq_en     <= 8'h0;
      pipe_clear <= 2'b00;
    end else begin
      pipe_clear <= 2'b00;
      if (write_ok) begin
        case (cap_addr)
          ADDR_P0_MODE: begin
            if (merged[1:0] != p0_mode) begin
              p0_mode       <= merged[1:0];
              pipe_clear[0] <= 1'b1;
            end
          end
          ADDR_P1_MODE: begin
            if (merged[1:0] != p1_mode) begin
              p1_mode       <= merged[1:0];
              pipe_clear[1] <= 1'b1;
            end
          end
          ADDR_P0_ROWS:   p0_rows   <= merged[7:0];
          ADDR_P0_COLS:   p0_cols   <= merged[8:0];
          ADDR_P0_UNIT:   p0_unit   <= merged[7:0];
          ADDR_P1_ROWS:   p1_rows   <= merged[7:0];
          ADDR_P1_COLS:   p1_cols   <= merged[8:0];
          ADDR_P1_UNIT:   p1_unit   <= merged[7:0];
          ADDR_SPLIT:     split     <= merged[9:0];
          ADDR_MERGE_LAG: merge_lag <= merged[2:0];
          ADDR_IRQ_EN:    irq_en    <= merged[7:0];
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status, interrupt and interval counts
  // ---------------------------------------------------------------------------

  logic [7:0] events;
  logic [7:0] clear;

  assign events = {ev_block_done, ev_capacity, ev_abandon, ev_swap, ev_no_commit};
  // The status register is always known and never refused
  assign clear  = (write_cmd && cap_addr == ADDR_STATUS && cap_strb[0]) ? cap_wdata[7:0] : 8'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status    <= 8'h0;
      irq_level <= 1'b0;
    end else begin
      status    <= (status & ~clear) | events;
      irq_level <= |(status & irq_en);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_block_stalls <= '0;
      p0_block_reads  <= '0;
      p1_block_stalls <= '0;
      p1_block_reads  <= '0;
    end else begin
      if (ev_block_done[0]) begin
        p0_block_stalls <= p0_int_stalls;
        p0_block_reads  <= p0_int_reads;
      end
      if (ev_block_done[1]) begin
        p1_block_stalls <= p1_int_stalls;
        p1_block_reads  <= p1_int_reads;
      end
    end
  end

endmodule
