// -----------------------------------------------------------------------------
// tdi_writer.sv
// Block-mode writer and the single write pipeline
// -----------------------------------------------------------------------------

module tdi_writer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0][1:0]  mode,
  input  logic [1:0][7:0]  rows,
  input  logic [1:0][8:0]  cols,
  input  logic [9:0]       split,
  input  logic [1:0]       pipe_clear,

  // Grant from the issue stage
  input  logic             gr_cell,
  input  logic             gr_pipe,
  input  logic             gr_flagged,
  input  logic [15:0]      gr_code,

  // Block reader position
  input  logic [1:0]       rd_active,
  input  logic [1:0]       rd_buffer,
  input  logic [1:0][6:0]  rd_row,
  input  logic [1:0][8:0]  rd_col,

  // Ring write from the address stage
  input  logic             ring_valid,
  input  logic             ring_pipe,
  input  logic [2:0]       ring_bank,
  input  logic [8:0]       ring_addr,
  input  logic             ring_merge,
  input  logic [15:0]      ring_code,

  // Merge read served by the issue stage
  input  logic             merge_take,
  input  logic [1:0]       merge_age,

  input  logic [7:0][31:0] cap_data,

  // Pipe state for the issue stage
  output logic [1:0]       write_ok,
  output logic [1:0]       block_last,
  output logic [1:0]       block_stop,
  output logic [1:0][8:0]  buffer_words,
  output logic [1:0]       busy,

  // Bank ports
  output logic [7:0]       wr_en,
  output logic [8:0]       wr_addr,
  output logic [31:0]      wr_data,
  output logic [7:0]       mg_en,
  output logic [8:0]       mg_addr,

  output logic [1:0]       ev_abandon,
  output logic [1:0]       ev_capacity
);

  // ---------------------------------------------------------------------------
  // Buffer size
  // ---------------------------------------------------------------------------

  // Words of one buffer in each bank, ceil(Nr/8) * ceil(Nc/2), in two stages.
  // The configuration is static while the pipe is enabled.
  logic [1:0][8:0]  row_words;
  logic [1:0][4:0]  row_groups;
  logic [1:0][9:0]  size_low_q;
  logic [1:0][10:0] size_high_q;
  logic [1:0][12:0] size_q;
  logic [1:0][9:0]  pipe_words;
  logic [1:0][8:0]  pipe_base;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_words[p]  = 9'((10'(cols[p]) + 10'd1) >> 1);
      row_groups[p] = 5'((9'(rows[p]) + 9'd7) >> 3);
    end
    pipe_words[0] = split;
    pipe_words[1] = 10'd512 - split;
    pipe_base[0]  = 9'd0;
    pipe_base[1]  = split[8:0];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      size_low_q[p]  <= 10'(row_words[p] * row_groups[p][1:0]);
      size_high_q[p] <= 11'(row_words[p] * row_groups[p][4:2]);
      size_q[p]      <= 13'(size_low_q[p]) + (13'(size_high_q[p]) << 2);
    end
  end

  assign buffer_words[0] = size_q[0][8:0];
  assign buffer_words[1] = size_q[1][8:0];

  // ---------------------------------------------------------------------------
  // Block-mode position and staging word
  // ---------------------------------------------------------------------------

  logic [1:0]        loop_write_ok_q;
  logic [1:0]        stop_q;
  logic [1:0]        buffer_q;
  logic [1:0][6:0]   row_q;
  logic [1:0][8:0]   col_q;
  logic [1:0]        last_row_q;
  logic [1:0]        last_col_q;
  logic [1:0][8:0]   group_q;
  logic [1:0][8:0]   word_q;
  logic [1:0][15:0]  staging_q;

  logic [1:0]        granted;
  logic [1:0]        block_cell;
  logic [1:0][8:0]   base_now;
  logic [1:0][8:0]   base_next;
  logic [1:0]        same_now;
  logic [1:0]        read_past;
  logic [1:0]        read_past_next;
  logic [1:0]        needs_write;
  logic [1:0]        needs_next;
  logic [1:0]        over;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      granted[p]     = gr_cell && gr_pipe == 1'(p);
      block_cell[p]  = granted[p] && mode[p] == 2'd1;
      base_now[p]    = pipe_base[p] + (buffer_q[p] ? size_q[p][8:0] : 9'd0);
      base_next[p]   = pipe_base[p] + (buffer_q[p] ? 9'd0 : size_q[p][8:0]);
      over[p]        = {size_q[p], 1'b0} > 14'(pipe_words[p]);

      // A word in a buffer still being read waits for both of its cells to be
      // read. The check is made for the cell that is at the head next cycle,
      // against this cycle's reader position.
      same_now[p]       = rd_active[p] && rd_buffer[p] == buffer_q[p];
      needs_write[p]    = col_q[p][0] || last_col_q[p];
      read_past[p]      = rd_col[p] > col_q[p] || (rd_col[p] == col_q[p] && rd_row[p] >= row_q[p]);
      needs_next[p]     = !col_q[p][0] || 10'(col_q[p]) + 10'd2 == 10'(cols[p]);
      read_past_next[p] = 10'(rd_col[p]) > 10'(col_q[p]) + 10'd1 ||
                          (10'(rd_col[p]) == 10'(col_q[p]) + 10'd1 && rd_row[p] >= row_q[p]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_write_ok_q <= '1;
      stop_q          <= '0;
      buffer_q        <= '0;
      row_q           <= '0;
      col_q           <= '0;
      last_row_q      <= '0;
      last_col_q      <= '0;
      group_q         <= '0;
      word_q          <= '0;
      ev_abandon      <= '0;
      ev_capacity     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        ev_abandon[p]  <= 1'b0;
        ev_capacity[p] <= 1'b0;

        if (pipe_clear[p]) begin
          loop_write_ok_q[p] <= 1'b1;
          stop_q[p]          <= mode[p] == 2'd1 && over[p];
          ev_capacity[p]     <= mode[p] == 2'd1 && over[p];
          buffer_q[p]        <= 1'b0;
          row_q[p]           <= '0;
          col_q[p]           <= '0;
          last_row_q[p]      <= 1'b0;
          last_col_q[p]      <= 1'b0;
        end else begin
          if (block_cell[p] && gr_flagged)
            loop_write_ok_q[p] <= !same_now[p] || rd_col[p] != '0;
          else if (block_cell[p] && last_col_q[p])
            loop_write_ok_q[p] <= 1'b1;
          else if (block_cell[p])
            loop_write_ok_q[p] <= !same_now[p] || !needs_next[p] || read_past_next[p];
          else
            loop_write_ok_q[p] <= !same_now[p] || !needs_write[p] || read_past[p];

          if (block_cell[p] && gr_flagged) begin
            // Cell 0 of a block, in the same buffer after an abandon
            ev_abandon[p]  <= row_q[p] != '0 || col_q[p] != '0;
            row_q[p]       <= '0;
            col_q[p]       <= 9'd1;
            last_row_q[p]  <= 1'b0;
            last_col_q[p]  <= cols[p] == 9'd2;
            group_q[p]     <= base_now[p];
            word_q[p]      <= base_now[p];
          end else if (block_cell[p] && last_col_q[p]) begin
            col_q[p]      <= '0;
            last_col_q[p] <= 1'b0;
            if (last_row_q[p]) begin
              buffer_q[p]   <= !buffer_q[p];
              row_q[p]      <= '0;
              last_row_q[p] <= 1'b0;
              group_q[p]    <= base_next[p];
              word_q[p]     <= base_next[p];
            end else begin
              row_q[p]      <= row_q[p] + 7'd1;
              last_row_q[p] <= 8'(row_q[p]) + 8'd2 == rows[p];
              if (row_q[p][2:0] == 3'd7) begin
                group_q[p] <= group_q[p] + row_words[p];
                word_q[p]  <= group_q[p] + row_words[p];
              end else begin
                word_q[p]  <= group_q[p];
              end
            end
          end else if (block_cell[p]) begin
            col_q[p]      <= col_q[p] + 9'd1;
            last_col_q[p] <= 10'(col_q[p]) + 10'd2 == 10'(cols[p]);
            word_q[p]     <= word_q[p] + 9'(col_q[p][0]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (block_cell[p] && (gr_flagged || !col_q[p][0]))
        staging_q[p] <= gr_code;
    end
  end

  assign write_ok   = loop_write_ok_q;
  assign block_stop = stop_q;

  always_comb begin
    for (int p = 0; p < 2; p++)
      block_last[p] = last_row_q[p] && last_col_q[p];
  end

  // ---------------------------------------------------------------------------
  // Block write, address stage
  // ---------------------------------------------------------------------------

  logic        block_valid_q;
  logic        block_pipe_q;
  logic [2:0]  block_bank_q;
  logic [8:0]  block_addr_q;
  logic [31:0] block_data_q;
  logic        block_write;

  assign block_write = block_cell[gr_pipe] && !gr_flagged && needs_write[gr_pipe];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_valid_q <= 1'b0;
    else
      block_valid_q <= block_write;
  end

  // Loaded every cycle, which keeps the grant off the enable of these registers
  always_ff @(posedge clk) begin
    block_pipe_q <= gr_pipe;
    block_bank_q <= row_q[gr_pipe][2:0];
    block_addr_q <= word_q[gr_pipe];
    block_data_q <= col_q[gr_pipe][0] ? {gr_code, staging_q[gr_pipe]} : {16'd0, gr_code};
  end

  // ---------------------------------------------------------------------------
  // Write pipeline
  // ---------------------------------------------------------------------------

  // Stage n holds a write n cycles before its bank's write registers load.
  // Every write enters at stage 6, so it reaches port 0 seven cycles after
  // its cell's read. A merge read served a cycles after the grant leaves from
  // stage 7 - a, and its word is captured three cycles later, when the write
  // has reached stage 4 - a.
  localparam int STAGES = 7;
  localparam int INSERT = 6;

  logic [STAGES-1:0]  stage_valid_q;
  logic [STAGES-1:0]  stage_merge_q;
  logic [STAGES-1:0]  stage_merged_q;
  logic [STAGES-1:0]  stage_pipe_q;
  logic [2:0]         stage_bank_q [STAGES];
  logic [8:0]         stage_addr_q [STAGES];
  logic [31:0]        stage_data_q [STAGES];

  logic               new_valid;
  logic               new_merge;
  logic               new_pipe;
  logic [2:0]         new_bank;
  logic [8:0]         new_addr;
  logic [31:0]        new_data;

  always_comb begin
    if (ring_valid) begin
      new_valid = 1'b1;
      new_merge = ring_merge;
      new_pipe  = ring_pipe;
      new_bank  = ring_bank;
      new_addr  = ring_addr;
      new_data  = ring_merge ? {ring_code, 16'd0} : {16'd0, ring_code};
    end else begin
      new_valid = block_valid_q;
      new_merge = 1'b0;
      new_pipe  = block_pipe_q;
      new_bank  = block_bank_q;
      new_addr  = block_addr_q;
      new_data  = block_data_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge read and capture
  // ---------------------------------------------------------------------------

  logic [2:0]       read_stage;
  logic             read_issue;
  logic [2:0][1:0]  arrive_stage_q;
  logic [2:0][2:0]  arrive_bank_q;
  logic [2:0]       arrive_valid_q;
  logic             arrive;
  logic [1:0]       arrive_stage;
  logic [15:0]      merge_low;

  assign read_stage = 3'(3'd6 - 3'(merge_age));
  assign read_issue = merge_take && stage_valid_q[read_stage] && stage_merge_q[read_stage];

  always_comb begin
    mg_en = '0;
    if (read_issue)
      mg_en[stage_bank_q[read_stage]] = 1'b1;
  end

  assign mg_addr = stage_addr_q[read_stage];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid_q <= '0;
    end else begin
      arrive_valid_q <= {arrive_valid_q[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    arrive_stage_q <= {arrive_stage_q[1:0], 2'(2'd3 - merge_age)};
    arrive_bank_q  <= {arrive_bank_q[1:0], stage_bank_q[read_stage]};
  end

  assign arrive       = arrive_valid_q[2];
  assign arrive_stage = arrive_stage_q[2];
  assign merge_low    = cap_data[arrive_bank_q[2]][15:0];

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      for (int i = 0; i < STAGES; i++) begin
        if (i == INSERT)
          stage_valid_q[i] <= new_valid;
        else
          stage_valid_q[i] <= stage_valid_q[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGES; i++) begin
      if (i == INSERT) begin
        stage_merge_q[i]  <= new_merge;
        stage_merged_q[i] <= 1'b0;
        stage_pipe_q[i]   <= new_pipe;
        stage_bank_q[i]   <= new_bank;
        stage_addr_q[i]   <= new_addr;
        stage_data_q[i]   <= new_data;
      end else begin
        stage_merge_q[i]  <= stage_merge_q[i+1];
        stage_pipe_q[i]   <= stage_pipe_q[i+1];
        stage_bank_q[i]   <= stage_bank_q[i+1];
        stage_addr_q[i]   <= stage_addr_q[i+1];
        if (arrive && 32'(arrive_stage) == i + 1) begin
          stage_merged_q[i] <= 1'b1;
          stage_data_q[i]   <= {stage_data_q[i+1][31:16], merge_low};
        end else begin
          stage_merged_q[i] <= stage_merged_q[i+1];
          stage_data_q[i]   <= stage_data_q[i+1];
        end
      end
    end
  end

  // Writes in flight of each pipe
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      busy[p] = block_valid_q && block_pipe_q == 1'(p);
      for (int i = 0; i < STAGES; i++)
        busy[p] = busy[p] || (stage_valid_q[i] && stage_pipe_q[i] == 1'(p));
    end
  end

  // ---------------------------------------------------------------------------
  // Word to the bank's write registers
  // ---------------------------------------------------------------------------

  logic arrive_now;

  assign arrive_now = arrive && arrive_stage == 2'd0;

  always_comb begin
    wr_en = '0;
    if (stage_valid_q[0])
      wr_en[stage_bank_q[0]] = 1'b1;
  end

  assign wr_addr = stage_addr_q[0];
  assign wr_data = arrive_now ? {stage_data_q[0][31:16], merge_low} : stage_data_q[0];

  // verilator lint_off SYNCASYNCNET
  a_merge_read_served: assert property (@(posedge clk)
    !rst_n || !(stage_valid_q[0] && stage_merge_q[0] && !stage_merged_q[0] && !arrive_now))
    else $error("merge written without its read");
  // verilator lint_on SYNCASYNCNET

endmodule
