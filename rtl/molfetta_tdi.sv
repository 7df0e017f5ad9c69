// -----------------------------------------------------------------------------
// molfetta_tdi.sv
// Pipe demapper and time deinterleaver, top level
// -----------------------------------------------------------------------------

module molfetta_tdi #(
  parameter int ROWS = 123
) (
  input  logic        cell_clk,
  // The raw cell reset also feeds the reset-status synchronizer of the APB side
  // verilator lint_off SYNCASYNCNET
  input  logic        cell_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        fec_clk,
  input  logic        fec_rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Cell input
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [7:0]  in_csi,
  input  logic        in_sym_start,
  input  logic        in_frame_start,

  // Output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_pipe,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic        out_block_start,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic cell_rst_sync_n;
  logic fec_rst_sync_n;

  tdi_reset_sync u_cell_reset_sync (
    .clk       (cell_clk),
    .rst_n_in  (cell_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cell_rst_sync_n)
  );

  tdi_reset_sync u_fec_reset_sync (
    .clk       (fec_clk),
    .rst_n_in  (fec_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fec_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // APB, registers and schedule
  // ---------------------------------------------------------------------------

  logic        req;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic [3:0]  req_strb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_slverr;
  logic        irq_level;

  logic        sched_write;
  logic [5:0]  sched_index;
  logic [31:0] sched_wdata;
  logic [3:0]  sched_strb;
  logic        commit_set;
  logic        commit_cancel;
  logic [31:0] sched_rdata;
  logic        commit_pending;
  logic        ev_swap;
  logic        ev_no_commit;
  logic        swap_request;
  logic [4:0]  act_index;
  logic [31:0] act_entry;
  logic [31:0] act_frame_ctrl;

  logic [1:0]  p0_mode;
  logic [7:0]  p0_rows;
  logic [8:0]  p0_cols;
  logic [7:0]  p0_unit;
  logic [1:0]  p1_mode;
  logic [7:0]  p1_rows;
  logic [8:0]  p1_cols;
  logic [7:0]  p1_unit;
  logic [9:0]  split;
  logic [1:0]  pipe_clear;

  logic [1:0]  ev_abandon;
  logic [1:0]  ev_capacity;
  logic [1:0]  ev_capacity_block;
  logic [1:0]  ev_capacity_conv;
  logic [1:0]  ev_block_done;
  logic [1:0][23:0] int_stalls;
  logic [1:0][23:0] int_reads;
  logic [15:0] frame_cells;
  logic [15:0] frame_symbols;

  tdi_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .cell_rst_n (cell_rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .pprot      (pprot),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .req        (req),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .req_strb   (req_strb),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_slverr (ack_slverr),
    .irq_cell   (irq_level)
  );

  tdi_regs #(
    .ROWS (ROWS)
  ) u_regs (
    .clk            (cell_clk),
    .rst_n          (cell_rst_sync_n),
    .req            (req),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .req_strb       (req_strb),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_slverr     (ack_slverr),
    .irq_level      (irq_level),
    .sched_write    (sched_write),
    .sched_index    (sched_index),
    .sched_wdata    (sched_wdata),
    .sched_strb     (sched_strb),
    .commit_set     (commit_set),
    .commit_cancel  (commit_cancel),
    .sched_rdata    (sched_rdata),
    .commit_pending (commit_pending),
    .ev_swap        (ev_swap),
    .ev_no_commit   (ev_no_commit),
    .p0_mode        (p0_mode),
    .p0_rows        (p0_rows),
    .p0_cols        (p0_cols),
    .p0_unit        (p0_unit),
    .p1_mode        (p1_mode),
    .p1_rows        (p1_rows),
    .p1_cols        (p1_cols),
    .p1_unit        (p1_unit),
    .split          (split),
    .pipe_clear     (pipe_clear),
    .ev_abandon     (ev_abandon),
    .ev_capacity    (ev_capacity),
    .ev_block_done  (ev_block_done),
    .p0_int_stalls  (int_stalls[0]),
    .p0_int_reads   (int_reads[0]),
    .p1_int_stalls  (int_stalls[1]),
    .p1_int_reads   (int_reads[1]),
    .frame_cells    (frame_cells),
    .frame_symbols  (frame_symbols)
  );

  assign ev_capacity = ev_capacity_block | ev_capacity_conv;

  tdi_schedule u_schedule (
    .clk            (cell_clk),
    .rst_n          (cell_rst_sync_n),
    .sched_write    (sched_write),
    .sched_index    (sched_index),
    .sched_wdata    (sched_wdata),
    .sched_strb     (sched_strb),
    .commit_set     (commit_set),
    .commit_cancel  (commit_cancel),
    .sched_rdata    (sched_rdata),
    .commit_pending (commit_pending),
    .ev_swap        (ev_swap),
    .ev_no_commit   (ev_no_commit),
    .swap_request   (swap_request),
    .act_index      (act_index),
    .act_entry      (act_entry),
    .act_frame_ctrl (act_frame_ctrl)
  );

  // ---------------------------------------------------------------------------
  // Demapper and compressor
  // ---------------------------------------------------------------------------

  logic        w_run;
  logic [5:0]  w_free;

  logic        dm_valid;
  logic        dm_ready;
  logic        dm_pipe;
  logic [11:0] dm_i;
  logic [11:0] dm_q;
  logic [7:0]  dm_csi;
  logic        dm_first;
  logic        dm_block_start;
  logic        dm_load_branch;
  logic [6:0]  dm_start_branch;

  logic        cw_valid;
  logic        cw_ready;
  logic        cw_pipe;
  logic [15:0] cw_code;
  logic        cw_first;
  logic        cw_block_start;
  logic        cw_load_branch;
  logic [6:0]  cw_start_branch;

  tdi_demapper u_demapper (
    .clk             (cell_clk),
    .rst_n           (cell_rst_sync_n),
    .run             (w_run),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .in_csi          (in_csi),
    .in_sym_start    (in_sym_start),
    .in_frame_start  (in_frame_start),
    .in_ready        (in_ready),
    .swap_request    (swap_request),
    .act_index       (act_index),
    .act_entry       (act_entry),
    .act_frame_ctrl  (act_frame_ctrl),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_pipe         (dm_pipe),
    .dm_i            (dm_i),
    .dm_q            (dm_q),
    .dm_csi          (dm_csi),
    .dm_first        (dm_first),
    .dm_block_start  (dm_block_start),
    .dm_load_branch  (dm_load_branch),
    .dm_start_branch (dm_start_branch),
    .frame_cells     (frame_cells),
    .frame_symbols   (frame_symbols)
  );

  tdi_compressor u_compressor (
    .clk             (cell_clk),
    .rst_n           (cell_rst_sync_n),
    .dm_valid        (dm_valid),
    .dm_ready        (dm_ready),
    .dm_pipe         (dm_pipe),
    .dm_i            (dm_i),
    .dm_q            (dm_q),
    .dm_csi          (dm_csi),
    .dm_first        (dm_first),
    .dm_block_start  (dm_block_start),
    .dm_load_branch  (dm_load_branch),
    .dm_start_branch (dm_start_branch),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_pipe         (cw_pipe),
    .cw_code         (cw_code),
    .cw_first        (cw_first),
    .cw_block_start  (cw_block_start),
    .cw_load_branch  (cw_load_branch),
    .cw_start_branch (cw_start_branch)
  );

  // ---------------------------------------------------------------------------
  // Issue stage, address stage and writer
  // ---------------------------------------------------------------------------

  logic [1:0][1:0]  mode;
  logic [1:0][7:0]  rows;
  logic [1:0][8:0]  cols;
  logic [1:0][7:0]  unit;

  assign mode = {p1_mode, p0_mode};
  assign rows = {p1_rows, p0_rows};
  assign cols = {p1_cols, p0_cols};
  assign unit = {p1_unit, p0_unit};

  logic [1:0]       write_ok;
  logic [1:0]       block_last;
  logic [1:0]       block_stop;
  logic [1:0][8:0]  buffer_words;
  logic [1:0]       write_busy;
  logic             gr_cell;
  logic             gr_pipe;
  logic             gr_flagged;
  logic [15:0]      gr_code;
  logic [1:0]       rd_active;
  logic [1:0]       rd_buffer;
  logic [1:0][6:0]  rd_row;
  logic [1:0][8:0]  rd_col;
  logic             ring_valid;
  logic             ring_pipe;
  logic [2:0]       ring_bank;
  logic [8:0]       ring_addr;
  logic             ring_merge;
  logic [15:0]      ring_code;
  logic             merge_take;
  logic [1:0]       merge_age;

  logic [1:0][6:0]  rt_rd_index;
  logic [1:0][10:0] rt_rd_entry;
  logic [1:0]       rt_wr_en;
  logic [6:0]       rt_wr_index;
  logic [10:0]      rt_wr_entry;

  logic [7:0]       rd_en;
  logic [8:0]       rd_addr;
  logic [7:0]       mg_en;
  logic [8:0]       mg_addr;
  logic [7:0]       wr_en;
  logic [8:0]       wr_addr;
  logic [31:0]      wr_data;
  logic [7:0][31:0] cap_data;

  logic             tag_valid;
  logic             tag_pipe;
  logic [2:0]       tag_bank;
  logic             tag_half;
  logic             tag_bypass;
  logic             tag_block_start;
  logic [15:0]      tag_code;
  logic             mux_busy;
  logic             mux_valid;
  logic             mux_pipe;
  logic             mux_block_start;
  logic [15:0]      mux_code;
  logic             dec_valid;
  logic [25:0]      dec_data;

  tdi_reader u_reader (
    .clk             (cell_clk),
    .rst_n           (cell_rst_sync_n),
    .mode            (mode),
    .rows            (rows),
    .cols            (cols),
    .unit            (unit),
    .split           (split),
    .pipe_clear      (pipe_clear),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_pipe         (cw_pipe),
    .cw_code         (cw_code),
    .cw_first        (cw_first),
    .cw_block_start  (cw_block_start),
    .cw_load_branch  (cw_load_branch),
    .cw_start_branch (cw_start_branch),
    .write_ok        (write_ok),
    .block_last      (block_last),
    .block_stop      (block_stop),
    .buffer_words    (buffer_words),
    .write_busy      (write_busy),
    .gr_cell         (gr_cell),
    .gr_pipe         (gr_pipe),
    .gr_flagged      (gr_flagged),
    .gr_code         (gr_code),
    .rd_active       (rd_active),
    .rd_buffer       (rd_buffer),
    .rd_row          (rd_row),
    .rd_col          (rd_col),
    .ring_valid      (ring_valid),
    .ring_pipe       (ring_pipe),
    .ring_bank       (ring_bank),
    .ring_addr       (ring_addr),
    .ring_merge      (ring_merge),
    .ring_code       (ring_code),
    .merge_take      (merge_take),
    .merge_age       (merge_age),
    .rt_rd_index     (rt_rd_index),
    .rt_rd_entry     (rt_rd_entry),
    .rt_wr_en        (rt_wr_en),
    .rt_wr_index     (rt_wr_index),
    .rt_wr_entry     (rt_wr_entry),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .tag_valid       (tag_valid),
    .tag_pipe        (tag_pipe),
    .tag_bank        (tag_bank),
    .tag_half        (tag_half),
    .tag_bypass      (tag_bypass),
    .tag_block_start (tag_block_start),
    .tag_code        (tag_code),
    .mux_busy        (mux_busy),
    .mux_valid       (mux_valid),
    .dec_valid       (dec_valid),
    .w_run           (w_run),
    .w_free          (w_free),
    .ev_capacity     (ev_capacity_conv),
    .ev_block_done   (ev_block_done),
    .int_stalls      (int_stalls),
    .int_reads       (int_reads)
  );

  tdi_writer u_writer (
    .clk          (cell_clk),
    .rst_n        (cell_rst_sync_n),
    .mode         (mode),
    .rows         (rows),
    .cols         (cols),
    .split        (split),
    .pipe_clear   (pipe_clear),
    .gr_cell      (gr_cell),
    .gr_pipe      (gr_pipe),
    .gr_flagged   (gr_flagged),
    .gr_code      (gr_code),
    .rd_active    (rd_active),
    .rd_buffer    (rd_buffer),
    .rd_row       (rd_row),
    .rd_col       (rd_col),
    .ring_valid   (ring_valid),
    .ring_pipe    (ring_pipe),
    .ring_bank    (ring_bank),
    .ring_addr    (ring_addr),
    .ring_merge   (ring_merge),
    .ring_code    (ring_code),
    .merge_take   (merge_take),
    .merge_age    (merge_age),
    .cap_data     (cap_data),
    .write_ok     (write_ok),
    .block_last   (block_last),
    .block_stop   (block_stop),
    .buffer_words (buffer_words),
    .busy         (write_busy),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .mg_en        (mg_en),
    .mg_addr      (mg_addr),
    .ev_abandon   (ev_abandon),
    .ev_capacity  (ev_capacity_block)
  );

  tdi_row_table #(
    .ROWS (ROWS)
  ) u_row_table0 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .scan_en  (scan_en),
    .clear    (pipe_clear[0]),
    .rd_index (rt_rd_index[0]),
    .rd_entry (rt_rd_entry[0]),
    .wr_en    (rt_wr_en[0]),
    .wr_index (rt_wr_index),
    .wr_entry (rt_wr_entry)
  );

  tdi_row_table #(
    .ROWS (ROWS)
  ) u_row_table1 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .scan_en  (scan_en),
    .clear    (pipe_clear[1]),
    .rd_index (rt_rd_index[1]),
    .rd_entry (rt_rd_entry[1]),
    .wr_en    (rt_wr_en[1]),
    .wr_index (rt_wr_index),
    .wr_entry (rt_wr_entry)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // The issue stage never serves a merge in the bank of that cycle's read
  logic [7:0]      bank_rd_en;
  logic [7:0][8:0] bank_rd_addr;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_rd_en[b]   = rd_en[b] || mg_en[b];
      bank_rd_addr[b] = rd_en[b] ? rd_addr : mg_addr;
    end
  end

  tdi_bank u_bank0 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[0]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[0]),
    .rd_addr  (bank_rd_addr[0]),
    .cap_data (cap_data[0])
  );

  tdi_bank u_bank1 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[1]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[1]),
    .rd_addr  (bank_rd_addr[1]),
    .cap_data (cap_data[1])
  );

  tdi_bank u_bank2 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[2]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[2]),
    .rd_addr  (bank_rd_addr[2]),
    .cap_data (cap_data[2])
  );

  tdi_bank u_bank3 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[3]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[3]),
    .rd_addr  (bank_rd_addr[3]),
    .cap_data (cap_data[3])
  );

  tdi_bank u_bank4 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[4]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[4]),
    .rd_addr  (bank_rd_addr[4]),
    .cap_data (cap_data[4])
  );

  tdi_bank u_bank5 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[5]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[5]),
    .rd_addr  (bank_rd_addr[5]),
    .cap_data (cap_data[5])
  );

  tdi_bank u_bank6 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[6]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[6]),
    .rd_addr  (bank_rd_addr[6]),
    .cap_data (cap_data[6])
  );

  tdi_bank u_bank7 (
    .clk      (cell_clk),
    .rst_n    (cell_rst_sync_n),
    .wr_en    (wr_en[7]),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_en    (bank_rd_en[7]),
    .rd_addr  (bank_rd_addr[7]),
    .cap_data (cap_data[7])
  );

  // ---------------------------------------------------------------------------
  // Read mux, decompressor and output FIFO
  // ---------------------------------------------------------------------------

  tdi_read_mux u_read_mux (
    .clk             (cell_clk),
    .rst_n           (cell_rst_sync_n),
    .tag_valid       (tag_valid),
    .tag_pipe        (tag_pipe),
    .tag_bank        (tag_bank),
    .tag_half        (tag_half),
    .tag_bypass      (tag_bypass),
    .tag_block_start (tag_block_start),
    .tag_code        (tag_code),
    .cap_data        (cap_data),
    .mux_valid       (mux_valid),
    .mux_pipe        (mux_pipe),
    .mux_block_start (mux_block_start),
    .mux_code        (mux_code),
    .mux_busy        (mux_busy)
  );

  tdi_decompressor u_decompressor (
    .clk             (cell_clk),
    .rst_n           (cell_rst_sync_n),
    .mux_valid       (mux_valid),
    .mux_pipe        (mux_pipe),
    .mux_block_start (mux_block_start),
    .mux_code        (mux_code),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data)
  );

  logic [25:0] out_data;

  tdi_async_fifo u_fifo (
    .wclk    (cell_clk),
    .wrst_n  (cell_rst_sync_n),
    .w_valid (dec_valid),
    .w_data  (dec_data),
    .w_free  (w_free),
    .w_run   (w_run),
    .rclk    (fec_clk),
    .rrst_n  (fec_rst_sync_n),
    .r_ready (out_ready),
    .r_valid (out_valid),
    .r_data  (out_data)
  );

  assign out_pipe        = out_data[25];
  assign out_block_start = out_data[24];
  assign out_i           = out_data[23:12];
  assign out_q           = out_data[11:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  a_merge_bank_free: assert property (@(posedge cell_clk)
    !cell_rst_sync_n || (rd_en & mg_en) == 8'd0)
    else $error("merge read and read in one bank");
  // verilator lint_on SYNCASYNCNET

endmodule
