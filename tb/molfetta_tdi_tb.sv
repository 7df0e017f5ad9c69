`timescale 1ns / 1ps
// =============================================================================
// molfetta_tdi_tb.sv
// Self-checking top-level testbench of Molfetta-TDI
// =============================================================================

module molfetta_tdi_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_PARAM       = 12'h004;
  localparam logic [11:0] ADDR_SPLIT       = 12'h030;
  localparam logic [11:0] ADDR_MERGE_LAG   = 12'h034;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_IRQ_EN      = 12'h044;
  localparam logic [11:0] ADDR_COMMIT      = 12'h048;
  localparam logic [11:0] ADDR_FRAME_CTRL  = 12'h04C;
  localparam logic [11:0] ADDR_FRAME_CELLS = 12'h060;
  localparam logic [11:0] ADDR_FRAME_SYMS  = 12'h064;
  localparam logic [11:0] ADDR_SCHED       = 12'h100;

  localparam logic [31:0] ID_VALUE         = 32'h4D54_4401;
  localparam logic [31:0] FRAME_CTRL_MASK  = 32'h007F_7F0F;
  localparam logic [31:0] SCHED_MASK       = 32'h7FFF_FFFF;

  localparam int MODE_OFF   = 0;
  localparam int MODE_BLOCK = 1;
  localparam int MODE_CONV  = 2;

  localparam int ST_NO_COMMIT  = 0;
  localparam int ST_SWAP       = 1;
  localparam int ST_ABANDON    = 2;
  localparam int ST_CAPACITY   = 4;
  localparam int ST_BLOCK_DONE = 6;

  localparam int  FIFO_DEPTH     = 32;
  localparam int  WORDS          = 512;
  localparam real CELL_EVENT_NS  = 400.0;
  localparam int  FLUSH_GAP      = 40;
  localparam int  OLD_OUTPUTS    = 6;
  localparam int  STALL_LIMIT    = 62500;

  function automatic logic [11:0] addr_mode(int p);   return p ? 12'h020 : 12'h010; endfunction
  function automatic logic [11:0] addr_rows(int p);   return p ? 12'h024 : 12'h014; endfunction
  function automatic logic [11:0] addr_cols(int p);   return p ? 12'h028 : 12'h018; endfunction
  function automatic logic [11:0] addr_unit(int p);   return p ? 12'h02C : 12'h01C; endfunction
  function automatic logic [11:0] addr_stalls(int p); return p ? 12'h058 : 12'h050; endfunction
  function automatic logic [11:0] addr_reads(int p);  return p ? 12'h05C : 12'h054; endfunction

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        cell_clk;
  logic        cell_rst_n;
  logic        fec_clk;
  logic        fec_rst_n;
  logic        pclk;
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

  // ===========================================================================
  // Run control
  // ===========================================================================
  string       test_name;
  int unsigned seed;
  real         cell_period;
  real         fec_period;
  real         pclk_period;
  int          errors;
  int          rows_param;
  logic [31:0] param_value;
  bit          run_done;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %s in %s: %s", now_ns(), test_name, message);
    if (errors >= 25) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] %s: %s", now_ns(), test_name, message);
  endfunction

  function automatic int rnd(int range);
    if (range <= 1) return 0;
    return int'($urandom % range);
  endfunction

  function automatic int rrange(int low, int high);
    return low + rnd(high - low + 1);
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // ===========================================================================
  // Cell code
  // ===========================================================================
  function automatic logic [15:0] compress(logic [11:0] i, logic [11:0] q, logic [7:0] csi);
    int scaled_i;
    int scaled_q;
    int part_i;
    int part_q;
    int e;
    scaled_i = (int'($signed(i)) * int'(csi)) >>> 8;
    scaled_q = (int'($signed(q)) * int'(csi)) >>> 8;
    for (e = 0; e < 4; e++) begin
      part_i = scaled_i >>> (2 * e);
      part_q = scaled_q >>> (2 * e);
      if (part_i >= -64 && part_i <= 63 && part_q >= -64 && part_q <= 63) break;
    end
    return {2'(e), 7'(part_i), 7'(part_q)};
  endfunction

  function automatic logic [11:0] expand(logic [15:0] code, bit upper);
    logic [6:0] mantissa;
    int         value;
    mantissa = upper ? code[13:7] : code[6:0];
    value    = int'($signed(mantissa)) <<< (2 * int'(code[15:14]));
    return 12'(value);
  endfunction

  // Spot values of the cell code, checked before any run
  task automatic check_cell_code();
    logic [15:0] code;
    code = compress(12'sd2047, -12'sd2048, 8'd255);
    if (code !== {2'd3, 7'(31), 7'(-32)}) fail($sformatf("cell code self-check 1 gave %h", code));
    code = compress(12'sd100, -12'sd3, 8'd128);
    if (code !== {2'd0, 7'(50), 7'(-2)}) fail($sformatf("cell code self-check 2 gave %h", code));
    code = compress(12'sd1100, 12'sd0, 8'd128);
    if (code !== {2'd2, 7'(34), 7'(0)}) fail($sformatf("cell code self-check 3 gave %h", code));
    code = compress(12'sd130, 12'sd1, 8'd255);
    if (code !== {2'd1, 7'(32), 7'(0)}) fail($sformatf("cell code self-check 4 gave %h", code));
    if (expand({2'd3, 7'(-32), 7'(5)}, 1) !== 12'(-2048)) fail("cell expand self-check 1");
    if (expand({2'd2, 7'(-32), 7'(5)}, 0) !== 12'd80) fail("cell expand self-check 2");
  endtask

  // ===========================================================================
  // Reference state
  // ===========================================================================
  typedef struct {
    logic [11:0] i;
    logic [11:0] q;
    logic [7:0]  csi;
    bit          symbol;
    bit          frame;
    int          gap;
    int          tag;
    int          position;
  } cell_t;

  typedef struct {
    logic [15:0] code;
    int          tag;
    int          position;
  } stored_t;

  typedef struct {
    logic [11:0] i;
    logic [11:0] q;
    bit          block_start;
    bit          block_end;
    int          serial;
  } expected_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          cycles;
    realtime     start;
    realtime     finish;
  } apb_result_t;

  // Register mirror
  int          mirror_mode [2];
  int          mirror_rows [2];
  int          mirror_cols [2];
  int          mirror_unit [2];
  int          mirror_split;
  int          mirror_lag;
  logic [7:0]  mirror_irq_enable;
  logic [31:0] mirror_frame_control;
  logic [31:0] mirror_schedule [32];
  bit          commit_pending;
  logic [31:0] pending_schedule [32];
  logic [31:0] pending_frame_control;
  realtime     irq_enable_changed;

  // Status bits
  bit          status_value [8];
  bit          status_known [8];
  realtime     status_settle [8];
  int          block_done_pending [2];
  bit          block_done_cleared [2];

  // Demapper
  logic [31:0] active_schedule [32];
  logic [31:0] active_frame_control;
  bit          framed;
  int          cell_index;
  int          schedule_entry;
  int          frame_cell_count;
  int          frame_symbol_count;
  int          last_frame_cells;
  int          last_frame_symbols;
  bit          frame_counts_known;
  bit          first_of_frame [2];
  int          frames_accepted;
  int          frame_first_cell;
  int          frames_pushed;
  realtime     last_frame_time;
  int          cells_accepted;
  int          kept_cells [2];

  // Pipes
  bit          started [2];
  bit          capacity_stop [2];
  int          block_fill [2];
  stored_t     block_cells [2][$];
  int          branch [2];
  bit          branch_reached [2][256];
  stored_t     ring [2][256][$];
  int          interval_all [2];
  int          interval_primed [2];
  int          closed_all [2];
  int          closed_primed [2];
  int          intervals_closed [2];
  int          blocks_emitted [2];
  bit          check_tags [2];
  bit          conv_seen;

  // Output stream
  expected_t   stream [4][$];
  bit          old_stream;
  int          old_outputs;
  bit          resync [2];
  expected_t   resync_buffer [2][$];
  int          resync_dropped;
  int          serial [2];
  int          outputs [2];
  realtime     last_output_time;
  bit          in_block [2];
  int          interleaved_cells;

  // Traffic
  cell_t       tx_queue [$];
  cell_t       current_cell;
  bit          have_cell;
  int          gap_left;
  int          withdraw_percent;
  int          withdrawn_cells;
  int          input_stall_cycles;
  bit          count_stalls;
  int          csi_low;
  int          shift_max;
  int          ready_mode;
  int          ready_low_percent;
  int          ready_period;
  int          ready_phase;
  bit          count_slots;
  int          ready_slots;
  int          missed_slots;
  logic [31:0] plan [$];

  // Resets
  int          cell_reset_asserts;
  int          cell_reset_releases;
  int          fec_reset_asserts;
  realtime     cell_release_time;
  bit          check_ready_rise;
  int          cell_cycles;
  int          first_ready_cycle;

  // APB
  bit          apb_busy;
  bit          apb_timeout_stretch;

  // Reader figures
  int          worst_stall_ppm;
  int          interval_reports;
  bit          limit_check;
  int          intervals_over;
  int          reported_stalls [2];
  int          reported_reads [2];

  // ===========================================================================
  // Status model
  // ===========================================================================
  // A bit is compared only when the model knows it and its last event has
  // settled before the read started, because events cross from the cell
  // pipeline with a latency that the bench does not model.
  function automatic void status_event(int bit_index, real latency);
    status_value[bit_index]  = 1'b1;
    status_known[bit_index]  = 1'b1;
    status_settle[bit_index] = $realtime + latency;
  endfunction

  function automatic void status_clear(int bit_index, realtime window_start);
    if (status_settle[bit_index] >= window_start ||
        (bit_index >= ST_BLOCK_DONE && block_done_pending[bit_index - ST_BLOCK_DONE] > 0)) begin
      status_known[bit_index] = 1'b0;
      if (bit_index >= ST_BLOCK_DONE) block_done_cleared[bit_index - ST_BLOCK_DONE] = 1'b1;
    end else begin
      status_value[bit_index] = 1'b0;
      status_known[bit_index] = 1'b1;
    end
  endfunction

  function automatic void status_reset();
    for (int b = 0; b < 8; b++) begin
      status_value[b]  = 1'b0;
      status_known[b]  = 1'b1;
      status_settle[b] = 0;
    end
    block_done_pending = '{0, 0};
    block_done_cleared = '{1'b0, 1'b0};
  endfunction

  // ===========================================================================
  // Capacity
  // ===========================================================================
  function automatic int range_words(int p);
    return p ? WORDS - mirror_split : mirror_split;
  endfunction

  function automatic int block_need(int rows, int cols);
    return 2 * ceil_div(rows, 8) * ceil_div(cols, 2);
  endfunction

  function automatic int ring_words(int rows, int unit, int r);
    return ceil_div((rows - 1 - r) * unit + 2, 2);
  endfunction

  // Words of bank (r mod 8) up to and including the ring of branch r
  function automatic int ring_end(int rows, int unit, int r);
    int total = 0;
    for (int other = r % 8; other <= r; other += 8) total += ring_words(rows, unit, other);
    return total;
  endfunction

  function automatic int conv_need(int rows, int unit);
    int most = 0;
    for (int r = 0; r < rows - 1; r++)
      if (ring_end(rows, unit, r) > most) most = ring_end(rows, unit, r);
    return most;
  endfunction

  // ===========================================================================
  // Pipe model
  // ===========================================================================
  function automatic void pipe_clear(int p);
    started[p]          = 1'b0;
    capacity_stop[p]    = 1'b0;
    block_fill[p]       = 0;
    block_cells[p].delete();
    branch[p]           = 0;
    interval_all[p]     = 0;
    interval_primed[p]  = 0;
    for (int r = 0; r < 256; r++) begin
      branch_reached[p][r] = 1'b0;
      ring[p][r].delete();
    end
  endfunction

  function automatic void set_mode(int p, int mode);
    if (mode == mirror_mode[p]) return;
    pipe_clear(p);
    mirror_mode[p] = mode;
    if (mode == MODE_CONV) conv_seen = 1'b1;
    if (mode == MODE_BLOCK && block_need(mirror_rows[p], mirror_cols[p]) > range_words(p)) begin
      capacity_stop[p] = 1'b1;
      status_event(ST_CAPACITY + p, 0);
    end
  endfunction

  function automatic void push_expected(int p, logic [15:0] code, bit first, bit last);
    expected_t item;
    item.i           = expand(code, 1'b1);
    item.q           = expand(code, 1'b0);
    item.block_start = first;
    item.block_end   = last;
    item.serial      = serial[p];
    serial[p]++;
    stream[p].push_back(item);
  endfunction

  function automatic void emit_block(int p);
    int rows = mirror_rows[p];
    int cols = mirror_cols[p];
    for (int c = 0; c < cols; c++)
      for (int r = 0; r < rows; r++)
        push_expected(p, block_cells[p][r * cols + c].code, c == 0 && r == 0,
                      c == cols - 1 && r == rows - 1);
    blocks_emitted[p]++;
    block_done_pending[p]++;
    status_known[ST_BLOCK_DONE + p] = 1'b0;
  endfunction

  function automatic void block_cell(int p, stored_t item, bit block_flag);
    if (capacity_stop[p]) return;
    if (block_flag) begin
      if (started[p] && block_fill[p] != 0) status_event(ST_ABANDON + p, CELL_EVENT_NS);
      started[p]    = 1'b1;
      block_fill[p] = 0;
      block_cells[p].delete();
    end
    if (!started[p]) return;
    block_cells[p].push_back(item);
    block_fill[p]++;
    if (block_fill[p] == mirror_rows[p] * mirror_cols[p]) begin
      emit_block(p);
      block_fill[p] = 0;
      block_cells[p].delete();
    end
  endfunction

  function automatic void deliver(int p, stored_t item, int position);
    int rows = mirror_rows[p];
    int origin;
    if (check_tags[p]) begin
      origin = position - rows * (rows - 1) * mirror_unit[p];
      if (origin < 0) origin = -1;
      if (item.tag != origin)
        fail($sformatf("reference self-check: pipe %0d delivered transmitter cell %0d at position %0d, expected %0d",
                       p, item.tag, position, origin));
    end
    push_expected(p, item.code, 1'b0, 1'b0);
  endfunction

  function automatic void conv_visit(int p, stored_t item);
    int rows  = mirror_rows[p];
    int r     = branch[p];
    int delay = (rows - 1 - r) * mirror_unit[p];
    if (r >= rows - 1) begin
      deliver(p, item, item.position);
    end else begin
      if (!branch_reached[p][r]) begin
        if (ring_end(rows, mirror_unit[p], r) > range_words(p)) begin
          capacity_stop[p] = 1'b1;
          status_event(ST_CAPACITY + p, CELL_EVENT_NS);
          return;
        end
        branch_reached[p][r] = 1'b1;
      end
      ring[p][r].push_back(item);
      interval_all[p]++;
      if (ring[p][r].size() > delay) begin
        deliver(p, ring[p][r].pop_front(), item.position);
        interval_primed[p]++;
      end
    end
    branch[p] = (r + 1) % rows;
  endfunction

  function automatic void conv_cell(int p, stored_t item, bit block_flag, bit load_flag, int start_branch);
    if (capacity_stop[p]) return;
    if (block_flag && !started[p]) begin
      started[p]         = 1'b1;
      branch[p]          = load_flag ? start_branch : 0;
      interval_all[p]    = 0;
      interval_primed[p] = 0;
    end else if (block_flag) begin
      closed_all[p]      = interval_all[p];
      closed_primed[p]   = interval_primed[p];
      intervals_closed[p]++;
      interval_all[p]    = 0;
      interval_primed[p] = 0;
      status_event(ST_BLOCK_DONE + p, CELL_EVENT_NS);
      if (load_flag) branch[p] = start_branch;
    end else if (load_flag && started[p]) begin
      branch[p] = start_branch;
    end
    if (!started[p]) return;
    conv_visit(p, item);
  endfunction

  // ===========================================================================
  // Demapper model
  // ===========================================================================
  function automatic void model_accept(cell_t offered);
    int          length;
    int          start;
    int          p;
    bit          keep;
    bit          first;
    stored_t     item;
    logic [31:0] control;

    cells_accepted++;
    if (offered.frame) begin
      if (framed) begin
        last_frame_cells   = frame_cell_count;
        last_frame_symbols = frame_symbol_count;
        frame_counts_known = 1'b1;
      end
      framed             = 1'b1;
      cell_index         = 0;
      schedule_entry     = 0;
      frame_cell_count   = 0;
      frame_symbol_count = 0;
      if (commit_pending) begin
        active_schedule      = pending_schedule;
        active_frame_control = pending_frame_control;
        commit_pending       = 1'b0;
        status_event(ST_SWAP, CELL_EVENT_NS);
      end else begin
        active_frame_control = 32'h0;
        status_event(ST_NO_COMMIT, CELL_EVENT_NS);
      end
      first_of_frame  = '{1'b1, 1'b1};
      frames_accepted++;
      frame_first_cell = cells_accepted;
      last_frame_time = $realtime;
    end else if (cell_index < 65535) begin
      cell_index++;
    end
    frame_cell_count++;
    if (offered.symbol) frame_symbol_count++;

    // Subslice lookup
    keep   = 1'b0;
    length = 0;
    start  = 0;
    p      = 0;
    while (schedule_entry < 32) begin
      length = int'(active_schedule[schedule_entry][29:16]);
      start  = int'(active_schedule[schedule_entry][15:0]);
      if (length == 0 || cell_index < start + length) break;
      schedule_entry++;
    end
    if (schedule_entry < 32 && length != 0 && cell_index >= start) begin
      keep = 1'b1;
      p    = int'(active_schedule[schedule_entry][30]);
    end
    if (!keep) return;

    // Pipe
    kept_cells[p]++;
    item.code      = compress(offered.i, offered.q, offered.csi);
    item.tag       = offered.tag;
    item.position  = offered.position;
    first          = first_of_frame[p];
    first_of_frame[p] = 1'b0;
    control        = active_frame_control;
    case (mirror_mode[p])
      MODE_BLOCK: block_cell(p, item, first && control[p]);
      MODE_CONV:  conv_cell(p, item, first && control[p], first && control[2 + p],
                            p ? int'(control[22:16]) : int'(control[14:8]));
      default: ;
    endcase
  endfunction

  function automatic void model_cell_reset();
    mirror_mode          = '{0, 0};
    mirror_rows          = '{8, 8};
    mirror_cols          = '{2, 2};
    mirror_unit          = '{1, 1};
    mirror_split         = 256;
    mirror_lag           = 1;
    mirror_irq_enable    = 8'h00;
    mirror_frame_control = 32'h0;
    commit_pending       = 1'b0;
    pending_frame_control = 32'h0;
    active_frame_control = 32'h0;
    for (int e = 0; e < 32; e++) begin
      mirror_schedule[e]  = 32'h0;
      pending_schedule[e] = 32'h0;
      active_schedule[e]  = 32'h0;
    end
    irq_enable_changed   = $realtime;
    framed               = 1'b0;
    cell_index           = 0;
    schedule_entry       = 0;
    frame_cell_count     = 0;
    frame_symbol_count   = 0;
    frame_counts_known   = 1'b0;
    first_of_frame       = '{1'b0, 1'b0};
    conv_seen            = 1'b0;
    pipe_clear(0);
    pipe_clear(1);
    status_reset();
  endfunction

  // ===========================================================================
  // Output matching
  // ===========================================================================
  function automatic bit same_cell(expected_t a, expected_t b);
    return a.i === b.i && a.q === b.q && a.block_start === b.block_start;
  endfunction

  function automatic void track_block(int p, expected_t item);
    if (in_block[1 - p]) interleaved_cells++;
    if (item.block_start) in_block[p] = 1'b1;
    if (item.block_end)   in_block[p] = 1'b0;
  endfunction

  function automatic void compare_next(int p, int queue, expected_t got);
    expected_t want;
    if (stream[queue].size() == 0) begin
      fail($sformatf("unexpected cell on pipe %0d: i %0d q %0d block_start %0b",
                     p, $signed(got.i), $signed(got.q), got.block_start));
      return;
    end
    want = stream[queue].pop_front();
    if (!same_cell(want, got))
      fail($sformatf("pipe %0d cell %0d: got i %0d q %0d block_start %0b, expected i %0d q %0d block_start %0b",
                     p, want.serial, $signed(got.i), $signed(got.q), got.block_start,
                     $signed(want.i), $signed(want.q), want.block_start));
    track_block(p, want);
  endfunction

  // After fec_rst_n the stream may skip the cells that the flush dropped.
  // Two outputs are matched together so that a chance match cannot align it.
  function automatic void align_stream(int p, int queue);
    int count = resync_buffer[p].size();
    int found = -1;
    for (int j = 0; j <= FLUSH_GAP && j + count <= stream[queue].size() && found < 0; j++) begin
      bit match = 1'b1;
      for (int k = 0; k < count; k++)
        if (!same_cell(stream[queue][j + k], resync_buffer[p][k])) match = 1'b0;
      if (match) found = j;
    end
    if (found < 0) begin
      fail($sformatf("pipe %0d: after fec_rst_n the output (i %0d q %0d) does not continue the expected stream (%0d cells pending)",
                     p, $signed(resync_buffer[p][0].i), $signed(resync_buffer[p][0].q), stream[queue].size()));
    end else begin
      for (int j = 0; j < found; j++) track_block(p, stream[queue].pop_front());
      resync_dropped += found;
      if (resync_dropped > FLUSH_GAP)
        fail($sformatf("fec_rst_n dropped %0d cells, more than the FIFO and read pipeline hold", resync_dropped));
      for (int k = 0; k < count; k++) track_block(p, stream[queue].pop_front());
      if (found > 0) note($sformatf("pipe %0d: %0d cells dropped by the fec_rst_n flush", p, found));
    end
    resync_buffer[p].delete();
    resync[p] = 1'b0;
  endfunction

  function automatic int current_queue(int p);
    return (old_stream && stream[2 + p].size() > 0) ? 2 + p : p;
  endfunction

  function automatic void resolve_resync(int p, bit quiet);
    int queue = current_queue(p);
    if (!resync[p]) return;
    if (resync_buffer[p].size() > 0) begin
      align_stream(p, queue);
    end else if (quiet && stream[queue].size() + resync_dropped <= FLUSH_GAP) begin
      resync_dropped += stream[queue].size();
      if (stream[queue].size() > 0)
        note($sformatf("pipe %0d: last %0d cells dropped by the fec_rst_n flush", p, stream[queue].size()));
      while (stream[queue].size() > 0) track_block(p, stream[queue].pop_front());
      resync[p] = 1'b0;
    end
  endfunction

  function automatic void output_cell(int p, logic [11:0] i, logic [11:0] q, logic block_start);
    expected_t got;
    int        queue;
    got.i           = i;
    got.q           = q;
    got.block_start = block_start;
    got.block_end   = 1'b0;
    got.serial      = -1;
    outputs[p]++;
    last_output_time = $realtime;
    queue = current_queue(p);
    if (queue >= 2) begin
      old_outputs++;
      if (old_outputs > OLD_OUTPUTS)
        fail($sformatf("%0d cells delivered after cell_rst_n, the FIFO was not flushed", old_outputs));
    end
    if (resync[p]) begin
      resync_buffer[p].push_back(got);
      if (resync_buffer[p].size() >= 2) align_stream(p, queue);
      return;
    end
    compare_next(p, queue, got);
  endfunction

  function automatic void discard_old_stream();
    for (int p = 0; p < 2; p++) begin
      if (resync[p] && resync_buffer[p].size() > 0) align_stream(p, 2 + p);
      stream[2 + p].delete();
      resync[p] = 1'b0;
      resync_buffer[p].delete();
      in_block[p] = 1'b0;
    end
    old_stream = 1'b0;
  endfunction

  // ===========================================================================
  // Reset hooks
  // ===========================================================================
  function automatic void drive_cell_reset(bit level);
    if (!level && cell_rst_n !== 1'b0) begin
      cell_rst_n = 1'b0;
      cell_reset_asserts++;
      for (int p = 0; p < 2; p++) begin
        while (stream[p].size() > 0) stream[2 + p].push_back(stream[p].pop_front());
      end
      old_stream  = 1'b1;
      old_outputs = 0;
      model_cell_reset();
    end else if (level && cell_rst_n !== 1'b1) begin
      cell_rst_n = 1'b1;
      cell_reset_releases++;
      cell_release_time = $realtime;
    end
  endfunction

  function automatic void drive_fec_reset(bit level);
    if (!level && fec_rst_n !== 1'b0) begin
      fec_rst_n = 1'b0;
      fec_reset_asserts++;
      for (int p = 0; p < 2; p++) begin
        if (resync[p] && resync_buffer[p].size() > 0) align_stream(p, current_queue(p));
        resync[p] = 1'b1;
      end
      resync_dropped = 0;
    end else if (level) begin
      fec_rst_n = 1'b1;
    end
  endfunction

  function automatic void drive_apb_reset(bit level);
    presetn = level;
  endfunction

  // ===========================================================================
  // Register model
  // ===========================================================================
  realtime write_window_start;

  // Expected pslverr of a write (2 when either outcome is legal), and its
  // effect on the mirror when apply is set
  function automatic int register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit apply);
    logic [31:0] mask;
    logic [31:0] merged;
    logic [11:0] word;
    int          p;
    int          value;
    bit          locked;

    mask   = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    word   = {address[11:2], 2'b00};
    p      = int'(word[5]);
    locked = mirror_mode[0] != MODE_OFF || mirror_mode[1] != MODE_OFF;

    if (word >= ADDR_SCHED && word < ADDR_SCHED + 12'd128) begin
      if (commit_pending) return 1;
      if (apply)
        mirror_schedule[word[6:2]] = ((mirror_schedule[word[6:2]] & ~mask) | (data & mask)) & SCHED_MASK;
      return 0;
    end

    case (word)
      ADDR_ID, ADDR_PARAM, 12'h050, 12'h054, 12'h058, 12'h05C, ADDR_FRAME_CELLS, ADDR_FRAME_SYMS:
        return 2;

      12'h010, 12'h020: begin
        merged = (32'(mirror_mode[p]) & ~mask) | (data & mask);
        value  = int'(merged[1:0]);
        if (value == 3) return 1;
        if (apply) set_mode(p, value);
        return 0;
      end

      12'h014, 12'h024: begin
        merged = (32'(mirror_rows[p]) & ~mask) | (data & mask);
        value  = int'(merged[7:0]);
        if (mirror_mode[p] != MODE_OFF || value < 8 || value > rows_param) return 1;
        if (apply) mirror_rows[p] = value;
        return 0;
      end

      12'h018, 12'h028: begin
        merged = (32'(mirror_cols[p]) & ~mask) | (data & mask);
        value  = int'(merged[8:0]);
        if (mirror_mode[p] != MODE_OFF || value < 2) return 1;
        if (apply) mirror_cols[p] = value;
        return 0;
      end

      12'h01C, 12'h02C: begin
        merged = (32'(mirror_unit[p]) & ~mask) | (data & mask);
        value  = int'(merged[7:0]);
        if (mirror_mode[p] != MODE_OFF || value < 1) return 1;
        if (apply) mirror_unit[p] = value;
        return 0;
      end

      ADDR_SPLIT: begin
        merged = (32'(mirror_split) & ~mask) | (data & mask);
        value  = int'(merged[9:0]);
        if (locked || value > WORDS) return 1;
        if (apply) mirror_split = value;
        return 0;
      end

      ADDR_MERGE_LAG: begin
        merged = (32'(mirror_lag) & ~mask) | (data & mask);
        value  = int'(merged[2:0]);
        if (locked || value < 1 || value > 4) return 1;
        if (apply) mirror_lag = value;
        return 0;
      end

      ADDR_STATUS: begin
        if (apply)
          for (int b = 0; b < 8; b++)
            if (data[b] && strobe[0]) status_clear(b, write_window_start);
        return 0;
      end

      ADDR_IRQ_EN: begin
        merged = (32'(mirror_irq_enable) & ~mask) | (data & mask);
        if (apply) begin
          mirror_irq_enable  = merged[7:0];
          irq_enable_changed = $realtime;
        end
        return 0;
      end

      ADDR_COMMIT: begin
        if (apply && strobe[0] && data[1]) begin
          commit_pending = 1'b0;
        end else if (apply && strobe[0] && data[0] && !commit_pending) begin
          commit_pending        = 1'b1;
          pending_schedule      = mirror_schedule;
          pending_frame_control = mirror_frame_control;
        end
        return 0;
      end

      ADDR_FRAME_CTRL: begin
        if (commit_pending) return 1;
        merged = ((mirror_frame_control & ~mask) | (data & mask)) & FRAME_CTRL_MASK;
        if (apply) mirror_frame_control = merged;
        if (int'(merged[14:8]) >= mirror_rows[0] || int'(merged[22:16]) >= mirror_rows[1]) return 2;
        return 0;
      end

      default:
        return 1;
    endcase
  endfunction

  function automatic void check_read(logic [11:0] address, apb_result_t result);
    logic [11:0] word;
    logic [31:0] want;
    bit          known;
    bit          listed;
    int          p;

    word   = {address[11:2], 2'b00};
    p      = int'(word[5]);
    known  = 1'b1;
    listed = 1'b1;
    want   = 32'h0;

    if (word >= ADDR_SCHED && word < ADDR_SCHED + 12'd128) begin
      want = mirror_schedule[word[6:2]];
    end else begin
      case (word)
        ADDR_ID:          want = ID_VALUE;
        ADDR_PARAM:       want = param_value;
        12'h010, 12'h020: want = 32'(mirror_mode[p]);
        12'h014, 12'h024: want = 32'(mirror_rows[p]);
        12'h018, 12'h028: want = 32'(mirror_cols[p]);
        12'h01C, 12'h02C: want = 32'(mirror_unit[p]);
        ADDR_SPLIT:       want = 32'(mirror_split);
        ADDR_MERGE_LAG:   want = 32'(mirror_lag);
        ADDR_IRQ_EN:      want = 32'(mirror_irq_enable);
        ADDR_FRAME_CTRL:  want = mirror_frame_control;
        ADDR_COMMIT: begin
          want  = 32'(commit_pending);
          known = last_frame_time < result.start - CELL_EVENT_NS;
        end
        ADDR_FRAME_CELLS, ADDR_FRAME_SYMS: begin
          want  = 32'(word == ADDR_FRAME_CELLS ? last_frame_cells : last_frame_symbols);
          known = frame_counts_known && last_frame_time < result.start - CELL_EVENT_NS;
        end
        ADDR_STATUS: begin
          known = 1'b0;
          if (result.data[31:8] !== 24'h0) fail($sformatf("STATUS reads %h, bits 31:8 set", result.data));
          for (int b = 0; b < 8; b++)
            if (status_known[b] && status_settle[b] < result.start && result.data[b] !== status_value[b])
              fail($sformatf("STATUS bit %0d reads %0b, expected %0b (STATUS %h)",
                             b, result.data[b], status_value[b], result.data[7:0]));
        end
        12'h050, 12'h054, 12'h058, 12'h05C: begin
          known = 1'b0;
          if (result.data[31:24] !== 8'h0) fail($sformatf("counter %h reads %h, bits 31:24 set", word, result.data));
        end
        default: listed = 1'b0;
      endcase
    end

    if (!listed) begin
      if (!result.error) fail($sformatf("read of unlisted address %h completed without pslverr", address));
      if (result.data !== 32'h0) fail($sformatf("read of unlisted address %h returned %h", address, result.data));
      return;
    end
    if (result.error) begin
      fail($sformatf("read of %h completed with pslverr", address));
      return;
    end
    if (known && result.data !== want)
      fail($sformatf("register %h reads %h, expected %h", address, result.data, want));
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output apb_result_t result);
    int waited;
    result.data    = 32'h0;
    result.error   = 1'b0;
    result.aborted = 1'b0;
    result.cycles  = 0;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    while (!presetn) @(posedge pclk);

    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? data : $urandom;
    pstrb   <= write ? strobe : 4'h0;
    pprot   <= 3'(rnd(8));
    result.start = $realtime;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      penable <= 1'b1;
      result.cycles = 1;
      waited = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) break;
        result.cycles++;
        if (pready) break;
        waited = cell_rst_n ? waited + 1 : 0;
        if (waited > 64 && !apb_timeout_stretch) begin
          fail($sformatf("APB access to %h did not complete in 64 pclk cycles", address));
          break;
        end
      end
    end

    if (!presetn) begin
      result.aborted = 1'b1;
    end else begin
      result.data  = prdata;
      result.error = pslverr;
      if (pready && result.cycles < 5)
        fail($sformatf("APB access to %h completed in %0d pclk cycles with cell_rst_n %0b",
                       address, result.cycles, cell_rst_n));
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    result.finish = $realtime;
    apb_busy = 1'b0;
  endtask

  // Checked access, with the cell_clk reset rules
  task automatic serve_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output apb_result_t result);
    int expect_error;
    int asserts_before  = cell_reset_asserts;
    int releases_before = cell_reset_releases;
    bit low_at_start    = !cell_rst_n;
    bit asserted_during;
    bit released_during;

    apb_transfer(write, address, data, strobe, result);
    if (result.aborted) return;
    asserted_during = cell_reset_asserts != asserts_before;
    released_during = cell_reset_releases != releases_before;

    if (low_at_start && !released_during) begin
      if (!result.error)
        fail($sformatf("access to %h during cell_rst_n completed without pslverr", address));
      return;
    end
    if (asserted_during || released_during || low_at_start) begin
      if (write && !result.error && !asserted_during) begin
        write_window_start = result.start;
        void'(register_write(address, data, strobe, 1'b1));
      end
      return;
    end

    if (write) begin
      expect_error = register_write(address, data, strobe, 1'b0);
      if (expect_error != 2 && result.error != expect_error[0])
        fail($sformatf("write of %h to %h (strobe %b): pslverr %0b, expected %0b",
                       data, address, strobe, result.error, expect_error[0]));
      if (!result.error) begin
        write_window_start = result.start;
        void'(register_write(address, data, strobe, 1'b1));
      end
    end else begin
      check_read(address, result);
    end
  endtask

  // Every checked access goes through one server process, in request order.
  // This keeps the checking code out of each call site, which Verilator
  // would otherwise inline hundreds of times. Requests are polled on pclk
  // because each inlined wait() becomes a trigger evaluated at every step.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } apb_request_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [64];
  int           apb_issued;
  int           apb_served;

  initial begin
    apb_request_t request;
    apb_result_t  result;
    apb_issued = 0;
    apb_served = 0;
    forever begin
      while (apb_requests.size() == 0) @(posedge pclk);
      request = apb_requests.pop_front();
      serve_access(request.write, request.address, request.data, request.strobe, result);
      apb_results[apb_served % 64] = result;
      apb_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output apb_result_t result);
    apb_request_t request;
    int           ticket;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.strobe  = strobe;
    ticket = apb_issued;
    apb_issued++;
    apb_requests.push_back(request);
    while (apb_served <= ticket) @(posedge pclk);
    result = apb_results[ticket % 64];
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    apb_result_t result;
    reg_access(1'b1, address, data, strobe, result);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    reg_access(1'b0, address, 32'h0, 4'h0, result);
    data = result.data;
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // STATUS and irq at a quiet point, where every bit must be known
  task automatic check_status_body(input logic [7:0] clear);
    logic [31:0] value;
    for (int b = 0; b < 8; b++)
      if (!status_known[b]) begin
        note($sformatf("STATUS bit %0d not known at a quiet point, skipped", b));
      end
    reg_read(ADDR_STATUS, value);
    wait_pclk(6);
    if (irq !== |(value[7:0] & mirror_irq_enable))
      fail($sformatf("irq is %0b with STATUS %h and IRQ_EN %h", irq, value[7:0], mirror_irq_enable));
    if (clear != 8'h00) begin
      reg_write(ADDR_STATUS, 32'(clear));
      wait_pclk(6);
      if (irq !== |(value[7:0] & ~clear & mirror_irq_enable))
        fail($sformatf("irq is %0b after clearing %h from STATUS %h, IRQ_EN %h",
                       irq, clear, value[7:0], mirror_irq_enable));
    end
  endtask

  // ===========================================================================
  // Cell input: driver and port rules
  // ===========================================================================
  int  cell_release_edges;
  int  fec_low_edges;
  int  fec_high_edges;
  int  ready_rise_edges;
  bit  ready_since_release;

  realtime last_accept_time;

  function automatic cell_t random_cell();
    cell_t offered;
    offered.i        = 12'($signed(12'($urandom)) >>> rnd(shift_max + 1));
    offered.q        = 12'($signed(12'($urandom)) >>> rnd(shift_max + 1));
    offered.csi      = 8'(rrange(csi_low, 255));
    offered.symbol   = 1'b0;
    offered.frame    = 1'b0;
    offered.gap      = 0;
    offered.tag      = -1;
    offered.position = -1;
    return offered;
  endfunction

  always @(posedge cell_clk) begin
    cell_cycles++;

    // Reset rules
    if (!fec_rst_n) begin
      fec_low_edges++;
      fec_high_edges = 0;
    end else begin
      fec_low_edges = 0;
      fec_high_edges++;
    end
    if (!cell_rst_n) begin
      if (in_ready === 1'b1) fail("in_ready high while cell_rst_n is low");
      cell_release_edges  = 0;
      ready_since_release = 1'b0;
    end else begin
      cell_release_edges++;
      if (in_ready === 1'b1 && !ready_since_release) ready_rise_edges = cell_release_edges;
      if (in_ready === 1'b1) ready_since_release = 1'b1;
      if (cell_release_edges <= 2 && in_ready === 1'b1)
        fail("in_ready high at the first cell_clk edges after the cell_rst_n release");
      if (check_ready_rise && cell_release_edges == 13 && !ready_since_release && fec_high_edges > 40 && ready_mode == 0)
        fail("in_ready did not rise within 12 cell_clk cycles of the cell_rst_n release");
    end
    if (fec_low_edges >= 6 && in_ready === 1'b1)
      fail("in_ready high while fec_rst_n has been low for 6 cell_clk cycles");
    if (in_ready === 1'b1 && cell_rst_n && first_ready_cycle < 0) first_ready_cycle = cell_cycles;

    // Transfer
    if (in_valid && in_ready && cell_rst_n) begin
      model_accept(current_cell);
      last_accept_time = $realtime;
      have_cell = 1'b0;
    end else if (in_valid && !in_ready && cell_rst_n && count_stalls) begin
      input_stall_cycles++;
    end
    if (old_stream && in_ready && cell_rst_n) discard_old_stream();

    // Next offer
    if (have_cell && in_valid && !in_ready && withdraw_percent > 0 && rnd(100) < withdraw_percent) begin
      current_cell.i   = 12'($urandom);
      current_cell.q   = 12'($urandom);
      current_cell.csi = 8'(rrange(1, 255));
      withdrawn_cells++;
      in_valid <= 1'b0;
    end else begin
      if (!have_cell && tx_queue.size() > 0) begin
        current_cell = tx_queue.pop_front();
        have_cell    = 1'b1;
        gap_left     = current_cell.gap;
      end
      if (have_cell && gap_left == 0) begin
        in_valid       <= 1'b1;
        in_i           <= current_cell.i;
        in_q           <= current_cell.q;
        in_csi         <= current_cell.csi;
        in_sym_start   <= current_cell.symbol;
        in_frame_start <= current_cell.frame;
      end else begin
        if (have_cell) gap_left--;
        in_valid       <= 1'b0;
        in_i           <= 12'($urandom);
        in_q           <= 12'($urandom);
        in_csi         <= 8'($urandom);
        in_sym_start   <= 1'($urandom);
        in_frame_start <= 1'($urandom);
      end
    end
  end

  // ===========================================================================
  // Cell output: acceptance, stability and reset rules
  // ===========================================================================
  int          fec_release_edges;
  int          fec_asserts_seen;
  bit          offer_pending;
  logic        offer_pipe;
  logic [11:0] offer_i;
  logic [11:0] offer_q;
  logic        offer_block_start;

  always @(posedge fec_clk) begin
    if (fec_asserts_seen != fec_reset_asserts) begin
      fec_asserts_seen = fec_reset_asserts;
      offer_pending    = 1'b0;
    end
    if (!fec_rst_n) begin
      if (out_valid === 1'b1) fail("out_valid high while fec_rst_n is low");
      fec_release_edges = 0;
      offer_pending     = 1'b0;
    end else begin
      fec_release_edges++;
      if (fec_release_edges <= 2 && out_valid === 1'b1)
        fail("out_valid high at the first fec_clk edges after the fec_rst_n release");
      if (offer_pending) begin
        if (out_valid !== 1'b1)
          fail("offered output cell withdrawn before out_ready");
        else if (out_pipe !== offer_pipe || out_i !== offer_i || out_q !== offer_q ||
                 out_block_start !== offer_block_start)
          fail("offered output cell changed before out_ready");
      end
      if (out_valid === 1'b1 && out_ready) output_cell(int'(out_pipe), out_i, out_q, out_block_start);
      if (count_slots && out_ready) begin
        ready_slots++;
        if (out_valid !== 1'b1) missed_slots++;
      end
      offer_pending     = out_valid === 1'b1 && !out_ready;
      offer_pipe        = out_pipe;
      offer_i           = out_i;
      offer_q           = out_q;
      offer_block_start = out_block_start;
    end

    case (ready_mode)
      0:       out_ready <= 1'b1;
      1:       out_ready <= rnd(100) >= ready_low_percent;
      3: begin
        ready_phase = (ready_phase + 1) % ready_period;
        out_ready <= ready_phase == 0;
      end
      default: out_ready <= 1'b0;
    endcase
  end

  // ===========================================================================
  // APB port rules and irq
  // ===========================================================================
  int apb_release_edges;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (pready === 1'b1) fail("pready high while presetn is low");
      apb_release_edges = 0;
    end else begin
      apb_release_edges++;
      if (apb_release_edges > 6 && mirror_irq_enable == 8'h00 &&
          $realtime - irq_enable_changed > 6.0 * pclk_period && irq === 1'b1)
        fail("irq high while IRQ_EN is clear");
    end
  end

  // ===========================================================================
  // Traffic tasks
  // ===========================================================================
  function automatic logic [31:0] subslice(int start, int length, int p);
    return {1'b0, 1'(p), 14'(length), 16'(start)};
  endfunction

  function automatic logic [31:0] frame_control(bit block0, bit block1, bit load0 = 0, bit load1 = 0,
                                                int branch0 = 0, int branch1 = 0);
    return {9'h0, 7'(branch1), 1'b0, 7'(branch0), 4'h0, load1, load0, block1, block0};
  endfunction

  task automatic push_frame(int cells, bit marker = 1'b1, int gap = 0, int symbol_length = 64);
    cell_t offered;
    for (int k = 0; k < cells; k++) begin
      offered        = random_cell();
      offered.frame  = marker && k == 0;
      offered.symbol = (k % symbol_length) == 0;
      offered.gap    = k == 0 ? gap : 0;
      tx_queue.push_back(offered);
    end
    if (marker) frames_pushed++;
  endtask

  task automatic wait_frame_started();
    realtime limit = $realtime + 2000000.0;
    while (frames_accepted < frames_pushed) begin
      @(posedge cell_clk);
      if ($realtime > limit) begin
        fail("frame start not accepted in 2 ms");
        return;
      end
    end
  endtask

  task automatic wait_input_idle();
    realtime limit = $realtime + 2000000.0;
    while (tx_queue.size() > 0 || have_cell) begin
      @(posedge cell_clk);
      if ($realtime > limit) begin
        fail($sformatf("input not idle after 2 ms, %0d cells queued", tx_queue.size()));
        return;
      end
    end
  endtask

  task automatic flush_input();
    tx_queue.delete();
    have_cell     = 1'b0;
    frames_pushed = frames_accepted;
    in_valid     <= 1'b0;
  endtask

  task automatic program_frame(logic [31:0] control);
    logic [31:0] value;
    for (int e = 0; e < 32; e++) begin
      value = e < plan.size() ? plan[e] : 32'h0;
      if (mirror_schedule[e] !== value || commit_pending) reg_write(12'(ADDR_SCHED + 4 * e), value);
      if (e >= plan.size()) break;
    end
    if (mirror_frame_control !== (control & FRAME_CTRL_MASK) || commit_pending)
      reg_write(ADDR_FRAME_CTRL, control);
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  // Waits for the previous frame start, programs this frame and queues it
  task automatic send_frame_body(int cells, logic [31:0] control, bit commit, bit marker, bit counts, int gap);
    wait_frame_started();
    if (counts && frames_accepted > 0) begin
      #(CELL_EVENT_NS + 50.0);
      reg_check(ADDR_FRAME_CELLS);
      reg_check(ADDR_FRAME_SYMS);
    end
    if (commit) program_frame(control);
    push_frame(cells, marker, gap);
  endtask

  // Waits until every expected cell has left, then settles BLOCK_DONE
  task automatic wait_drain_body(real limit_us);
    realtime limit;
    int      pending;
    wait_input_idle();
    limit = $realtime + limit_us * 1000.0;
    forever begin
      pending = stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size() +
                resync_buffer[0].size() + resync_buffer[1].size();
      if (pending == 0) break;
      if ($realtime - last_output_time > 3000.0) begin
        resolve_resync(0, 1'b1);
        resolve_resync(1, 1'b1);
        pending = stream[0].size() + stream[1].size() + stream[2].size() + stream[3].size();
        if (pending > 0) begin
          fail($sformatf("%0d pipe-0 and %0d pipe-1 cells never delivered",
                         stream[0].size() + stream[2].size(), stream[1].size() + stream[3].size()));
          for (int q = 0; q < 4; q++) stream[q].delete();
        end
        break;
      end
      if ($realtime > limit) begin
        fail($sformatf("drain timed out with %0d cells pending", pending));
        for (int q = 0; q < 4; q++) stream[q].delete();
        break;
      end
      #(100.0);
    end
    #(300.0);
    for (int p = 0; p < 2; p++) begin
      resync[p] = 1'b0;
      if (block_done_pending[p] > 0) begin
        block_done_pending[p] = 0;
        status_value[ST_BLOCK_DONE + p]  = 1'b1;
        status_known[ST_BLOCK_DONE + p]  = !block_done_cleared[p];
        status_settle[ST_BLOCK_DONE + p] = $realtime - 200.0;
      end
      block_done_cleared[p] = 1'b0;
    end
  endtask

  // ===========================================================================
  // Configuration tasks
  // ===========================================================================
  task automatic configure_block_body(int p, int rows, int cols);
    reg_write(addr_rows(p), 32'(rows));
    reg_write(addr_cols(p), 32'(cols));
    reg_write(addr_mode(p), MODE_BLOCK);
  endtask

  task automatic configure_conv_body(int p, int rows, int unit);
    reg_write(addr_rows(p), 32'(rows));
    reg_write(addr_unit(p), 32'(unit));
    reg_write(addr_mode(p), MODE_CONV);
  endtask

  task automatic pipes_off_body();
    wait_drain_body(400.0);
    reg_write(addr_mode(0), MODE_OFF);
    reg_write(addr_mode(1), MODE_OFF);
    conv_seen = 1'b0;
  endtask

  // ===========================================================================
  // Procedure server
  // ===========================================================================
  // The longer tasks also run in one server process, for the same reason
  // as the APB server: each inlined copy costs build time.
  localparam int CALL_SEND_FRAME = 0;
  localparam int CALL_DRAIN      = 1;
  localparam int CALL_STATUS     = 2;
  localparam int CALL_BLOCK      = 3;
  localparam int CALL_CONV       = 4;
  localparam int CALL_OFF        = 5;

  typedef struct {
    int          kind;
    int          first;
    int          second;
    int          third;
    logic [31:0] word;
    bit          commit;
    bit          marker;
    bit          counts;
    real         limit;
  } call_t;

  call_t calls [$];
  int    calls_issued;
  int    calls_done;

  initial begin
    call_t request;
    calls_issued = 0;
    calls_done   = 0;
    forever begin
      while (calls.size() == 0) @(posedge cell_clk);
      request = calls.pop_front();
      case (request.kind)
        CALL_SEND_FRAME: send_frame_body(request.first, request.word, request.commit, request.marker,
                                         request.counts, request.second);
        CALL_DRAIN:      wait_drain_body(request.limit);
        CALL_STATUS:     check_status_body(request.word[7:0]);
        CALL_BLOCK:      configure_block_body(request.first, request.second, request.third);
        CALL_CONV:       configure_conv_body(request.first, request.second, request.third);
        default:         pipes_off_body();
      endcase
      calls_done++;
    end
  end

  task automatic run_call(call_t request);
    int ticket = calls_issued;
    calls_issued++;
    calls.push_back(request);
    while (calls_done <= ticket) @(posedge cell_clk);
  endtask

  function automatic call_t new_call(int kind);
    call_t request;
    request.kind   = kind;
    request.first  = 0;
    request.second = 0;
    request.third  = 0;
    request.word   = 32'h0;
    request.commit = 1'b0;
    request.marker = 1'b0;
    request.counts = 1'b0;
    request.limit  = 400.0;
    return request;
  endfunction

  task automatic send_frame(int cells, logic [31:0] control, bit commit = 1'b1, bit marker = 1'b1,
                            bit counts = 1'b1, int gap = 0);
    call_t request = new_call(CALL_SEND_FRAME);
    request.first  = cells;
    request.second = gap;
    request.word   = control;
    request.commit = commit;
    request.marker = marker;
    request.counts = counts;
    run_call(request);
  endtask

  task automatic wait_drain(real limit_us = 400.0);
    call_t request = new_call(CALL_DRAIN);
    request.limit = limit_us;
    run_call(request);
  endtask

  task automatic check_status_quiet(input logic [7:0] clear = 8'h00);
    call_t request = new_call(CALL_STATUS);
    request.word = 32'(clear);
    run_call(request);
  endtask

  task automatic configure_block(int p, int rows, int cols);
    call_t request = new_call(CALL_BLOCK);
    request.first  = p;
    request.second = rows;
    request.third  = cols;
    run_call(request);
  endtask

  task automatic configure_conv(int p, int rows, int unit);
    call_t request = new_call(CALL_CONV);
    request.first  = p;
    request.second = rows;
    request.third  = unit;
    run_call(request);
  endtask

  task automatic pipes_off();
    run_call(new_call(CALL_OFF));
  endtask

  // ===========================================================================
  // Reader counts
  // ===========================================================================
  bit handler_run;

  function automatic void report_interval(int p, int stalls, int reads);
    int ppm;
    interval_reports++;
    if (stalls > reads) fail($sformatf("pipe %0d: %0d stalls over %0d reads", p, stalls, reads));
    if (mirror_mode[p] == MODE_BLOCK) begin
      if (reads != mirror_rows[p] * mirror_cols[p])
        fail($sformatf("pipe %0d: BLOCK_READS %0d, expected %0d", p, reads, mirror_rows[p] * mirror_cols[p]));
      if (!conv_seen && stalls != 0)
        fail($sformatf("pipe %0d: BLOCK_STALLS %0d with no convolutional pipe", p, stalls));
    end else if (mirror_mode[p] == MODE_CONV) begin
      if (reads != closed_all[p] && reads != closed_primed[p])
        fail($sformatf("pipe %0d: BLOCK_READS %0d, expected %0d or %0d", p, reads, closed_all[p], closed_primed[p]));
    end
    ppm = reads > 0 ? int'((longint'(stalls) * 1000000) / reads) : 0;
    if (ppm > worst_stall_ppm) worst_stall_ppm = ppm;
    reported_stalls[p] = stalls;
    reported_reads[p]  = reads;
    note($sformatf("pipe %0d interval: %0d stalls, %0d reads, %0d ppm", p, stalls, reads, ppm));

    // Only the first interval over the limit in a phase is failed, so that
    // one defect cannot use up the error count of the whole run
    if (limit_check && ppm > STALL_LIMIT) begin
      intervals_over++;
      if (intervals_over == 1)
        fail($sformatf("pipe %0d interval of %0d stalls in %0d reads is %0d ppm, over %0d",
                       p, stalls, reads, ppm, STALL_LIMIT));
    end
  endfunction

  task automatic read_interval(int p);
    logic [31:0] stalls;
    logic [31:0] reads;
    reg_read(addr_stalls(p), stalls);
    reg_read(addr_reads(p), reads);
    report_interval(p, int'(stalls[23:0]), int'(reads[23:0]));
  endtask

  // Counts of a closed block, read while the pipe reads its next block
  task automatic check_held_counts(int p, int offset);
    logic [31:0] stalls;
    logic [31:0] reads;
    wait_frame_started();
    while (cells_accepted < frame_first_cell + offset) @(posedge cell_clk);
    reg_read(addr_stalls(p), stalls);
    reg_read(addr_reads(p), reads);
    if (reads[23:0] != 24'(mirror_rows[p] * mirror_cols[p]) || (!conv_seen && stalls != 0))
      fail($sformatf("pipe %0d inside a block read: BLOCK_STALLS %0d, BLOCK_READS %0d, expected 0 and %0d",
                     p, stalls, reads, mirror_rows[p] * mirror_cols[p]));
  endtask

  // Serves BLOCK_DONE from irq while traffic runs
  task automatic block_done_handler();
    logic [31:0] value;
    while (handler_run) begin
      @(posedge pclk);
      if (irq !== 1'b1 || !presetn) continue;
      reg_read(ADDR_STATUS, value);
      if (value[7:6] == 2'b00) continue;
      reg_write(ADDR_STATUS, {24'h0, value[7:6], 6'h0});
      for (int p = 0; p < 2; p++)
        if (value[ST_BLOCK_DONE + p]) read_interval(p);
    end
  endtask

  // ===========================================================================
  // Start-up
  // ===========================================================================
  task automatic start_up();
    apb_result_t result;
    #(200.0);
    drive_apb_reset(1'b1);
    #(real'(rnd(30)));
    drive_fec_reset(1'b1);
    #(real'(rnd(30)));
    check_ready_rise = 1'b1;
    drive_cell_reset(1'b1);
    wait_pclk(2);

    apb_transfer(1'b0, ADDR_PARAM, 32'h0, 4'h0, result);
    param_value = result.data;
    rows_param  = int'(result.data[7:0]);
    if (result.error) fail("PARAM read completed with pslverr");
    if (result.data[31:16] !== 16'h0 || result.data[15:8] !== 8'(FIFO_DEPTH) || rows_param < 64 || rows_param > 128)
      fail($sformatf("PARAM reads %h", result.data));
    if (rows_param < 40) rows_param = 40;
    note($sformatf("ROWS %0d, seed %0d, cell_clk period %0.3f ns", rows_param, seed, cell_period));
    reg_check(ADDR_ID);
  endtask

  // Alternating subslices of the two pipes, each followed by a gap of dropped cells
  task automatic plan_alternating(int cells, int slice, int gap, bit both, int first_pipe = 0);
    int start = gap;
    int p     = first_pipe;
    plan.delete();
    while (start + slice <= cells && plan.size() < 32) begin
      plan.push_back(subslice(start, slice, p));
      start += slice + gap;
      if (both) p = 1 - p;
    end
  endtask

  // ===========================================================================
  // Stall phases
  // ===========================================================================
  // Convolutional pipe 0 (Nr 12, M 1) beside pipe 1, convolutional like it
  // or a 12 x 12 block pipe, in gapless frames of 32 subslices of the given
  // length that alternate the pipes. Only the first frame commits. The frame
  // before the close is padded with dropped cells, so that the closing
  // commit lands inside it while the input stays gapless.
  localparam int CLOSE_PAD = 128;

  task automatic stall_phase(bit with_block, int slice, int lag, int cells);
    int      frames     = cells / (32 * slice);
    int      stalls_at  = input_stall_cycles;
    int      reports_at = interval_reports;
    int      blocks_at;
    int      expected;
    int      stalls;
    string   name;
    realtime limit;

    if (with_block) name = "convolutional and block pipes";
    else name = "two convolutional pipes";
    name = $sformatf("%s, %0d-cell subslices, merge lag %0d", name, slice, lag);
    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'(lag));
    reg_write(ADDR_SPLIT, 32'd256);
    configure_conv(0, 12, 1);
    if (with_block) configure_block(1, 12, 12);
    else configure_conv(1, 12, 1);
    blocks_at = blocks_emitted[1];
    plan.delete();
    for (int e = 0; e < 32; e++) plan.push_back(subslice(slice * e, slice, e % 2));
    intervals_over = 0;
    note($sformatf("stall phase: %s, %0d frames", name, frames));

    // Gapless frames, then the closing commit with both block starts
    program_frame(frame_control(1, 1));
    for (int f = 0; f < frames; f++) push_frame(32 * slice + (f == frames - 1 ? CLOSE_PAD : 0));
    wait_frame_started();
    program_frame(frame_control(1, 1));
    if (tx_queue.size() == 0) fail($sformatf("%s: input ran dry before the closing frame", name));
    push_frame(32 * slice);
    wait_drain();

    // Every closed interval read by the handler
    expected = with_block ? 1 + blocks_emitted[1] - blocks_at : 2;
    limit = $realtime + 20000.0;
    while (interval_reports - reports_at < expected && $realtime < limit) @(posedge pclk);
    if (interval_reports - reports_at < expected)
      fail($sformatf("%s: %0d of %0d intervals reported", name, interval_reports - reports_at, expected));
    if (intervals_over > 1) note($sformatf("%s: %0d intervals over the limit", name, intervals_over));

    stalls = input_stall_cycles - stalls_at;
    note($sformatf("%s: input stalled for %0d cycles", name, stalls));
    if (stalls != 0) fail($sformatf("%s: gapless input stalled for %0d cycles", name, stalls));
    check_status_quiet(8'h3F);
  endtask

  // ===========================================================================
  // Late-merge phases
  // ===========================================================================
  // Two convolutional pipes in short gapless frames, every frame committed
  // with both block starts, so that every frame closes an interval. The
  // subslices follow one another from cell 0, one digit of each string a
  // subslice.
  //
  // A commit and the four count reads of one frame take longer than its
  // cells, so the phase runs twice from the same MODE writes and each pass
  // reads the intervals of one pipe. The issue stage sees the same cells in
  // the same cycles in both passes.
  localparam int LATE_FRAMES = 10;

  function automatic int digit(string text, int index);
    return int'(text[index]) - 48;
  endfunction

  task automatic late_merge_phase(string name, int rows0, int unit0, int rows1, int unit1,
                                  string lengths, string owners);
    int frame_cells;
    int frames_at;
    int stalls_at;
    int reports_at;
    int closed_at [2];
    int stalls;

    plan.delete();
    frame_cells = 0;
    for (int e = 0; e < 32; e++) begin
      plan.push_back(subslice(frame_cells, digit(lengths, e), digit(owners, e)));
      frame_cells += digit(lengths, e);
    end

    for (int pass = 0; pass < 2; pass++) begin
      pipes_off();
      reg_write(ADDR_MERGE_LAG, 32'd1);
      reg_write(ADDR_SPLIT, 32'd256);
      configure_conv(0, rows0, unit0);
      configure_conv(1, rows1, unit1);
      note($sformatf("late-merge phase %s, pipe %0d counts: Nr %0d M %0d beside Nr %0d M %0d, %0d frames of %0d cells",
                     name, pass, rows0, unit0, rows1, unit1, LATE_FRAMES, frame_cells));
      intervals_over = 0;
      stalls_at      = input_stall_cycles;
      reports_at     = interval_reports;
      closed_at      = intervals_closed;

      // Gapless frames, then one more that closes the last interval
      program_frame(frame_control(1, 1));
      frames_at = frames_accepted;
      for (int f = 0; f <= LATE_FRAMES; f++) push_frame(frame_cells);

      // Next commit and the counts closed by this frame start. The closing
      // frame has no commit ahead of its reads, so they wait for the close
      // to settle instead.
      for (int f = 0; f <= LATE_FRAMES; f++) begin
        while (frames_accepted < frames_at + f + 1) @(posedge cell_clk);
        if (f < LATE_FRAMES) program_frame(frame_control(1, 1));
        else #(CELL_EVENT_NS);
        if (f == 0) continue;
        if (frames_accepted != frames_at + f + 1)
          fail($sformatf("late-merge phase %s: frame %0d began before its commit", name, f + 1));
        read_interval(pass);
        if (intervals_closed[pass] != closed_at[pass] + f)
          fail($sformatf("late-merge phase %s: pipe %0d counts of frame %0d read after the next close",
                         name, pass, f - 1));
      end
      wait_drain();

      for (int p = 0; p < 2; p++)
        if (intervals_closed[p] - closed_at[p] != LATE_FRAMES)
          fail($sformatf("late-merge phase %s: pipe %0d closed %0d intervals, expected %0d",
                         name, p, intervals_closed[p] - closed_at[p], LATE_FRAMES));
      if (interval_reports - reports_at != LATE_FRAMES)
        fail($sformatf("late-merge phase %s: %0d of %0d intervals read",
                       name, interval_reports - reports_at, LATE_FRAMES));
      if (intervals_over > 1) note($sformatf("late-merge phase %s: %0d intervals over the limit", name, intervals_over));

      stalls = input_stall_cycles - stalls_at;
      note($sformatf("late-merge phase %s: input stalled for %0d cycles", name, stalls));
      if (stalls != 0) fail($sformatf("late-merge phase %s: gapless input stalled for %0d cycles", name, stalls));
      check_status_quiet(8'h3F);
    end
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  task automatic test_workload();
    apb_result_t result;
    limit_check = 1'b1;
    reg_write(ADDR_IRQ_EN, 32'hC0);
    handler_run = 1'b1;
    fork
      block_done_handler();
    join_none
    count_stalls = 1'b1;

    // Gapless block burst of three 40 x 50 blocks over four frames
    configure_block(0, 40, 50);
    plan = {subslice(0, 1500, 0)};
    send_frame(1500, frame_control(1, 0));
    repeat (3) send_frame(1500, frame_control(0, 0));
    check_held_counts(0, 200);
    wait_drain();
    check_status_quiet(8'h3F);
    if (blocks_emitted[0] != 3) fail($sformatf("block burst emitted %0d blocks", blocks_emitted[0]));

    // Mixed burst, block pipe 0 and convolutional pipe 1, with light backpressure
    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'd3);
    configure_block(0, 24, 31);
    configure_conv(1, 16, 2);
    plan_alternating(2000, 200, 16, 1'b1);
    ready_mode        = 1;
    ready_low_percent = 12;
    send_frame(2000, frame_control(1, 1));
    send_frame(2000, frame_control(0, 0));
    send_frame(2000, frame_control(0, 1));
    send_frame(2000, frame_control(0, 1));
    wait_drain();
    ready_mode = 0;
    check_status_quiet(8'h3F);

    // Convolutional burst on both pipes
    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'd2);
    configure_conv(0, 32, 1);
    configure_conv(1, 12, 3);
    plan_alternating(2000, 150, 16, 1'b1, 1);
    send_frame(2000, frame_control(1, 1));
    send_frame(2000, frame_control(0, 0));
    send_frame(2000, frame_control(1, 1));
    send_frame(2000, frame_control(1, 1));
    wait_drain();
    check_status_quiet(8'h3F);

    // Stall phases, long where the merge lag equals the subslice length
    for (int pair = 0; pair < 2; pair++)
      for (int slice = 1; slice <= 4; slice++)
        stall_phase(pair == 1, slice, slice, 6144);
    for (int pair = 0; pair < 2; pair++)
      for (int slice = 1; slice <= 4; slice++)
        for (int lag = 1; lag <= 4; lag++)
          if (lag != slice) stall_phase(pair == 1, slice, lag, 1536);

    handler_run = 1'b0;
    wait_pclk(40);

    // Late merges, with the counts read by the phase itself
    late_merge_phase("A", 10, 1, 25, 3, "34334241131221111422232411214433", "01011000100111010001111001101110");
    late_merge_phase("B", 12, 2, 10, 2, "24213414134342321243413111334142", "10011001010100100001001010111100");

    check_status_quiet(8'hFF);
    if (interval_reports < 4) fail($sformatf("only %0d reader intervals reported", interval_reports));

    $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
    $display("FIGURE reader_stall_ppm %0d", worst_stall_ppm);
  endtask

  // ===========================================================================
  // Counts renewed with BLOCK_DONE
  // ===========================================================================
  // Convolutional pipe p alone (Nr = 12), configured again, fed one gapless
  // frame of the given length, and its interval closed by a flagged
  // frame-start cell accepted a given number of cell_clk edges before a
  // register read is first sampled. The read bypasses the register model.
  // Returns the value read, then the counts held once the pipe has settled.
  task automatic timed_close_read(int p, int cells, logic [11:0] address, int lead, output logic [31:0] value,
                                  output logic [31:0] stalls, output logic [31:0] reads);
    apb_result_t result;
    realtime     request;
    realtime     sampled;
    realtime     push_time;
    real         phase;
    int          edges;
    int          placed;

    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'd4);
    configure_conv(p, 12, 1);
    plan = {subslice(0, 400, p)};
    program_frame(frame_control(p == 0, p == 1));
    push_frame(cells);
    wait_input_idle();
    program_frame(frame_control(p == 0, p == 1));
    #(1000.0);
    apb_transfer(1'b1, ADDR_STATUS, 32'hC0, 4'hF, result);

    // Request edge far enough ahead to queue the cell, clear of cell_clk edges
    @(posedge pclk);
    edges = 60;
    do begin
      edges++;
      phase = $realtime + real'(edges + 2) * pclk_period - last_cell_edge;
      phase = phase - cell_period * $floor(phase / cell_period);
    end while (phase < 1.0 || phase > cell_period - 1.0);
    request   = $realtime + real'(edges + 2) * pclk_period;
    push_time = request + cell_period - phase - real'(lead + 2) * cell_period + 1.0;
    if (push_time <= $realtime) begin
      fail($sformatf("frame start for a read %0d cycles later cannot be queued in time", lead));
      push_time = $realtime;
    end

    fork
      begin
        #(push_time - $realtime);
        push_frame(4);
      end
      begin
        repeat (edges) @(posedge pclk);
        apb_transfer(1'b0, address, 32'h0, 4'h0, result);
      end
      begin
        @(posedge pclk iff (psel === 1'b1 && penable === 1'b1));
        @(posedge cell_clk);
        sampled = $realtime;
      end
    join
    value  = result.data;
    placed = int'((sampled - last_frame_time) / cell_period);
    if (result.error) fail($sformatf("timed read of %h completed with pslverr", address));
    if (placed != lead)
      fail($sformatf("flagged frame start %0d cell_clk edges before the read, %0d planned", placed, lead));
    #(1000.0);
    apb_transfer(1'b0, addr_stalls(p), 32'h0, 4'h0, result);
    stalls = result.data;
    apb_transfer(1'b0, addr_reads(p), 32'h0, 4'h0, result);
    reads = result.data;
    wait_drain();
  endtask

  // The read placement at which STATUS first shows P_BLOCK_DONE must also
  // show the renewed counts, and the one before it the counts of the
  // interval before. Reads of STATUS and the counts are taken to be sampled
  // alike.
  task automatic counts_with_block_done(int p);
    logic [31:0] value;
    logic [31:0] stalls [2];
    logic [31:0] reads [2];
    logic [31:0] previous;
    logic [31:0] renewed;
    string       field;
    int          seen;
    int          unseen;
    int          middle;

    unseen = 0;
    seen   = 40;
    timed_close_read(p, 100, ADDR_STATUS, unseen, value, stalls[1], reads[1]);
    if (value[ST_BLOCK_DONE + p]) fail($sformatf("P%0d_BLOCK_DONE set as the flagged cell arrived", p));
    timed_close_read(p, 100, ADDR_STATUS, seen, value, stalls[1], reads[1]);
    if (!value[ST_BLOCK_DONE + p]) fail($sformatf("P%0d_BLOCK_DONE not set %0d cycles after the flagged cell", p, seen));
    while (seen - unseen > 1) begin
      middle = (seen + unseen) / 2;
      timed_close_read(p, 100, ADDR_STATUS, middle, value, stalls[1], reads[1]);
      if (value[ST_BLOCK_DONE + p]) seen = middle;
      else unseen = middle;
    end
    note($sformatf("P%0d_BLOCK_DONE first read %0d cycles after the flagged cell, interval of %0d stalls and %0d reads",
                   p, seen, stalls[1], reads[1]));

    for (int lead = seen - 1; lead <= seen; lead++) begin
      for (int count = 0; count < 2; count++) begin
        timed_close_read(p, 200, ADDR_STATUS, 0, value, stalls[0], reads[0]);
        if (reads[0] == reads[1])
          fail($sformatf("pipe %0d intervals of 200 and 100 cells give the same count of %0d reads", p, reads[0]));
        timed_close_read(p, 100, count ? addr_reads(p) : addr_stalls(p), lead, value, stalls[1], reads[1]);
        previous = count ? reads[0] : stalls[0];
        renewed  = count ? reads[1] : stalls[1];
        if (count) field = "READS";
        else field = "STALLS";
        if (value !== (lead == seen ? renewed : previous))
          fail($sformatf("P%0d_BLOCK_%s reads %0d %0d cycles after the flagged cell, P%0d_BLOCK_DONE at %0d, counts %0d before and %0d after",
                         p, field, value, lead, p, seen, previous, renewed));
      end
    end
  endtask

  // ===========================================================================
  // Run: block mode with a short frame, a missing marker and backpressure
  // ===========================================================================
  task automatic test_block();
    reg_write(ADDR_IRQ_EN, 32'hC0);
    handler_run = 1'b1;
    fork
      block_done_handler();
    join_none
    configure_block(0, 8, 5);
    configure_block(1, 16, 9);
    plan = {subslice(10, 137, 0), subslice(160, 130, 1)};

    send_frame(300, frame_control(1, 1));
    ready_mode        = 1;
    ready_low_percent = 50;
    withdraw_percent  = 30;
    send_frame(300, frame_control(0, 0));
    send_frame(200, frame_control(0, 0));
    send_frame(300, frame_control(0, 0), 1'b1, 1'b0);
    send_frame(300, frame_control(1, 0));
    send_frame(300, frame_control(1, 1));
    #(1500.0);
    ready_mode = 2;
    #(2000.0);
    ready_mode = 1;
    send_frame(300, frame_control(0, 0));
    send_frame(300, frame_control(0, 0));
    wait_drain();
    ready_mode       = 0;
    withdraw_percent = 0;

    // Rows of odd length that end exactly where the other pipe takes over
    plan.delete();
    for (int k = 0; k < 4; k++) begin
      plan.push_back(subslice(72 * k, 45, 0));
      plan.push_back(subslice(72 * k + 45, 27, 1));
    end
    send_frame(288, frame_control(1, 1));
    repeat (3) send_frame(288, frame_control(0, 0));
    wait_drain();
    handler_run      = 1'b0;
    wait_pclk(40);
    if (!status_value[ST_ABANDON] || !status_value[ST_ABANDON + 1])
      fail("scenario did not abandon a block on each pipe");
    check_status_quiet(8'hFF);
    if (withdrawn_cells == 0) fail("scenario withdrew no input cell");

    // Block mode on pipe 1 alone, then on each pipe beside a convolutional one
    for (int phase = 0; phase < 3; phase++) begin
      pipes_off();
      if (phase == 0) begin
        configure_block(1, 16, 9);
        plan = {subslice(20, 250, 1)};
      end else begin
        configure_block(phase - 1, 16, 9);
        configure_conv(2 - phase, 8, 2);
        plan_alternating(300, 40, 8, 1'b1, phase - 1);
      end
      send_frame(300, frame_control(1, 1));
      repeat (3) send_frame(300, frame_control(0, 0));
      wait_drain();
      check_status_quiet(8'hFF);
    end
  endtask

  // ===========================================================================
  // Merges under output back-pressure
  // ===========================================================================
  // Two Nr = 8 pipes at M = 2 alternate one-cell subslices, so that each
  // read falls in the bank of the merge left by the cell before it. Frame
  // reassembly takes one cell every 5 fec_clk cycles over the first interval
  // and every 4 over the second, which keeps the FIFO full and holds most
  // reads back for room. The close is committed inside the frame before it.
  localparam int PACED_FRAMES = 64;

  task automatic paced_merges();
    int      periods [2] = '{5, 4};
    int      reports_at;
    int      stalls_at;
    int      slots_at;
    int      missed_at;
    int      fill_frame;
    realtime limit;

    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'd1);
    reg_write(ADDR_SPLIT, 32'd256);
    configure_conv(0, 8, 2);
    configure_conv(1, 8, 2);
    plan.delete();
    for (int e = 0; e < 32; e++) plan.push_back(subslice(e, 1, e % 2));
    reg_write(ADDR_IRQ_EN, 32'hC0);
    limit_check    = 1'b1;
    count_stalls   = 1'b1;
    handler_run    = 1'b1;
    fork
      block_done_handler();
    join_none

    // Both pipes started by the first frame
    ready_period = periods[0];
    ready_phase  = 0;
    ready_mode   = 3;
    program_frame(frame_control(1, 1));
    push_frame(32);

    for (int pace = 0; pace < 2; pace++) begin
      ready_period   = periods[pace];
      reports_at     = interval_reports;
      stalls_at      = input_stall_cycles;
      slots_at       = ready_slots;
      missed_at      = missed_slots;
      intervals_over = 0;
      fill_frame     = frames_pushed + 3;
      repeat (PACED_FRAMES - 1) push_frame(32);

      // Output slots counted once the FIFO has filled, from the fourth frame
      while (frames_accepted < fill_frame) @(posedge cell_clk);
      count_slots = 1'b1;

      // The closing commit waits until the frame start before it has passed
      // the demapper, which the back-pressure delays after its acceptance
      wait_frame_started();
      while (cells_accepted < frame_first_cell + 16) @(posedge cell_clk);
      program_frame(frame_control(1, 1));
      if (tx_queue.size() == 0 && !have_cell)
        fail($sformatf("paced merges, one cell every %0d cycles: input ran dry before the closing frame",
                       periods[pace]));
      push_frame(32);
      wait_frame_started();
      count_slots = 1'b0;

      limit = $realtime + 20000.0;
      while (interval_reports - reports_at < 2 && $realtime < limit) @(posedge pclk);
      if (interval_reports - reports_at < 2)
        fail($sformatf("paced merges, one cell every %0d cycles: %0d of 2 intervals reported",
                       periods[pace], interval_reports - reports_at));
      note($sformatf("paced merges, one cell every %0d fec_clk cycles: pipe 0 %0d stalls in %0d reads, pipe 1 %0d stalls in %0d reads",
                     periods[pace], reported_stalls[0], reported_reads[0], reported_stalls[1], reported_reads[1]));
      note($sformatf("paced merges, one cell every %0d fec_clk cycles: input stalled %0d cycles, %0d of %0d output slots missed",
                     periods[pace], input_stall_cycles - stalls_at, missed_slots - missed_at, ready_slots - slots_at));
      if (missed_slots != missed_at || input_stall_cycles == stalls_at)
        fail($sformatf("paced merges, one cell every %0d cycles: the FIFO did not stay full", periods[pace]));
    end

    wait_drain();
    handler_run  = 1'b0;
    ready_mode   = 0;
    count_stalls = 1'b0;
    limit_check  = 1'b0;
    wait_pclk(40);
    reg_write(ADDR_IRQ_EN, 32'h0);
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: convolutional mode at Nr = 8
  // ===========================================================================
  task automatic test_conv();
    logic [31:0] stalls;
    logic [31:0] reads;
    logic [31:0] later_stalls;
    logic [31:0] later_reads;

    // M = 1 and M = 3 side by side, merge lag 1
    configure_conv(0, 8, 1);
    configure_conv(1, 8, 3);
    plan_alternating(600, 40, 8, 1'b1);
    send_frame(600, frame_control(1, 1));
    send_frame(600, frame_control(0, 0));
    reg_write(addr_mode(0), MODE_CONV);
    send_frame(600, frame_control(0, 1));
    send_frame(600, frame_control(1, 0));
    send_frame(600, frame_control(0, 0));
    send_frame(600, frame_control(1, 1));
    wait_drain();
    read_interval(0);
    read_interval(1);
    check_status_quiet(8'hFF);

    // One gapless pipe at M = 5, merge lag 4
    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'd4);
    configure_conv(0, 8, 5);
    plan = {subslice(0, 600, 0)};
    send_frame(600, frame_control(1, 0));
    send_frame(600, frame_control(0, 0));
    send_frame(600, frame_control(0, 0));
    send_frame(600, frame_control(1, 0));
    send_frame(100, frame_control(0, 0));
    wait_drain();
    read_interval(0);
    reg_read(addr_stalls(0), stalls);
    if (stalls != 0) fail($sformatf("one Nr = 8 pipe in step counted %0d reader stalls", stalls));
    check_status_quiet(8'hFF);

    // One gapless pipe at Nr = 12 and merge lag 4 counts no reader stall,
    // and its counts must hold until the next interval closes
    for (int p = 0; p < 2; p++) begin
      pipes_off();
      reg_write(ADDR_MERGE_LAG, 32'd4);
      configure_conv(p, 12, 1);
      plan = {subslice(0, 600, p)};
      send_frame(600, frame_control(p == 0, p == 1));
      send_frame(600, frame_control(0, 0));
      send_frame(600, frame_control(p == 0, p == 1));
      wait_drain();
      reg_read(addr_stalls(p), stalls);
      reg_read(addr_reads(p), reads);
      report_interval(p, int'(stalls[23:0]), int'(reads[23:0]));
      if (stalls != 0) fail($sformatf("pipe %0d alone at Nr = 12 counted %0d reader stalls", p, stalls));
      send_frame(600, frame_control(0, 0));
      wait_drain();
      reg_read(addr_stalls(p), later_stalls);
      reg_read(addr_reads(p), later_reads);
      if (later_stalls !== stalls || later_reads !== reads)
        fail($sformatf("pipe %0d counts changed inside an interval: %0d / %0d, then %0d / %0d",
                       p, stalls, reads, later_stalls, later_reads));
    end
    check_status_quiet(8'hFF);

    // Counts renewed in the cycle that sets BLOCK_DONE
    for (int p = 0; p < 2; p++) counts_with_block_done(p);
    reg_write(ADDR_STATUS, 32'hFF);
    check_status_quiet(8'hFF);

    paced_merges();
    $display("FIGURE reader_stall_ppm %0d", worst_stall_ppm);
  endtask

  // ===========================================================================
  // Run: capacity
  // ===========================================================================
  task automatic test_capacity();
    int rows;
    int cols;
    int unit;
    int need;
    int lag;
    int other_rows;
    int other_unit;
    int spare;
    int kept_start;
    int reserve;
    int spare_start;

    // Block mode at the largest block of the whole memory, pipe 1 left no range
    rows = rows_param;
    cols = 2;
    while (cols < 511 && block_need(rows, cols + 1) <= WORDS) cols++;
    note($sformatf("block at %0d x %0d, %0d words per bank", rows, cols, block_need(rows, cols)));
    reg_write(ADDR_SPLIT, WORDS);
    configure_block(0, rows, cols);
    configure_block(1, 8, 2);
    plan = {subslice(0, 1800, 0), subslice(1800, 150, 1)};
    send_frame(2000, frame_control(1, 1));
    while (kept_cells[0] + 1800 <= 2 * rows * cols) send_frame(2000, frame_control(0, 0));
    wait_drain();
    if (blocks_emitted[0] < 2) fail("largest block scenario emitted fewer than two blocks");
    if (!status_value[ST_CAPACITY + 1]) fail("pipe 1 block mode with no range did not flag capacity");
    check_status_quiet(8'hFF);

    // The same empty range in convolutional mode stops at its first ring
    reg_write(addr_mode(1), MODE_OFF);
    reg_write(addr_mode(1), MODE_CONV);
    send_frame(2000, frame_control(0, 1));
    wait_drain();
    check_status_quiet(8'hFF);

    // Convolutional mode at the largest depth, each pipe in turn fully primed.
    // The second pass leaves the other pipe 17 words, so that it stops at a
    // later ring after its bypass branch has delivered.
    for (int deep = 0; deep < 2; deep++) begin
      reserve = deep ? 17 : 0;
      rows = rows_param;
      while (conv_need(rows, 1) > WORDS - reserve) rows--;
      unit = 1;
      while (unit < 255 && conv_need(rows, unit + 1) <= WORDS - reserve) unit++;
      need = conv_need(rows, unit);
      other_rows = 16;
      other_unit = 1;
      while (other_unit < 255 && !(ring_end(other_rows, other_unit, 0) <= WORDS - need &&
                                    conv_need(other_rows, other_unit) > WORDS - need)) other_unit++;
      lag = 1;
      while (lag == rows % 8 || lag == other_rows % 8) lag++;
      note($sformatf("convolutional pipe %0d at Nr %0d M %0d using %0d words, other pipe Nr %0d M %0d over %0d words",
                     deep, rows, unit, need, other_rows, other_unit, WORDS - need));
      spare       = 1 - deep;
      kept_start  = kept_cells[deep];
      spare_start = outputs[spare];
      pipes_off();
      reg_write(ADDR_SPLIT, 32'(deep ? WORDS - need : need));
      reg_write(ADDR_MERGE_LAG, 32'(lag));
      configure_conv(deep, rows, unit);
      configure_conv(spare, other_rows, other_unit);
      plan = {subslice(0, 1900, deep), subslice(1900, 100, spare)};
      send_frame(2000, deep ? frame_control(1, 1, 1, 0, 12, 0) : frame_control(1, 1, 0, 1, 0, 12));
      while (kept_cells[deep] - kept_start < ((rows - 1) * unit + 2) * rows)
        send_frame(2000, frame_control(0, 0));
      send_frame(600, frame_control(0, 0));
      wait_drain();
      if (!status_value[ST_CAPACITY + spare]) fail($sformatf("pipe %0d over its range did not flag capacity", spare));
      if (status_value[ST_CAPACITY + deep])
        fail($sformatf("pipe %0d at its largest legal depth flagged capacity", deep));
      if (deep == 1 && outputs[spare] == spare_start)
        fail("over-range pipe delivered nothing from its bypass branch before stopping");
      check_status_quiet(8'hFF);
    end

    // Bypass branch of pipe 0 right below the range of pipe 1
    pipes_off();
    reg_write(ADDR_SPLIT, 32'(ring_words(9, 1, 0)));
    reg_write(ADDR_MERGE_LAG, 32'd2);
    configure_conv(0, 9, 1);
    configure_block(1, 8, 9);
    plan_alternating(720, 60, 12, 1'b1);
    send_frame(720, frame_control(1, 1));
    repeat (3) send_frame(720, frame_control(0, 0));
    wait_drain();
    if (blocks_emitted[1] < 4) fail("adjoining range scenario emitted fewer than four blocks");
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: schedule, register map and errors
  // ===========================================================================
  task automatic test_schedule();
    logic [11:0] listed [$];
    logic [11:0] unlisted [$];
    logic [31:0] value;
    apb_result_t result;

    // Reset values and the register map
    listed = {ADDR_ID, ADDR_PARAM, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C,
              ADDR_SPLIT, ADDR_MERGE_LAG, ADDR_STATUS, ADDR_IRQ_EN, ADDR_COMMIT, ADDR_FRAME_CTRL,
              ADDR_FRAME_CELLS, ADDR_FRAME_SYMS, ADDR_SCHED, 12'h17C};
    foreach (listed[k]) reg_check(listed[k]);
    for (int p = 0; p < 2; p++) begin
      reg_read(addr_stalls(p), value);
      if (value !== 32'h0) fail($sformatf("P%0d_BLOCK_STALLS reads %h after reset", p, value));
      reg_read(addr_reads(p), value);
      if (value !== 32'h0) fail($sformatf("P%0d_BLOCK_READS reads %h after reset", p, value));
    end
    unlisted = {12'h008, 12'h00C, 12'h038, 12'h03C, 12'h068, 12'h0FC, 12'h180, 12'h7FC, 12'hFFC};
    foreach (unlisted[k]) begin
      reg_check(unlisted[k]);
      reg_write(unlisted[k], $urandom);
    end
    reg_access(1'b0, 12'h003, 32'h0, 4'h0, result);
    reg_write(12'h016, 32'd9);
    reg_write(12'h02B, 32'd300);

    // Byte strobes
    reg_write(addr_cols(0), 32'h0000_01FF, 4'b0001);
    reg_write(addr_cols(0), 32'h0000_0100, 4'b0010);
    reg_write(addr_cols(0), 32'h0000_0000, 4'b0001);
    reg_write(addr_cols(0), 32'h0000_0001, 4'b0011);
    reg_write(addr_rows(1), 32'h0000_0000, 4'b0000);
    reg_write(ADDR_IRQ_EN, 32'h0000_FF00, 4'b0010);
    reg_write(ADDR_SCHED + 12'd20, 32'hFFFF_FFFF, 4'b1000);
    reg_write(ADDR_SCHED + 12'd20, 32'h1234_5678, 4'b0101);
    reg_write(ADDR_SPLIT, 32'h0000_0200, 4'b0010);
    reg_write(ADDR_SPLIT, 32'h0000_0300, 4'b0010);
    foreach (listed[k]) reg_check(listed[k]);
    reg_check(ADDR_SCHED + 12'd20);

    // Ranges
    reg_write(addr_rows(0), 32'd7);
    reg_write(addr_rows(0), 32'(rows_param + 1));
    reg_write(addr_rows(0), 32'd255);
    reg_write(addr_rows(0), 32'(rows_param));
    reg_write(addr_rows(1), 32'(rows_param));
    reg_write(addr_cols(1), 32'd1);
    reg_write(addr_cols(1), 32'd511);
    reg_write(addr_unit(0), 32'd0);
    reg_write(addr_unit(0), 32'd255);
    reg_write(ADDR_SPLIT, 32'd513);
    reg_write(ADDR_SPLIT, 32'd1023);
    reg_write(ADDR_SPLIT, 32'd0);
    reg_write(ADDR_SPLIT, 32'd512);
    reg_write(ADDR_MERGE_LAG, 32'd0);
    reg_write(ADDR_MERGE_LAG, 32'd5);
    reg_write(ADDR_MERGE_LAG, 32'd7);
    reg_write(ADDR_MERGE_LAG, 32'd4);
    reg_write(addr_mode(0), 32'd3);
    reg_write(ADDR_FRAME_CTRL, 32'hFFBF_BFFF);
    reg_write(ADDR_FRAME_CTRL, 32'h0000_0000);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    foreach (listed[k]) reg_check(listed[k]);

    // Writes that need both pipes off
    reg_write(ADDR_SPLIT, 32'd256);
    reg_write(ADDR_MERGE_LAG, 32'd1);
    configure_block(0, 8, 2);
    reg_write(addr_rows(0), 32'd9);
    reg_write(addr_cols(0), 32'd4);
    reg_write(addr_unit(0), 32'd2);
    reg_write(ADDR_SPLIT, 32'd200);
    reg_write(ADDR_MERGE_LAG, 32'd2);
    reg_write(addr_rows(1), 32'd9);
    reg_write(addr_rows(1), 32'd8);
    configure_conv(1, 8, 1);
    reg_write(addr_unit(1), 32'd3);
    reg_write(addr_mode(0), 32'd3);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_PARAM, 32'h0);
    reg_write(ADDR_FRAME_CELLS, 32'hFFFF);
    reg_write(addr_reads(0), 32'hFF);
    foreach (listed[k]) reg_check(listed[k]);
    reg_read(addr_reads(0), value);
    if (value !== 32'h0) fail("P0_BLOCK_READS changed by a write");

    // Full table of 32 subslices, commit and shadow locking
    reg_write(ADDR_IRQ_EN, 32'h01);
    plan.delete();
    for (int e = 0; e < 32; e++) plan.push_back(subslice(e * 20, 10 + (e % 3) * 3, e % 2));
    program_frame(frame_control(1, 1));
    reg_check(ADDR_COMMIT);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_write(ADDR_SCHED, 32'h0);
    reg_write(ADDR_SCHED + 12'd124, 32'h0);
    reg_write(ADDR_FRAME_CTRL, 32'h0);
    reg_check(ADDR_SCHED);
    reg_check(ADDR_FRAME_CTRL);
    push_frame(700, 1'b1, 0, 50);

    // Shadow written across a frame marker, the marker finds no commit
    wait_frame_started();
    #(CELL_EVENT_NS + 50.0);
    reg_check(ADDR_COMMIT);
    plan = {subslice(0, 30, 1), subslice(40, 30, 0), 32'h0, subslice(100, 50, 1)};
    reg_write(ADDR_SCHED, plan[0]);
    reg_write(ADDR_SCHED + 12'd4, plan[1]);
    push_frame(400, 1'b1, 0, 40);
    wait_frame_started();
    #(CELL_EVENT_NS + 50.0);
    reg_check(ADDR_STATUS);
    wait_pclk(6);
    if (irq !== 1'b1) fail("irq low after a frame without commit with NO_COMMIT enabled");
    reg_write(ADDR_STATUS, 32'h1);
    wait_pclk(6);
    if (irq !== 1'b0) fail("irq high after NO_COMMIT was cleared");
    reg_write(ADDR_SCHED + 12'd8, 32'h0);
    reg_write(ADDR_SCHED + 12'd12, plan[3]);
    reg_write(ADDR_FRAME_CTRL, frame_control(1, 0));
    reg_write(ADDR_COMMIT, 32'h1);
    push_frame(300, 1'b1, 0, 30);

    // Subslices that touch, a single cell, and the frame counters
    plan = {subslice(0, 50, 0), subslice(50, 50, 1), subslice(100, 1, 0), subslice(101, 99, 1)};
    send_frame(250, frame_control(0, 0));
    send_frame(250, frame_control(0, 1));
    send_frame(200, frame_control(0, 0), 1'b0);
    wait_frame_started();
    #(CELL_EVENT_NS + 50.0);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_FRAME_CELLS);
    reg_check(ADDR_FRAME_SYMS);
    reg_write(ADDR_STATUS, 32'h1);
    send_frame(120, frame_control(0, 0));
    wait_drain();
    check_status_quiet(8'hFF);
    reg_write(ADDR_IRQ_EN, 32'hFF);
    check_status_quiet(8'h00);
    reg_write(ADDR_IRQ_EN, 32'h00);
    wait_pclk(8);
  endtask

  // ===========================================================================
  // Reset tasks
  // ===========================================================================
  // Starts the first APB access in the first pclk cycle after a reset release
  task automatic first_access_after(logic [11:0] address);
    apb_result_t result;
    reg_access(1'b0, address, 32'h0, 4'h0, result);
    if (result.error) fail($sformatf("first access after a reset (%h) completed with pslverr", address));
  endtask

  // Traffic for the reset runs: block pipe 0 and convolutional pipe 1
  task automatic reset_traffic_setup(int cells = 400);
    configure_block(0, 8, 7);
    configure_conv(1, 8, 1);
    plan_alternating(cells, 30, 6, 1'b1);
  endtask

  task automatic check_reset_values();
    logic [11:0] listed [$];
    listed = {ADDR_ID, ADDR_PARAM, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C,
              ADDR_SPLIT, ADDR_MERGE_LAG, ADDR_STATUS, ADDR_IRQ_EN, ADDR_COMMIT, ADDR_FRAME_CTRL, ADDR_SCHED};
    foreach (listed[k]) reg_check(listed[k]);
  endtask

  // An APB write that presetn may cut: the register holds either value after it
  task automatic resolve_cut_write(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value);
    apb_result_t result;
    apb_transfer(1'b0, address, 32'h0, 4'h0, result);
    if (result.error || (result.data !== old_value && result.data !== new_value))
      fail($sformatf("register %h reads %h (pslverr %0b) new_value a write cut by presetn, expected %h or %h",
                     address, result.data, result.error, old_value, new_value));
    if (address == ADDR_IRQ_EN) begin
      mirror_irq_enable  = result.data[7:0];
      irq_enable_changed = $realtime;
    end
  endtask

  // ===========================================================================
  // APB read cut by cell_rst_n
  // ===========================================================================
  localparam logic [11:0] CUT_EARLIER   = ADDR_SCHED + 12'd16;
  localparam logic [11:0] CUT_TARGET    = ADDR_SCHED + 12'd36;
  localparam logic [31:0] EARLIER_VALUE = 32'h2C3A_0155;
  localparam logic [31:0] TARGET_VALUE  = 32'h5B0E_63A9;

  // Reads SCHED4, then SCHED9 with cell_rst_n asserted the given time after
  // the setup edge of the second read and held for the given length, then
  // reads SCHED9 again from the first pclk cycle after the release. The
  // three reads bypass the register model. Returns 0 for a read completed
  // before the assertion, 1 for one ended with pslverr, 2 for one completed
  // normally after it.
  task automatic cut_read(real offset, real length, output int outcome);
    apb_result_t earlier;
    apb_result_t result;
    apb_result_t after;
    realtime     asserted;
    real         phase;
    int          edges;

    reg_write(CUT_EARLIER, EARLIER_VALUE);
    reg_write(CUT_TARGET, TARGET_VALUE);
    while (apb_busy || apb_requests.size() > 0) @(posedge pclk);
    apb_transfer(1'b0, CUT_EARLIER, 32'h0, 4'h0, earlier);
    if (earlier.error || earlier.data !== EARLIER_VALUE)
      fail($sformatf("SCHED4 reads %h (pslverr %0b), expected %h", earlier.data, earlier.error, EARLIER_VALUE));

    @(posedge pclk);
    fork
      apb_transfer(1'b0, CUT_TARGET, 32'h0, 4'h0, result);
      begin
        #(pclk_period + offset);

        // An assertion at a cell_clk edge would race the flops that sample it
        phase = $realtime - last_cell_edge;
        if (phase < 0.05 || phase > cell_period - 0.05) #(0.1);
        drive_cell_reset(1'b0);
        asserted = $realtime;
        #(length);
        drive_cell_reset(1'b1);
      end
    join
    apb_transfer(1'b0, CUT_TARGET, 32'h0, 4'h0, after);

    if (result.finish <= asserted) begin
      outcome = 0;
      edges   = 0;
      if (result.error || result.data !== TARGET_VALUE)
        fail($sformatf("SCHED9 read before cell_rst_n returned %h (pslverr %0b), expected %h",
                       result.data, result.error, TARGET_VALUE));
    end else begin
      edges = int'($ceil((result.finish - asserted) / pclk_period));
      if (edges > 6)
        fail($sformatf("SCHED9 read completed %0d pclk edges after cell_rst_n was asserted", edges));
      if (result.error) begin
        outcome = 1;
        if (result.data !== 32'h0)
          fail($sformatf("SCHED9 read cut by cell_rst_n ended with pslverr and prdata %h", result.data));
      end else begin
        outcome = 2;
        if (result.data === EARLIER_VALUE)
          fail($sformatf("SCHED9 read cut by cell_rst_n returned the value of the read before it, %h",
                         result.data));
        else if (result.data !== TARGET_VALUE)
          fail($sformatf("SCHED9 read cut by cell_rst_n returned %h without pslverr, expected %h",
                         result.data, TARGET_VALUE));
        else if (edges > 3)
          fail($sformatf("SCHED9 read completed normally %0d pclk edges after cell_rst_n was asserted", edges));
      end
    end
    if (after.error || after.data !== 32'h0)
      fail($sformatf("SCHED9 read from the first pclk cycle after the release returned %h (pslverr %0b)",
                     after.data, after.error));
    note($sformatf("cell_rst_n %0.1f ns after the setup edge for %0.0f ns: %0d pclk cycles, %0d edges after it, pslverr %0b, prdata %h",
                   offset, length, result.cycles, edges, result.error, result.data));
  endtask

  // Offsets from the setup edge to one cycle past the completion of a read
  // that follows another, in steps that drift across both clocks
  task automatic cut_read_sweep();
    apb_result_t result;
    real         span;
    real         length;
    int          outcome;
    int          outcomes [3];

    while (apb_busy || apb_requests.size() > 0) @(posedge pclk);
    apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, result);
    apb_transfer(1'b0, ADDR_PARAM, 32'h0, 4'h0, result);
    span     = real'(result.cycles + 1) * pclk_period;
    outcomes = '{0, 0, 0};
    for (int step = 0; 0.7 + 3.3 * real'(step) < span; step++) begin
      case (step % 3)
        0:       length = 80.0;
        1:       length = 400.0;
        default: length = real'(rrange(90, 250));
      endcase
      cut_read(0.7 + 3.3 * real'(step), length, outcome);
      outcomes[outcome]++;
    end
    note($sformatf("cut reads: %0d completed before cell_rst_n, %0d ended with pslverr, %0d completed normally",
                   outcomes[0], outcomes[1], outcomes[2]));
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("cell_rst_n sweep did not span the read from before its answer to after its completion");
  endtask

  // ===========================================================================
  // Run: cell_rst_n alone in mid-traffic
  // ===========================================================================
  task automatic test_reset_cell();
    apb_result_t held;
    bit          inside_done;
    bit          offered;

    reg_write(ADDR_IRQ_EN, 32'h03);
    reset_traffic_setup();
    send_frame(400, frame_control(1, 1));
    send_frame(400, frame_control(0, 0));
    send_frame(400, frame_control(0, 0));
    wait_frame_started();
    #(1200.0);

    // Reset held for 2 us with the FIFO full, with an access inside it
    ready_mode = 2;
    #(1500.0);
    offered = out_valid;
    drive_cell_reset(1'b0);
    flush_input();
    push_frame(60, 1'b0);
    withdraw_percent = 20;
    #(500.0);
    ready_mode = 0;
    #(300.0);
    inside_done = 1'b0;
    fork
      begin
        reg_access(1'b1, addr_rows(0), 32'd20, 4'hF, held);
        inside_done = 1'b1;
      end
    join_none
    #(1200.0);
    if (!inside_done) fail("APB access during cell_rst_n did not complete while the reset was held");
    else if (!held.error) fail("APB access during cell_rst_n completed without pslverr");
    drive_cell_reset(1'b1);
    first_access_after(addr_rows(0));
    withdraw_percent = 0;
    if (!offered) fail("no output cell was offered when cell_rst_n was asserted");
    else if (old_outputs == 0) fail("the cell offered at cell_rst_n was not delivered");
    note($sformatf("%0d cells delivered after cell_rst_n, in_ready rose at edge %0d after the release",
                   old_outputs, ready_rise_edges));
    check_reset_values();
    wait_input_idle();

    // Reset across a pending write, which must have no effect
    reg_write(ADDR_IRQ_EN, 32'h03);
    reset_traffic_setup();
    send_frame(400, frame_control(1, 1));
    send_frame(400, frame_control(0, 0));
    wait_frame_started();
    #(800.0);
    fork
      reg_write(ADDR_IRQ_EN, 32'h0F);
    join_none
    wait_pclk(2);
    drive_cell_reset(1'b0);
    flush_input();
    #(500.0);
    drive_cell_reset(1'b1);
    first_access_after(ADDR_ID);
    check_reset_values();

    // A gapless block burst after reconfiguration never stalls the input
    reg_write(ADDR_IRQ_EN, 32'h03);
    configure_block(0, 16, 20);
    plan = {subslice(0, 500, 0)};
    count_stalls = 1'b1;
    send_frame(500, frame_control(1, 0));
    repeat (2) send_frame(500, frame_control(0, 0));
    wait_drain();
    count_stalls = 1'b0;
    if (input_stall_cycles != 0)
      fail($sformatf("gapless block burst after cell_rst_n stalled the input for %0d cycles", input_stall_cycles));
    if (blocks_emitted[0] < 4) fail("burst after cell_rst_n emitted too few blocks");
    check_status_quiet(8'hFF);

    // A register read cut by cell_rst_n at each phase of its handshake
    cut_read_sweep();
  endtask

  // ===========================================================================
  // Run: fec_rst_n alone in mid-traffic
  // ===========================================================================
  task automatic test_reset_fec();
    reset_traffic_setup();
    send_frame(400, frame_control(1, 1));
    send_frame(400, frame_control(0, 0));
    send_frame(400, frame_control(0, 0));
    wait_frame_started();
    #(1500.0);

    // Reset with cells in the FIFO and an offer waiting, then a reset with the FIFO full
    drive_fec_reset(1'b0);
    reg_check(ADDR_ID);
    reg_check(addr_rows(0));
    #(300.0);
    drive_fec_reset(1'b1);
    first_access_after(ADDR_ID);
    send_frame(400, frame_control(0, 0));
    send_frame(400, frame_control(0, 0));
    wait_frame_started();
    ready_mode = 2;
    #(1500.0);
    drive_fec_reset(1'b0);
    #(200.0);
    ready_mode = 0;
    #(200.0);
    drive_fec_reset(1'b1);
    send_frame(400, frame_control(0, 1));
    send_frame(400, frame_control(0, 0));
    wait_drain();
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: presetn alone in mid-traffic
  // ===========================================================================
  task automatic test_reset_apb();
    reg_write(ADDR_IRQ_EN, 32'h02);
    reset_traffic_setup();
    send_frame(400, frame_control(1, 1));
    send_frame(400, frame_control(0, 0));
    wait_frame_started();

    // Reset that cuts a write
    irq_enable_changed = $realtime + 1.0e9;
    fork
      reg_write(ADDR_IRQ_EN, 32'h00);
    join_none
    wait_pclk(3);
    drive_apb_reset(1'b0);
    #(100.0);
    drive_apb_reset(1'b1);
    first_access_after(ADDR_ID);
    resolve_cut_write(ADDR_IRQ_EN, 32'h02, 32'h00);
    reg_write(ADDR_IRQ_EN, 32'h02);

    // Reset while idle, irq comes back from STATUS
    send_frame(400, frame_control(0, 0));
    wait_frame_started();
    #(CELL_EVENT_NS + 50.0);
    drive_apb_reset(1'b0);
    #(400.0);
    drive_apb_reset(1'b1);
    first_access_after(ADDR_IRQ_EN);
    wait_pclk(6);
    if (irq !== 1'b1) fail("irq not restored after presetn with SWAP set and enabled");
    send_frame(400, frame_control(0, 1));
    wait_drain();
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: resets together, and minimum-length resets swept over a transfer
  // ===========================================================================
  task automatic restart_traffic(int cells = 400, int frames = 2);
    reset_traffic_setup(cells);
    send_frame(cells, frame_control(1, 1));
    repeat (frames - 1) send_frame(cells, frame_control(0, 0));
  endtask

  bit feeding;

  task automatic feed_frames(int cells);
    while (feeding) begin
      if (tx_queue.size() < cells) send_frame(cells, frame_control(0, 0), 1'b1, 1'b1, 1'b0);
      else @(posedge cell_clk);
    end
  endtask

  task automatic wait_output_transfer();
    realtime limit = $realtime + 100000.0;
    do begin
      @(posedge fec_clk);
      if ($realtime > limit) begin
        fail($sformatf("no output transfer in 100 us: in_ready %0b, %0d cells queued, %0d + %0d expected, frames %0d of %0d",
                       in_ready, tx_queue.size() + have_cell, stream[0].size(), stream[1].size(),
                       frames_accepted, frames_pushed));
        return;
      end
    end while (!(out_valid && out_ready));
  endtask

  task automatic test_reset_sweep();
    realtime     offsets [3];
    realtime     lengths [3];
    logic [31:0] value;

    // All three resets from a random start, twice
    for (int round = 0; round < 2; round++) begin
      restart_traffic();
      wait_frame_started();
      #(real'(rrange(200, 3000)));
      for (int k = 0; k < 3; k++) begin
        offsets[k] = real'(rnd(100));
        lengths[k] = 80.0 + real'(rnd(220));
      end
      fork
        begin #(offsets[0]); drive_cell_reset(1'b0); #(lengths[0]); drive_cell_reset(1'b1); end
        begin #(offsets[1]); drive_fec_reset(1'b0);  #(lengths[1]); drive_fec_reset(1'b1);  end
        begin #(offsets[2]); drive_apb_reset(1'b0);  #(lengths[2]); drive_apb_reset(1'b1);  end
      join
      flush_input();
      first_access_after(addr_mode(0));
      check_reset_values();
      restart_traffic();
      wait_drain();
      check_status_quiet(8'hFF);
      pipes_off();
    end

    // cell_rst_n of 80 ns at each phase of an APB access
    note("cell_rst_n sweep");
    restart_traffic(150);
    for (int step = 0; step < 24; step++) begin
      wait_frame_started();
      fork
        reg_write(ADDR_IRQ_EN, 32'h00);
      join_none
      @(posedge pclk);
      #(real'(step) * 6.9);
      drive_cell_reset(1'b0);
      #(80.0);
      drive_cell_reset(1'b1);
      flush_input();
      first_access_after(addr_mode(0));
      restart_traffic(150, 1);
    end
    wait_drain();

    // fec_rst_n of 80 ns at each phase after an output transfer
    note("fec_rst_n sweep");
    feeding = 1'b1;
    fork
      feed_frames(150);
    join_none
    for (int step = 0; step < 24; step++) begin
      wait_output_transfer();
      #(real'(step) * 4.3);
      drive_fec_reset(1'b0);
      #(80.0);
      drive_fec_reset(1'b1);
      #(real'(rrange(300, 600)));
    end
    feeding = 1'b0;
    wait_drain();

    // presetn of 80 ns at each phase of an APB write
    note("presetn sweep");
    for (int step = 0; step < 24; step++) begin
      irq_enable_changed = $realtime + 1.0e9;
      value = step % 2 ? 32'h00 : 32'h01;
      fork
        reg_write(ADDR_IRQ_EN, value);
      join_none
      @(posedge pclk);
      #(real'(step) * 6.9);
      drive_apb_reset(1'b0);
      #(80.0);
      drive_apb_reset(1'b1);
      first_access_after(ADDR_ID);
      resolve_cut_write(ADDR_IRQ_EN, 32'(mirror_irq_enable), value);
    end
    reg_write(ADDR_IRQ_EN, 32'h00);
    send_frame(400, frame_control(0, 1));
    wait_drain();
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: start branch, against a transmitter commutator across frames
  // ===========================================================================
  cell_t tx_lines [256][$];
  int    tx_position;

  // Transmitter interleaver: branch b delays by b * M of its own cells
  function automatic cell_t transmit(int rows, int unit);
    cell_t sent = random_cell();
    cell_t line_out;
    int    b = tx_position % rows;
    sent.tag = tx_position;
    tx_lines[b].push_back(sent);
    if (tx_lines[b].size() > b * unit) line_out = tx_lines[b].pop_front();
    else line_out = random_cell();
    line_out.position = tx_position;
    tx_position++;
    return line_out;
  endfunction

  task automatic push_branch_frame(int cells, int slice_start, int slice_length, int rows, int unit);
    cell_t offered;
    for (int k = 0; k < cells; k++) begin
      if (k >= slice_start && k < slice_start + slice_length) offered = transmit(rows, unit);
      else offered = random_cell();
      offered.frame  = k == 0;
      offered.symbol = (k % 64) == 0;
      offered.gap    = 0;
      tx_queue.push_back(offered);
    end
    frames_pushed++;
  endtask

  task automatic send_branch_frame(logic [31:0] control, int rows, int unit);
    wait_frame_started();
    program_frame(control);
    push_branch_frame(520, 230, 171, rows, unit);
  endtask

  task automatic test_branch();
    int rows = 12;
    int unit = 2;
    int start_branch;

    tx_position = 0;
    configure_block(0, 8, 6);
    configure_conv(1, rows, unit);
    plan = {subslice(0, 200, 0), subslice(230, 171, 1)};
    check_tags[1] = 1'b1;

    // The transmitter runs two frames before the receiver takes the pipe up
    send_branch_frame(frame_control(1, 0), rows, unit);
    send_branch_frame(frame_control(0, 0, 0, 1, 0, 5), rows, unit);
    start_branch = tx_position % rows;
    if (start_branch == 0) fail("start branch scenario begins at branch 0");
    note($sformatf("pipe 1 starts at branch %0d", start_branch));
    send_branch_frame(frame_control(0, 1, 0, 1, 0, start_branch), rows, unit);
    for (int f = 0; f < 7; f++) begin
      start_branch = tx_position % rows;
      if (f % 3 == 1) send_branch_frame(frame_control(0, 0, 0, 1, 0, start_branch), rows, unit);
      else send_branch_frame(frame_control(0, 0), rows, unit);
    end

    // Cells lost upstream, then a later frame takes the transmitter branch up.
    // The rings of the skipped branches now lag, so only the model is compared.
    check_tags[1] = 1'b0;
    for (int f = 0; f < 5; f++) begin
      repeat (1 + rnd(rows - 1)) void'(transmit(rows, unit));
      start_branch = tx_position % rows;
      send_branch_frame(frame_control(0, 0, 0, 1, 0, start_branch), rows, unit);
    end
    wait_drain();
    if (outputs[1] < 600) fail($sformatf("start branch scenario delivered only %0d pipe-1 cells", outputs[1]));
    check_status_quiet(8'hFF);

    // Both pipes convolutional, pipe 0 started at a branch while pipe 1 runs,
    // then start branches loaded at later frames on either pipe
    pipes_off();
    configure_conv(0, 10, 1);
    configure_conv(1, rows, unit);
    plan = {subslice(0, 200, 0), subslice(230, 171, 1)};
    send_frame(520, frame_control(0, 1));
    send_frame(520, frame_control(1, 0, 1, 0, 7, 0));
    for (int f = 0; f < 10; f++) begin
      if (f == 5) send_frame(520, frame_control(1, 1, 1, 1, 2, 9));
      else send_frame(520, frame_control(0, 0, f % 2 == 0, f % 3 == 0, rnd(10), rnd(rows)));
    end
    wait_drain();
    check_status_quiet(8'hFF);

    // Gapless pipe loaded just behind and just ahead of its commutator, so
    // that the load meets writes still in flight, beside a block pipe
    for (int p = 0; p < 2; p++) begin
      int here = 0;
      int target;
      int length;
      pipes_off();
      reg_write(ADDR_MERGE_LAG, 32'd4);
      configure_conv(p, 10, 1);
      configure_block(1 - p, 8, 6);
      for (int f = 0; f < 14; f++) begin
        target = f == 0 ? 0 : (here + 10 + (f % 4 == 3 ? 1 : -1 - f % 3)) % 10;
        length = 200 + (12 + f % 3 - target) % 10;
        plan   = {subslice(0, 100, p), subslice(100, 48, 1 - p), subslice(148, length - 100, p)};
        send_frame(length + 48, frame_control(f == 0, f == 0, p == 0 && f > 0, p == 1 && f > 0,
                                              p == 0 ? target : 0, p == 1 ? target : 0));
        here = (target + length) % 10;
      end
      wait_drain();
      check_status_quiet(8'hFF);
    end

    // Loads of branch 0 from branch 5, each right behind block writes of the
    // other pipe. The block pipe reads nothing, so a load of branch 0 must
    // cost no cycle and the gapless input must never stall.
    pipes_off();
    reg_write(ADDR_MERGE_LAG, 32'd4);
    configure_block(0, 8, 200);
    configure_conv(1, 16, 1);
    plan = {subslice(0, 60, 0), subslice(60, 21, 1)};
    input_stall_cycles = 0;
    count_stalls       = 1'b1;
    send_frame(81, frame_control(1, 1), 1'b1, 1'b1, 1'b0);
    repeat (11) send_frame(81, frame_control(0, 0, 0, 1, 0, 0), 1'b1, 1'b1, 1'b0);
    wait_drain();
    count_stalls = 1'b0;
    if (input_stall_cycles != 0)
      fail($sformatf("loads of branch 0 stalled the gapless input for %0d cycles", input_stall_cycles));
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: two block pipes sharing the reader
  // ===========================================================================
  task automatic test_shared();
    reg_write(ADDR_IRQ_EN, 32'hC0);
    handler_run = 1'b1;
    fork
      block_done_handler();
    join_none
    count_stalls = 1'b1;
    configure_block(0, 40, 50);
    configure_block(1, 8, 24);
    plan = {subslice(0, 808, 0), subslice(808, 192, 1)};
    send_frame(1000, frame_control(1, 1));
    repeat (5) send_frame(1000, frame_control(0, 0));
    check_held_counts(0, 100);
    check_held_counts(1, 860);
    wait_drain();
    handler_run = 1'b0;
    wait_pclk(40);
    if (input_stall_cycles != 0)
      fail($sformatf("two block pipes stalled the input for %0d cycles", input_stall_cycles));
    if (interleaved_cells == 0) fail("blocks of the two pipes did not interleave at the output");
    if (blocks_emitted[1] != 6) fail($sformatf("pipe 1 emitted %0d blocks, expected 6", blocks_emitted[1]));
    note($sformatf("%0d cells delivered inside a block of the other pipe", interleaved_cells));
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Run: cancel of a late commit
  // ===========================================================================
  task automatic expect_status(logic [1:0] frame_bits, string after);
    logic [31:0] value;
    #(CELL_EVENT_NS + 50.0);
    reg_read(ADDR_STATUS, value);
    if (value[1:0] !== frame_bits)
      fail($sformatf("STATUS %h after %s, SWAP and NO_COMMIT expected %b", value, after, frame_bits));
    reg_write(ADDR_STATUS, 32'h3);
  endtask

  task automatic expect_commit(bit pending, string after);
    logic [31:0] value;
    reg_read(ADDR_COMMIT, value);
    if (value !== 32'(pending)) fail($sformatf("COMMIT reads %h after %s", value, after));
  endtask

  // A COMMIT write, started when its request edge is clear of cell_clk
  // edges, with a frame start placed a given number of cell_clk edges after
  // the request is first sampled. The accesses bypass the register model,
  // which takes a write to act when it completes. Returns SWAP and NO_COMMIT
  // of that frame start and COMMIT after it, then leaves no commit pending.
  realtime last_cell_edge;

  always @(posedge cell_clk) last_cell_edge = $realtime;

  task automatic timed_commit_write(logic [31:0] data, int delay, output logic [1:0] frame_bits,
                                    output bit pending);
    apb_result_t result;
    real         phase;

    wait_input_idle();
    wait_pclk(12);
    do begin
      @(posedge pclk);
      phase = $realtime + 2.0 * pclk_period - last_cell_edge;
      phase = phase - cell_period * $floor(phase / cell_period);
    end while (phase < 1.0 || phase > cell_period - 1.0);
    fork
      apb_transfer(1'b1, ADDR_COMMIT, data, 4'hF, result);
      begin
        @(posedge pclk iff (psel === 1'b1 && penable === 1'b1));
        @(posedge cell_clk);
        repeat (delay) @(posedge cell_clk);
        #(1.0);
        push_frame(24);
      end
    join
    if (result.error) fail($sformatf("timed COMMIT write of %h completed with pslverr", data));
    wait_frame_started();
    wait_input_idle();
    #(CELL_EVENT_NS + 50.0);
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, 4'h0, result);
    frame_bits = result.data[1:0];
    apb_transfer(1'b0, ADDR_COMMIT, 32'h0, 4'h0, result);
    pending = result.data[0];
    apb_transfer(1'b1, ADDR_COMMIT, 32'h2, 4'hF, result);
    apb_transfer(1'b1, ADDR_STATUS, 32'h3, 4'hF, result);
    commit_pending = 1'b0;
    status_known[ST_SWAP]      = 1'b0;
    status_known[ST_NO_COMMIT] = 1'b0;
  endtask

  // The delay at which a commit just misses the frame start puts the write
  // in the cycle of the frame-start cell, and a cancel there must not stop
  // the swap. Commit and cancel are taken to act after the same latency.
  task automatic cancel_at_frame_start();
    apb_result_t result;
    logic [1:0]  frame_bits;
    logic [1:0]  want;
    bit          pending;
    int          missed_last;
    int          delay;
    logic [31:0] data;

    plan.delete();
    program_frame(32'h0);
    push_frame(24);
    wait_frame_started();
    expect_status(2'b10, "the empty table");

    missed_last = -1;
    for (int delay = 0; delay < 10; delay++) begin
      timed_commit_write(32'h1, delay, frame_bits, pending);
      note($sformatf("commit with the frame start %0d edges after the request: SWAP %0b, NO_COMMIT %0b, COMMIT %0b",
                     delay, frame_bits[1], frame_bits[0], pending));
      if (frame_bits == 2'b01 && pending) begin
        if (delay != missed_last + 1) fail($sformatf("commit at delay %0d missed a frame start that an earlier one met", delay));
        missed_last = delay;
      end else if (frame_bits != 2'b10 || pending) begin
        fail($sformatf("commit at delay %0d: STATUS bits %b, COMMIT %0b", delay, frame_bits, pending));
      end
    end
    if (missed_last < 0 || missed_last == 9) begin
      fail("no delay placed a COMMIT write at the frame-start cell");
      return;
    end

    // Cancel one cycle early, in the cycle, one cycle late, and bits 0 and 1 in the cycle
    for (int trial = 0; trial < 4; trial++) begin
      delay = trial < 3 ? missed_last + 1 - trial : missed_last;
      data  = trial < 3 ? 32'h2 : 32'h3;
      want  = trial == 0 ? 2'b01 : 2'b10;
      if (delay < 0) continue;
      apb_transfer(1'b1, ADDR_COMMIT, 32'h1, 4'hF, result);
      timed_commit_write(data, delay, frame_bits, pending);
      note($sformatf("COMMIT %0d with the frame start %0d edges after the request: SWAP %0b, NO_COMMIT %0b",
                     data, delay, frame_bits[1], frame_bits[0]));
      if (frame_bits !== want || pending)
        fail($sformatf("COMMIT %0d, %0d cycles before the frame-start cell: STATUS bits %b, COMMIT %0b, expected %b and 0",
                       data, missed_last - delay, frame_bits, pending, want));
    end
    reg_write(ADDR_STATUS, 32'h3);
  endtask

  task automatic test_cancel();
    apb_result_t result;
    logic [31:0] table4 [$];
    logic [31:0] table5 [$];
    logic [31:0] table6 [$];
    logic [31:0] table7 [$];

    configure_conv(0, 16, 1);
    configure_block(1, 8, 10);
    table4 = {subslice(0, 150, 1), subslice(150, 250, 0)};
    table5 = {subslice(0, 100, 1), subslice(300, 250, 0)};
    table6 = {subslice(50, 120, 0), subslice(170, 300, 1), subslice(480, 40, 0)};
    table7 = {subslice(10, 400, 0)};

    // Frames 1 to 4
    plan = {subslice(0, 200, 0), subslice(200, 160, 1)};
    send_frame(600, frame_control(1, 1));
    repeat (2) send_frame(600, frame_control(0, 0));
    plan = table4;
    send_frame(600, frame_control(0, 0));
    wait_frame_started();
    expect_status(2'b10, "frame start 4");

    // Table 5 committed just after frame start 5, then cancelled
    send_frame(600, 32'h0, 1'b0);
    wait_frame_started();
    expect_status(2'b01, "frame start 5");
    plan = table5;
    program_frame(frame_control(0, 1));
    expect_commit(1'b1, "a late commit");
    reg_access(1'b1, ADDR_SCHED + 12'd8, subslice(560, 20, 1), 4'hF, result);
    if (!result.error) fail("shadow write during a pending commit completed without pslverr");
    reg_write(ADDR_FRAME_CTRL, frame_control(1, 0));
    reg_check(ADDR_SCHED + 12'd8);
    reg_write(ADDR_COMMIT, 32'h2);
    expect_commit(1'b0, "a cancel");
    reg_access(1'b1, ADDR_SCHED + 12'd8, subslice(560, 20, 1), 4'hF, result);
    if (result.error) fail("shadow write after a cancel completed with pslverr");
    reg_check(ADDR_SCHED + 12'd8);
    reg_check(ADDR_FRAME_CTRL);
    plan = table6;
    program_frame(frame_control(0, 0));

    // Frame 6 on table 6
    send_frame(600, 32'h0, 1'b0);
    wait_frame_started();
    expect_status(2'b10, "frame start 6");

    // Cancel with nothing pending, bits 0 and 1 together
    reg_write(ADDR_COMMIT, 32'h2);
    expect_commit(1'b0, "a cancel with nothing pending");
    reg_write(ADDR_COMMIT, 32'h3);
    expect_commit(1'b0, "COMMIT 3 with nothing pending");
    plan = table7;
    program_frame(frame_control(1, 0));
    reg_write(ADDR_COMMIT, 32'h3);
    expect_commit(1'b0, "COMMIT 3 with a commit pending");
    send_frame(600, 32'h0, 1'b0);
    wait_frame_started();
    expect_status(2'b01, "frame start 7");

    // Frame 8 on table 7
    send_frame(600, frame_control(1, 0));
    wait_frame_started();
    expect_status(2'b10, "frame start 8");
    wait_drain();
    check_status_quiet(8'hFF);

    // Cancel in the cycle of an accepted frame-start cell
    cancel_at_frame_start();
    wait_drain();
    check_status_quiet(8'hFF);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cell_period = 12.152;
    if (!$value$plusargs("period_ns=%f", cell_period)) cell_period = 12.152;
    fec_period  = 10.416;
    pclk_period = 20.0;
    void'($urandom(seed));

    // Port and bench state
    cell_clk = 1'b0;
    fec_clk  = 1'b0;
    pclk     = 1'b0;
    cell_rst_n = 1'b1;
    fec_rst_n  = 1'b1;
    presetn    = 1'b1;
    in_valid = 1'b0;
    in_i = 12'h0;
    in_q = 12'h0;
    in_csi = 8'h0;
    in_sym_start = 1'b0;
    in_frame_start = 1'b0;
    out_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h0;
    pwdata = 32'h0;
    pstrb = 4'h0;
    pprot = 3'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    rows_param = 64;
    param_value = 32'h0;
    run_done = 1'b0;
    frames_accepted = 0;
    frames_pushed = 0;
    last_frame_time = -1.0e9;
    cells_accepted = 0;
    kept_cells = '{0, 0};
    last_frame_cells = 0;
    last_frame_symbols = 0;
    closed_all = '{0, 0};
    closed_primed = '{0, 0};
    intervals_closed = '{0, 0};
    blocks_emitted = '{0, 0};
    check_tags = '{1'b0, 1'b0};
    old_stream = 1'b0;
    old_outputs = 0;
    resync = '{1'b0, 1'b0};
    resync_dropped = 0;
    serial = '{0, 0};
    outputs = '{0, 0};
    last_output_time = 0;
    in_block = '{1'b0, 1'b0};
    interleaved_cells = 0;
    have_cell = 1'b0;
    gap_left = 0;
    withdraw_percent = 0;
    withdrawn_cells = 0;
    input_stall_cycles = 0;
    count_stalls = 1'b0;
    csi_low = 1;
    shift_max = 4;
    ready_mode = 0;
    ready_low_percent = 0;
    ready_period = 1;
    ready_phase = 0;
    count_slots = 1'b0;
    ready_slots = 0;
    missed_slots = 0;
    cell_reset_asserts = 0;
    cell_reset_releases = 0;
    fec_reset_asserts = 0;
    cell_release_time = 0;
    check_ready_rise = 1'b0;
    cell_cycles = 0;
    first_ready_cycle = -1;
    apb_busy = 1'b0;
    apb_timeout_stretch = 1'b0;
    worst_stall_ppm = 0;
    reported_stalls = '{0, 0};
    reported_reads = '{0, 0};
    interval_reports = 0;
    limit_check = 1'b0;
    intervals_over = 0;
    handler_run = 1'b0;
    feeding = 1'b0;
    write_window_start = 0;
    cell_release_edges = 0;
    fec_low_edges = 0;
    fec_high_edges = 0;
    ready_rise_edges = 0;
    ready_since_release = 1'b0;
    fec_release_edges = 0;
    fec_asserts_seen = 0;
    offer_pending = 1'b0;
    apb_release_edges = 0;
    tx_position = 0;

    // Resets act before any clock edge
    drive_cell_reset(1'b0);
    drive_fec_reset(1'b0);
    drive_apb_reset(1'b0);
    resync = '{1'b0, 1'b0};
    old_stream = 1'b0;

    // Asynchronous clocks from random phases
    fork
      begin
        #(cell_period * real'(rnd(1000)) / 1000.0);
        forever #(cell_period / 2.0) cell_clk = ~cell_clk;
      end
      begin
        #(fec_period * real'(rnd(1000)) / 1000.0);
        forever #(fec_period / 2.0) fec_clk = ~fec_clk;
      end
      begin
        #(pclk_period * real'(rnd(1000)) / 1000.0);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none

    // Watchdog
    fork
      begin
        #(3.0e6);
        $display("BENCH ERROR at %s in %s: watchdog expired", now_ns(), test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    check_cell_code();
    start_up();
    case (test_name)
      "workload":    test_workload();
      "block":       test_block();
      "conv":        test_conv();
      "capacity":    test_capacity();
      "schedule":    test_schedule();
      "reset_cell":  test_reset_cell();
      "reset_fec":   test_reset_fec();
      "reset_apb":   test_reset_apb();
      "reset_sweep": test_reset_sweep();
      "branch":      test_branch();
      "shared":      test_shared();
      "cancel":      test_cancel();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    handler_run = 1'b0;
    wait_drain();
    run_done = 1'b1;
    note($sformatf("%0d cells in, %0d + %0d cells out, %0d frames", cells_accepted, outputs[0], outputs[1],
                   frames_accepted));
    $display("FIGURE cycles %0d", cell_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
