// -----------------------------------------------------------------------------
// tdi_reader.sv
// Input queue, issue stage and address stage
// -----------------------------------------------------------------------------

module tdi_reader (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0][1:0]   mode,
  input  logic [1:0][7:0]   rows,
  input  logic [1:0][8:0]   cols,
  input  logic [1:0][7:0]   unit,
  input  logic [9:0]        split,
  input  logic [1:0]        pipe_clear,

  // Compressed cells
  input  logic              cw_valid,
  output logic              cw_ready,
  input  logic              cw_pipe,
  input  logic [15:0]       cw_code,
  input  logic              cw_first,
  input  logic              cw_block_start,
  input  logic              cw_load_branch,
  input  logic [6:0]        cw_start_branch,

  // Writer
  input  logic [1:0]        write_ok,
  input  logic [1:0]        block_last,
  input  logic [1:0]        block_stop,
  input  logic [1:0][8:0]   buffer_words,
  input  logic [1:0]        write_busy,
  output logic              gr_cell,
  output logic              gr_pipe,
  output logic              gr_flagged,
  output logic [15:0]       gr_code,
  output logic [1:0]        rd_active,
  output logic [1:0]        rd_buffer,
  output logic [1:0][6:0]   rd_row,
  output logic [1:0][8:0]   rd_col,
  output logic              ring_valid,
  output logic              ring_pipe,
  output logic [2:0]        ring_bank,
  output logic [8:0]        ring_addr,
  output logic              ring_merge,
  output logic [15:0]       ring_code,
  output logic              merge_take,
  output logic [1:0]        merge_age,

  // Row tables
  output logic [1:0][6:0]   rt_rd_index,
  input  logic [1:0][10:0]  rt_rd_entry,
  output logic [1:0]        rt_wr_en,
  output logic [6:0]        rt_wr_index,
  output logic [10:0]       rt_wr_entry,

  // Bank reads
  output logic [7:0]        rd_en,
  output logic [8:0]        rd_addr,

  // Read pipeline
  output logic              tag_valid,
  output logic              tag_pipe,
  output logic [2:0]        tag_bank,
  output logic              tag_half,
  output logic              tag_bypass,
  output logic              tag_block_start,
  output logic [15:0]       tag_code,
  input  logic              mux_busy,
  input  logic              mux_valid,
  input  logic              dec_valid,

  // FIFO write side
  input  logic              w_run,
  input  logic [5:0]        w_free,

  // Status
  output logic [1:0]        ev_capacity,
  output logic [1:0]        ev_block_done,
  output logic [1:0][23:0]  int_stalls,
  output logic [1:0][23:0]  int_reads
);

  localparam logic [1:0] MODE_BLOCK = 2'd1;
  localparam logic [1:0] MODE_CONV  = 2'd2;

  typedef struct packed {
    logic        pipe;
    logic        stale;
    logic        begin_pipe;
    logic        first;
    logic        block_start;
    logic        load_branch;
    logic [6:0]  start_branch;
    logic [15:0] code;
  } cell_t;

  // A MODE write retires the cells of its pipe that are already queued
  function automatic cell_t aged(cell_t entry, logic [1:0] clear);
    aged       = entry;
    aged.stale = entry.stale || clear[entry.pipe];
  endfunction

  logic [1:0] conv_stop_q;

  // ===========================================================================
  // Input queue
  // ===========================================================================

  // Cells of a pipe that is off, stopped or not yet started by a flagged
  // block start are dropped here and take no issue cycle.
  logic [1:0]  accepting_q;
  logic        in_flagged;
  logic [1:0]  in_mode;
  logic        in_stopped;
  logic        in_accepting;
  logic        keep;
  cell_t       incoming;

  always_comb begin
    in_flagged   = cw_first && cw_block_start;
    in_mode      = mode[cw_pipe];
    in_stopped   = in_mode == MODE_CONV ? conv_stop_q[cw_pipe] : block_stop[cw_pipe];
    in_accepting = accepting_q[cw_pipe] && !pipe_clear[cw_pipe];
    keep         = cw_valid && cw_ready && (in_mode == MODE_BLOCK || in_mode == MODE_CONV) &&
                   !in_stopped && (in_accepting || in_flagged);
    // A start branch is taken only in convolutional mode and below Nr
    incoming     = '{pipe: cw_pipe, stale: 1'b0, begin_pipe: !in_accepting, first: cw_first,
                     block_start: cw_block_start,
                     load_branch: cw_first && cw_load_branch && in_mode == MODE_CONV &&
                                  8'(cw_start_branch) < rows[cw_pipe],
                     start_branch: cw_start_branch, code: cw_code};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (keep && cw_pipe == 1'(p) && !in_accepting)
          accepting_q[p] <= 1'b1;
        else if (pipe_clear[p])
          accepting_q[p] <= 1'b0;
      end
    end
  end

  // Seven stored entries and the head register that the issue stage reads
  cell_t       queue_q [7];
  logic [2:0]  queue_count_q;
  logic        queue_ready_q;
  logic        loop_valid_q;
  logic        head_new_q;
  cell_t       loop_head_q;

  logic        pop;
  logic        head_free;
  logic        take_stored;
  logic        take_incoming;
  logic        store;
  logic [2:0]  store_at;
  logic [2:0]  count_next;
  logic        valid_next;

  assign head_free     = !loop_valid_q || pop;
  assign take_stored   = head_free && queue_count_q != 3'd0;
  assign take_incoming = head_free && queue_count_q == 3'd0 && keep;
  assign store         = keep && !take_incoming;
  assign store_at      = queue_count_q - 3'(take_stored);
  assign count_next    = queue_count_q - 3'(take_stored) + 3'(store);
  assign valid_next    = take_stored || take_incoming || (loop_valid_q && !pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      queue_ready_q <= 1'b0;
      loop_valid_q  <= 1'b0;
      head_new_q    <= 1'b0;
    end else begin
      queue_count_q <= count_next;
      queue_ready_q <= 4'(count_next) + 4'(valid_next) < 4'd8;
      loop_valid_q  <= valid_next;
      head_new_q    <= take_stored || take_incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (take_stored)
      loop_head_q <= aged(queue_q[0], pipe_clear);
    else if (take_incoming)
      loop_head_q <= incoming;
    else
      loop_head_q <= aged(loop_head_q, pipe_clear);

    for (int i = 0; i < 7; i++) begin
      if (store && store_at == 3'(i))
        queue_q[i] <= incoming;
      else if (take_stored && i < 6)
        queue_q[i] <= aged(queue_q[i+1], pipe_clear);
      else
        queue_q[i] <= aged(queue_q[i], pipe_clear);
    end
  end

  assign cw_ready = queue_ready_q;

  // ===========================================================================
  // Issue stage
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Delay of branch 0, (Nr - 1) * M, in three stages
  // ---------------------------------------------------------------------------

  logic [1:0][6:0]        top_rows;
  logic [1:0][3:0][8:0]   top_part_q;
  logic [1:0][1:0][10:0]  top_half_q;
  logic [1:0][14:0]       top_delay_q;

  always_comb begin
    for (int p = 0; p < 2; p++)
      top_rows[p] = 7'(rows[p] - 8'd1);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 4; j++)
        top_part_q[p][j] <= 9'(top_rows[p] * unit[p][2*j +: 2]);
      top_half_q[p][0] <= 11'(top_part_q[p][0]) + (11'(top_part_q[p][1]) << 2);
      top_half_q[p][1] <= 11'(top_part_q[p][2]) + (11'(top_part_q[p][3]) << 2);
      top_delay_q[p]   <= 15'(top_half_q[p][0]) + (15'(top_half_q[p][1]) << 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Pipe geometry
  // ---------------------------------------------------------------------------

  logic [1:0][10:0] pipe_base;
  logic [1:0][10:0] pipe_limit;
  logic [1:0][8:0]  row_words;

  always_comb begin
    pipe_base[0]  = 11'd0;
    pipe_base[1]  = 11'(split);
    pipe_limit[0] = 11'(split);
    pipe_limit[1] = 11'd512;
    for (int p = 0; p < 2; p++)
      row_words[p] = 9'((10'(cols[p]) + 10'd1) >> 1);
  end

  // ---------------------------------------------------------------------------
  // Loop and walk state
  // ---------------------------------------------------------------------------

  logic [1:0][6:0]        loop_branch_q;
  logic [1:0]             loop_last_q;
  logic [1:0]             loop_walk_q;
  logic [1:0]             loop_jump_q;
  logic [1:0][6:0]        loop_row_q;
  logic [1:0]             loop_row_last_q;
  logic [1:0]             loop_col_last_q;
  logic [1:0]             loop_read_active_q;
  logic [4:1]             loop_merge_valid_q;
  logic [4:1][2:0]        loop_merge_bank_q;
  logic                   loop_room_q;
  logic                   loop_turn_q;
  logic                   loop_grant_q;
  logic [1:0]             loop_stall_q;

  logic [1:0][14:0]       delay_q;
  logic [1:0][7:0][10:0]  ring_base_q;
  logic [1:0]             ring_pending;

  // The first cycle of a start-branch load works from the state of branch 0
  logic                   head_load;
  logic                   fresh;
  logic [1:0][6:0]        src_branch;
  logic [1:0]             src_last;
  logic [1:0][14:0]       src_delay;
  logic [1:0][7:0][10:0]  src_base;
  logic [1:0]             src_delay_big;
  logic [1:0][9:0]        src_ring_words;
  logic [1:0][10:0]       src_ring_base;
  logic [1:0][10:0]       step_base;

  always_comb begin
    head_load = loop_head_q.load_branch;
    fresh     = loop_valid_q && head_load && mode[loop_head_q.pipe] == MODE_CONV &&
                !loop_walk_q[loop_head_q.pipe];

    for (int p = 0; p < 2; p++) begin
      if (fresh && loop_head_q.pipe == 1'(p)) begin
        src_branch[p] = '0;
        src_last[p]   = 1'b0;
        src_delay[p]  = top_delay_q[p];
        for (int b = 0; b < 8; b++)
          src_base[p][b] = pipe_base[p];
      end else begin
        src_branch[p] = loop_branch_q[p];
        src_last[p]   = loop_last_q[p];
        src_delay[p]  = delay_q[p];
        src_base[p]   = ring_base_q[p];
      end

      // Ring words, ceil((D + 2) / 2), saturated once no range can hold the ring
      src_delay_big[p]  = src_delay[p] > 15'd1022;
      src_ring_words[p] = src_delay_big[p] ? 10'h3ff : 10'((11'(src_delay[p][9:0]) + 11'd3) >> 1);
      src_ring_base[p]  = src_base[p][src_branch[p][2:0]];
      step_base[p]      = src_ring_base[p] + 11'(src_ring_words[p]) > 11'd1024 ?
                          11'd1024 : src_ring_base[p] + 11'(src_ring_words[p]);
    end
  end

  assign rt_rd_index = src_branch;

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  logic        head_pipe;
  logic [1:0]  head_mode;
  logic        head_conv;
  logic        head_block;
  logic        head_flagged;
  logic        head_stopped;
  logic        head_drop;
  logic        head_live;
  logic        at_target;
  logic        jump;
  logic        walk_need;
  logic        walk_drain;
  logic        head_read;
  logic [2:0]  head_bank;
  logic        head_write_ok;
  logic        head_deliver;
  logic        head_wait;
  logic        head_conflict;
  logic        head_room;

  logic        alone_slot;
  logic        alone_pipe;
  logic        alone_want;
  logic [2:0]  alone_bank;
  logic        alone_conflict;

  logic        merge_due;
  logic [2:0]  merge_due_bank;
  logic        claim;
  logic [2:0]  claim_bank;
  logic [3:1]  merge_free;
  logic [3:1]  merge_serve;

  logic        grant_cell;
  logic        grant_alone;
  logic        grant_deliver;
  logic        stall_cell;
  logic        stall_alone;
  logic        read_pipe;
  logic        walk_step;
  logic        merge_new;

  always_comb begin
    head_pipe     = loop_head_q.pipe;
    head_mode     = mode[head_pipe];
    head_conv     = head_mode == MODE_CONV;
    head_block    = head_mode == MODE_BLOCK;
    head_flagged  = loop_head_q.first && loop_head_q.block_start;
    head_stopped  = head_conv ? conv_stop_q[head_pipe] : block_stop[head_pipe];
    head_drop     = loop_head_q.stale || !(head_conv || head_block) || head_stopped;
    head_live     = loop_valid_q && !pipe_clear[head_pipe] && !head_drop;

    // A load walks the commutator up from branch 0, one branch a cycle. A walk
    // that lands away from the commutator waits for the pipe's writes to land,
    // because the branches it reaches again may still have a write in flight.
    at_target     = fresh ? loop_head_q.start_branch == '0 :
                            loop_head_q.start_branch == loop_branch_q[head_pipe];
    jump          = loop_walk_q[head_pipe] ? loop_jump_q[head_pipe] :
                    loop_head_q.start_branch != loop_branch_q[head_pipe];
    walk_need     = head_conv && head_load && !at_target;
    walk_drain    = head_conv && head_load && at_target && jump &&
                    (write_busy[head_pipe] || ring_pending[head_pipe]);

    head_read     = head_conv ? !src_last[head_pipe] : loop_read_active_q[head_pipe];
    head_bank     = head_conv ? src_branch[head_pipe][2:0] : loop_row_q[head_pipe][2:0];
    head_write_ok = head_conv || head_flagged || write_ok[head_pipe];
    head_deliver  = head_conv || head_read;
    head_wait     = walk_need || walk_drain || !head_write_ok;
    // A merge that has waited three cycles is served now, whatever the read
    merge_due      = loop_merge_valid_q[4];
    merge_due_bank = loop_merge_bank_q[4];
    head_conflict = head_read && merge_due && merge_due_bank == head_bank;
    head_room     = !head_deliver || loop_room_q;

    grant_cell    = w_run && head_live && !head_wait && !head_conflict && head_room;
    stall_cell    = w_run && head_live && !head_wait && head_conflict && head_room;
    walk_step     = w_run && head_live && walk_need;
    pop           = grant_cell || (w_run && loop_valid_q && !pipe_clear[head_pipe] && head_drop);

    // Block-mode reads alone, in a cycle without a cell at the head or while
    // the head cell waits for its word to be read, the pipes in turn
    alone_slot     = w_run && (!loop_valid_q || (head_live && !head_write_ok));
    alone_pipe     = loop_read_active_q[loop_turn_q] ? loop_turn_q : !loop_turn_q;
    alone_want     = alone_slot && loop_read_active_q[alone_pipe] && !pipe_clear[alone_pipe];
    alone_bank     = loop_row_q[alone_pipe][2:0];
    alone_conflict = merge_due && merge_due_bank == alone_bank;
    grant_alone    = alone_want && !alone_conflict && loop_room_q;
    stall_alone    = alone_want && alone_conflict && loop_room_q;

    read_pipe      = grant_alone ? alone_pipe : head_pipe;
    grant_deliver  = (grant_cell && head_deliver) || grant_alone;

    // An odd ring offset is a merge, which reads its word one to four cycles
    // after the cell's own read
    merge_new      = grant_cell && head_conv && head_read && rt_rd_entry[head_pipe][1];

    // Otherwise the oldest waiting merge whose bank the stage does not read
    // takes its bank. A read held back for FIFO room, a walk or the writer
    // takes no bank, so that back-pressure does not hold the merges until
    // they fall due.
    claim          = (w_run && head_live && !head_wait && head_read && head_room) ||
                     (alone_want && loop_room_q);
    claim_bank     = alone_want ? alone_bank : head_bank;
    for (int a = 1; a <= 3; a++)
      merge_free[a] = loop_merge_valid_q[a] && !(claim && loop_merge_bank_q[a] == claim_bank);
    merge_serve[3] = !merge_due && merge_free[3];
    merge_serve[2] = !merge_due && !merge_free[3] && merge_free[2];
    merge_serve[1] = !merge_due && !merge_free[3] && !merge_free[2] && merge_free[1];
  end

  assign gr_cell    = grant_cell;
  assign gr_pipe    = head_pipe;
  assign gr_flagged = head_flagged;
  assign gr_code    = loop_head_q.code;

  // ---------------------------------------------------------------------------
  // FIFO credit
  // ---------------------------------------------------------------------------

  // Every cell between the grant and the FIFO holds a slot
  logic       addr_deliver;
  logic       tag0_valid_q;
  logic       tag1_valid_q;
  logic [6:0] in_flight;
  logic [6:0] avail;
  logic       room_next;

  always_comb begin
    in_flight = 7'(addr_deliver) + 7'(tag0_valid_q) + 7'(tag1_valid_q) +
                7'(mux_busy) + 7'(mux_valid) + 7'(dec_valid);
    avail     = 7'(w_free) - in_flight;
    room_next = grant_deliver ? $signed(avail) >= 7'sd2 : $signed(avail) >= 7'sd1;
  end

  // ---------------------------------------------------------------------------
  // Merge claims, grant and stall flops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_merge_valid_q <= '0;
      loop_merge_bank_q  <= '0;
      merge_take         <= 1'b0;
      merge_age          <= '0;
      loop_room_q        <= 1'b0;
      loop_turn_q        <= 1'b0;
      loop_grant_q       <= 1'b0;
      loop_stall_q       <= '0;
    end else begin
      // Waiting merges by age, in cycles since their cell's grant
      loop_merge_valid_q[1] <= merge_new;
      loop_merge_bank_q[1]  <= head_bank;
      for (int a = 2; a <= 4; a++) begin
        loop_merge_valid_q[a] <= loop_merge_valid_q[a-1] && !merge_serve[a-1];
        loop_merge_bank_q[a]  <= loop_merge_bank_q[a-1];
      end

      // The writer issues the served merge's read in the next cycle
      merge_take <= merge_due || (|merge_serve);
      if (merge_due)
        merge_age <= 2'd3;
      else if (merge_serve[3])
        merge_age <= 2'd2;
      else if (merge_serve[2])
        merge_age <= 2'd1;
      else
        merge_age <= 2'd0;

      if (grant_alone)
        loop_turn_q <= !alone_pipe;

      loop_room_q  <= room_next;
      loop_grant_q <= grant_cell || grant_alone;

      for (int p = 0; p < 2; p++)
        loop_stall_q[p] <= (stall_cell && head_pipe == 1'(p)) || (stall_alone && alone_pipe == 1'(p));
    end
  end

  // ---------------------------------------------------------------------------
  // Commutator
  // ---------------------------------------------------------------------------

  logic [1:0] advance;

  always_comb begin
    for (int p = 0; p < 2; p++)
      advance[p] = head_pipe == 1'(p) && ((grant_cell && head_conv) || walk_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_branch_q <= '0;
      loop_last_q   <= '0;
      loop_walk_q   <= '0;
      loop_jump_q   <= '0;
      delay_q       <= '0;
      ring_base_q   <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pipe_clear[p] || (advance[p] && src_last[p])) begin
          loop_branch_q[p] <= '0;
          loop_last_q[p]   <= 1'b0;
          delay_q[p]       <= top_delay_q[p];
          for (int b = 0; b < 8; b++)
            ring_base_q[p][b] <= pipe_base[p];
        end else if (advance[p]) begin
          loop_branch_q[p] <= src_branch[p] + 7'd1;
          loop_last_q[p]   <= 8'(src_branch[p]) + 8'd2 == rows[p];
          delay_q[p]       <= src_delay[p] - 15'(unit[p]);
          ring_base_q[p]   <= src_base[p];
          ring_base_q[p][src_branch[p][2:0]] <= step_base[p];
        end

        if (pipe_clear[p] || (pop && head_pipe == 1'(p))) begin
          loop_walk_q[p] <= 1'b0;
          loop_jump_q[p] <= 1'b0;
        end else if (walk_step && head_pipe == 1'(p)) begin
          loop_walk_q[p] <= 1'b1;
          loop_jump_q[p] <= jump;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block reader
  // ---------------------------------------------------------------------------

  logic [1:0]       read_pending_q;
  logic [1:0]       read_buffer_q;
  logic [1:0]       read_next_buffer_q;
  logic [1:0]       read_first_q;
  logic [1:0][8:0]  read_col_q;
  logic [1:0][8:0]  read_word_q;
  logic [1:0][8:0]  read_col_word_q;

  logic [1:0]       block_read;
  logic [1:0]       block_done;
  logic [1:0]       block_finish;
  logic [1:0]       block_begin;
  logic [1:0][8:0]  next_base;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      block_read[p]   = (grant_cell && head_block && head_read && head_pipe == 1'(p)) ||
                        (grant_alone && alone_pipe == 1'(p));
      block_done[p]   = grant_cell && head_block && head_pipe == 1'(p) && block_last[p] && !head_flagged;
      block_finish[p] = block_read[p] && loop_row_last_q[p] && loop_col_last_q[p];
      block_begin[p]  = (!loop_read_active_q[p] || block_finish[p]) && (read_pending_q[p] || block_done[p]);
      next_base[p]    = pipe_base[p][8:0] + (read_next_buffer_q[p] ? buffer_words[p] : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_read_active_q <= '0;
      loop_row_q         <= '0;
      loop_row_last_q    <= '0;
      loop_col_last_q    <= '0;
      read_pending_q     <= '0;
      read_buffer_q      <= '0;
      read_next_buffer_q <= '0;
      read_first_q       <= '0;
      read_col_q         <= '0;
      read_word_q        <= '0;
      read_col_word_q    <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (pipe_clear[p]) begin
          loop_read_active_q[p] <= 1'b0;
          read_pending_q[p]     <= 1'b0;
          read_next_buffer_q[p] <= 1'b0;
        end else if (block_begin[p]) begin
          loop_read_active_q[p] <= 1'b1;
          read_pending_q[p]     <= read_pending_q[p] && block_done[p];
          read_buffer_q[p]      <= read_next_buffer_q[p];
          read_next_buffer_q[p] <= !read_next_buffer_q[p];
          read_first_q[p]       <= 1'b1;
          loop_row_q[p]         <= '0;
          loop_row_last_q[p]    <= 1'b0;
          read_col_q[p]         <= '0;
          loop_col_last_q[p]    <= 1'b0;
          read_word_q[p]        <= next_base[p];
          read_col_word_q[p]    <= next_base[p];
        end else if (block_finish[p]) begin
          loop_read_active_q[p] <= 1'b0;
        end else begin
          read_pending_q[p] <= read_pending_q[p] || (loop_read_active_q[p] && block_done[p]);
          if (block_read[p]) begin
            read_first_q[p] <= 1'b0;
            if (loop_row_last_q[p]) begin
              loop_row_q[p]      <= '0;
              loop_row_last_q[p] <= 1'b0;
              read_col_q[p]      <= read_col_q[p] + 9'd1;
              loop_col_last_q[p] <= 10'(read_col_q[p]) + 10'd2 == 10'(cols[p]);
              read_col_word_q[p] <= read_col_word_q[p] + 9'(read_col_q[p][0]);
              read_word_q[p]     <= read_col_word_q[p] + 9'(read_col_q[p][0]);
            end else begin
              loop_row_q[p]      <= loop_row_q[p] + 7'd1;
              loop_row_last_q[p] <= 8'(loop_row_q[p]) + 8'd2 == rows[p];
              if (loop_row_q[p][2:0] == 3'd7)
                read_word_q[p] <= read_word_q[p] + row_words[p];
            end
          end
        end
      end
    end
  end

  assign rd_active = loop_read_active_q;
  assign rd_buffer = read_buffer_q;
  assign rd_row    = loop_row_q;
  assign rd_col    = read_col_q;

  // ===========================================================================
  // Address stage
  // ===========================================================================

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_RING   = 2'd1;
  localparam logic [1:0] KIND_BYPASS = 2'd2;
  localparam logic [1:0] KIND_READ   = 2'd3;

  logic [1:0]   addr_kind_q;
  logic         addr_pipe_q;
  logic [2:0]   addr_bank_q;
  logic [6:0]   addr_branch_q;
  logic [10:0]  addr_entry_q;
  logic [9:0]   addr_delay_q;
  logic         addr_delay_big_q;
  logic [9:0]   addr_ring_words_q;
  logic [10:0]  addr_ring_base_q;
  logic [8:0]   addr_word_q;
  logic         addr_half_q;
  logic         addr_block_start_q;
  logic [15:0]  addr_code_q;

  always_ff @(posedge clk) begin
    if (grant_alone || (grant_cell && head_block && head_read))
      addr_kind_q <= KIND_READ;
    else if (head_conv && head_read)
      addr_kind_q <= KIND_RING;
    else if (head_conv)
      addr_kind_q <= KIND_BYPASS;
    else
      addr_kind_q <= KIND_WRITE;

    addr_pipe_q        <= read_pipe;
    addr_bank_q        <= grant_alone ? alone_bank : head_bank;
    addr_branch_q      <= src_branch[head_pipe];
    addr_entry_q       <= rt_rd_entry[head_pipe];
    addr_delay_q       <= src_delay[head_pipe][9:0];
    addr_delay_big_q   <= src_delay_big[head_pipe];
    addr_ring_words_q  <= src_ring_words[head_pipe];
    addr_ring_base_q   <= src_ring_base[head_pipe];
    addr_word_q        <= read_word_q[read_pipe];
    addr_half_q        <= read_col_q[read_pipe][0];
    addr_block_start_q <= read_first_q[read_pipe];
    addr_code_q        <= loop_head_q.code;
  end

  logic addr_ring;
  logic addr_bypass;
  logic addr_read;

  assign addr_ring    = loop_grant_q && addr_kind_q == KIND_RING;
  assign addr_bypass  = loop_grant_q && addr_kind_q == KIND_BYPASS;
  assign addr_read    = loop_grant_q && addr_kind_q == KIND_READ;
  assign addr_deliver = loop_grant_q && addr_kind_q != KIND_WRITE;

  always_comb begin
    ring_pending              = '0;
    ring_pending[addr_pipe_q] = addr_ring;
  end

  // ---------------------------------------------------------------------------
  // Ring offsets and addresses
  // ---------------------------------------------------------------------------

  logic [9:0]  offset;
  logic        primed;
  logic        fits;
  logic        ring_live;
  logic        bypass_live;
  logic        cap_fail;
  logic        at_delay;
  logic        at_end;
  logic [9:0]  read_offset;
  logic        ring_deliver;
  logic [8:0]  ring_read_word;

  always_comb begin
    offset       = addr_entry_q[10:1];
    primed       = addr_entry_q[0];
    fits         = !addr_delay_big_q &&
                   12'(addr_ring_base_q) + 12'(addr_ring_words_q) <= 12'(pipe_limit[addr_pipe_q]);
    ring_live    = addr_ring && !conv_stop_q[addr_pipe_q] && fits;
    cap_fail     = addr_ring && !conv_stop_q[addr_pipe_q] && !fits;
    bypass_live  = addr_bypass && !conv_stop_q[addr_pipe_q];

    // Read offset (o + 2) mod (D + 2), where o is at most D + 1
    at_delay     = offset == addr_delay_q;
    at_end       = offset == addr_delay_q + 10'd1;
    if (at_delay)
      read_offset = 10'd0;
    else if (at_end)
      read_offset = 10'd1;
    else
      read_offset = offset + 10'd2;

    ring_deliver   = ring_live && (primed || at_delay);
    ring_read_word = addr_ring_base_q[8:0] + read_offset[9:1];
  end

  // Row table update
  always_comb begin
    rt_wr_en              = '0;
    rt_wr_en[addr_pipe_q] = ring_live;
  end

  assign rt_wr_index = addr_branch_q;
  assign rt_wr_entry = {at_end ? 10'd0 : offset + 10'd1, primed || at_delay};

  // Ring write into the write pipeline
  assign ring_valid = ring_live;
  assign ring_pipe  = addr_pipe_q;
  assign ring_bank  = addr_bank_q;
  assign ring_addr  = addr_ring_base_q[8:0] + offset[9:1];
  assign ring_merge = offset[0];
  assign ring_code  = addr_code_q;

  // Bank read
  always_comb begin
    rd_en              = '0;
    rd_en[addr_bank_q] = ring_deliver || addr_read;
  end

  assign rd_addr = addr_read ? addr_word_q : ring_read_word;

  // Capacity stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_stop_q <= '0;
      ev_capacity <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        ev_capacity[p] <= cap_fail && addr_pipe_q == 1'(p);
        if (pipe_clear[p])
          conv_stop_q[p] <= 1'b0;
        else if (cap_fail && addr_pipe_q == 1'(p))
          conv_stop_q[p] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Read pipeline tags, cycles 0 and 1
  // ===========================================================================

  logic        tag0_pipe_q;
  logic [2:0]  tag0_bank_q;
  logic        tag0_half_q;
  logic        tag0_bypass_q;
  logic        tag0_block_start_q;
  logic [15:0] tag0_code_q;

  logic        tag1_pipe_q;
  logic [2:0]  tag1_bank_q;
  logic        tag1_half_q;
  logic        tag1_bypass_q;
  logic        tag1_block_start_q;
  logic [15:0] tag1_code_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0_valid_q <= 1'b0;
      tag1_valid_q <= 1'b0;
    end else begin
      tag0_valid_q <= ring_deliver || bypass_live || addr_read;
      tag1_valid_q <= tag0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    tag0_pipe_q        <= addr_pipe_q;
    tag0_bank_q        <= addr_bank_q;
    tag0_half_q        <= addr_read ? addr_half_q : read_offset[0];
    tag0_bypass_q      <= addr_kind_q == KIND_BYPASS;
    tag0_block_start_q <= addr_read && addr_block_start_q;
    tag0_code_q        <= addr_code_q;

    tag1_pipe_q        <= tag0_pipe_q;
    tag1_bank_q        <= tag0_bank_q;
    tag1_half_q        <= tag0_half_q;
    tag1_bypass_q      <= tag0_bypass_q;
    tag1_block_start_q <= tag0_block_start_q;
    tag1_code_q        <= tag0_code_q;
  end

  assign tag_valid       = tag1_valid_q;
  assign tag_pipe        = tag1_pipe_q;
  assign tag_bank        = tag1_bank_q;
  assign tag_half        = tag1_half_q;
  assign tag_bypass      = tag1_bypass_q;
  assign tag_block_start = tag1_block_start_q;
  assign tag_code        = tag1_code_q;

  // Every read presented in cycle 0 reaches the FIFO write port at the end of
  // cycle 4. The FIFO drops it there while it flushes.
  // verilator lint_off SYNCASYNCNET
  a_read_latency: assert property (@(posedge clk)
    !rst_n || dec_valid == $past(tag0_valid_q, 4))
    else $error("read latency is not five cycles");
  // verilator lint_on SYNCASYNCNET

  // ===========================================================================
  // Stall and read counts
  // ===========================================================================

  logic [1:0]        count_read_q;
  logic [1:0]        count_close_q;
  logic [1:0]        count_restart_q;
  logic [1:0][23:0]  interval_reads_q;
  logic [1:0][23:0]  interval_stalls_q;
  logic [1:0]        done_q;
  logic [1:0][23:0]  done_reads_q;
  logic [1:0][23:0]  done_stalls_q;

  logic [1:0]        restart;
  logic [1:0][23:0]  reads_sum;
  logic [1:0][23:0]  stalls_sum;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      // A convolutional interval closes as its flagged cell reaches the head
      restart[p]    = head_new_q && loop_valid_q && !loop_head_q.stale && head_conv &&
                      head_flagged && !loop_head_q.begin_pipe && head_pipe == 1'(p);
      reads_sum[p]  = interval_reads_q[p] + 24'(count_read_q[p] && !(&interval_reads_q[p]));
      stalls_sum[p] = interval_stalls_q[p] + 24'(loop_stall_q[p] && !(&interval_stalls_q[p]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read_q      <= '0;
      count_close_q     <= '0;
      count_restart_q   <= '0;
      interval_reads_q  <= '0;
      interval_stalls_q <= '0;
      done_q            <= '0;
      done_reads_q      <= '0;
      done_stalls_q     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        count_read_q[p]    <= (grant_cell && head_read && head_pipe == 1'(p)) ||
                              (grant_alone && alone_pipe == 1'(p));
        count_close_q[p]   <= block_finish[p];
        count_restart_q[p] <= restart[p] && !pipe_clear[p];
        done_q[p]          <= !pipe_clear[p] && (count_close_q[p] || count_restart_q[p]);

        if (pipe_clear[p]) begin
          interval_reads_q[p]  <= '0;
          interval_stalls_q[p] <= '0;
        end else if (count_close_q[p]) begin
          done_reads_q[p]      <= reads_sum[p];
          done_stalls_q[p]     <= stalls_sum[p];
          interval_reads_q[p]  <= '0;
          interval_stalls_q[p] <= '0;
        end else if (count_restart_q[p]) begin
          done_reads_q[p]      <= interval_reads_q[p];
          done_stalls_q[p]     <= interval_stalls_q[p];
          interval_reads_q[p]  <= 24'(count_read_q[p]);
          interval_stalls_q[p] <= 24'(loop_stall_q[p]);
        end else begin
          interval_reads_q[p]  <= reads_sum[p];
          interval_stalls_q[p] <= stalls_sum[p];
        end
      end
    end
  end

  assign ev_block_done = done_q;
  assign int_reads     = done_reads_q;
  assign int_stalls    = done_stalls_q;

endmodule
