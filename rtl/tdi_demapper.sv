// -----------------------------------------------------------------------------
// tdi_demapper.sv
// Cell counting and schedule walk for pipe selection
// -----------------------------------------------------------------------------

module tdi_demapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [7:0]  in_csi,
  input  logic        in_sym_start,
  input  logic        in_frame_start,
  output logic        in_ready,

  output logic        swap_request,
  output logic [4:0]  act_index,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] act_entry,
  input  logic [31:0] act_frame_ctrl,
  // verilator lint_on UNUSEDSIGNAL

  output logic        dm_valid,
  input  logic        dm_ready,
  output logic        dm_pipe,
  output logic [11:0] dm_i,
  output logic [11:0] dm_q,
  output logic [7:0]  dm_csi,
  output logic        dm_first,
  output logic        dm_block_start,
  output logic        dm_load_branch,
  output logic [6:0]  dm_start_branch,

  output logic [15:0] frame_cells,
  output logic [15:0] frame_symbols
);

  // ---------------------------------------------------------------------------
  // Stage flow
  // ---------------------------------------------------------------------------

  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic out_free;
  logic s2_move;
  logic s2_free;
  logic s1_move;
  logic s1_free;
  logic s0_move;
  logic s0_free;

  assign out_free = !dm_valid || dm_ready;
  assign s2_move  = s2_valid && out_free;
  assign s2_free  = !s2_valid || out_free;
  assign s1_move  = s1_valid && s2_free;
  assign s1_free  = !s1_valid || s2_free;
  assign s0_move  = s0_valid && s1_free;
  assign s0_free  = !s0_valid || s1_free;

  // ---------------------------------------------------------------------------
  // Input register and skid buffer
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        skid_valid;
  logic        skid_next;
  logic [33:0] in_cell;
  logic [33:0] skid_cell;
  logic [33:0] s0_cell;

  assign accept    = in_valid && in_ready;
  assign in_cell   = {in_frame_start, in_sym_start, in_i, in_q, in_csi};
  assign skid_next = skid_valid ? !s0_free : accept && !s0_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      s0_valid   <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (skid_valid || accept) begin
        s0_valid <= 1'b1;
      end else if (s0_free) begin
        s0_valid <= 1'b0;
      end
      skid_valid <= skid_next;
      in_ready   <= run && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (s0_free) begin
        s0_cell <= skid_cell;
      end
    end else if (accept) begin
      if (s0_free) begin
        s0_cell <= in_cell;
      end else begin
        skid_cell <= in_cell;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cell index and frame counts
  // ---------------------------------------------------------------------------

  logic        s0_frame_start;
  logic        s0_sym_start;
  logic [15:0] cell_count;
  logic [15:0] symbol_count;
  logic        framed;

  assign s0_frame_start = s0_cell[33];
  assign s0_sym_start   = s0_cell[32];
  assign swap_request   = s0_move && s0_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_count    <= '0;
      symbol_count  <= '0;
      framed        <= 1'b0;
      frame_cells   <= '0;
      frame_symbols <= '0;
    end else if (s0_move) begin
      if (s0_frame_start) begin
        if (framed) begin
          frame_cells   <= cell_count;
          frame_symbols <= symbol_count;
        end
        framed       <= 1'b1;
        cell_count   <= 16'd1;
        symbol_count <= {15'd0, s0_sym_start};
      end else begin
        if (cell_count != 16'hFFFF) begin
          cell_count <= cell_count + 16'd1;
        end
        if (s0_sym_start && symbol_count != 16'hFFFF) begin
          symbol_count <= symbol_count + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup and compare stages
  // ---------------------------------------------------------------------------

  logic [31:0] s1_cell;
  logic        s1_frame_start;
  logic [15:0] s1_index;
  logic [31:0] s2_cell;
  logic [15:0] s2_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      if (s1_free) begin
        s1_valid <= s0_valid;
      end
      if (s2_free) begin
        s2_valid <= s1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s0_move) begin
      s1_cell        <= s0_cell[31:0];
      s1_frame_start <= s0_frame_start;
      s1_index       <= s0_frame_start ? 16'd0 : cell_count;
    end
    if (s1_move) begin
      s2_cell  <= s1_cell;
      s2_index <= s1_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule walk
  // ---------------------------------------------------------------------------

  // The current entry and the next one are held in registers so that the
  // table read and the index compare sit in different cycles. The table has
  // already swapped when a frame-start cell enters the lookup stage, and entry
  // 0 is read there for it.
  logic        cur_valid;
  logic [15:0] cur_start;
  logic [13:0] cur_length;
  logic        cur_pipe;
  logic        next_ok;
  logic        next_valid;
  logic [15:0] next_start;
  logic [13:0] next_length;
  logic        next_pipe;
  logic [5:0]  fetch;
  logic [5:0]  fetch_next;
  logic        in_slice;
  logic [13:0] remain;

  logic        start_in_s1;
  logic        frame_move;
  logic        read_valid;
  logic        hit;
  logic        keep;
  logic [13:0] count;
  logic        saturated;
  logic        last;
  logic        advance;

  assign start_in_s1 = s1_valid && s1_frame_start;
  assign frame_move  = s1_move && s1_frame_start;
  assign act_index   = start_in_s1 ? 5'd0 : fetch[4:0];
  assign read_valid  = act_entry[29:16] != 14'd0 && (start_in_s1 || !fetch[5]);
  assign fetch_next  = fetch[5] ? fetch : fetch + 6'd1;

  assign hit       = cur_valid && !in_slice && s2_index == cur_start;
  assign keep      = in_slice || hit;
  assign count     = in_slice ? remain : cur_length;
  assign saturated = s2_index == 16'hFFFF;
  assign last      = keep && count == 14'd1 && !saturated;
  assign advance   = s2_move && last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_ok   <= 1'b0;
      fetch     <= '0;
      in_slice    <= 1'b0;
      remain    <= '0;
    end else if (frame_move) begin
      cur_valid <= read_valid;
      next_ok   <= 1'b0;
      fetch     <= 6'd1;
      in_slice    <= 1'b0;
    end else if (advance) begin
      cur_valid <= next_ok ? next_valid : read_valid;
      fetch     <= fetch_next;
      in_slice    <= 1'b0;
    end else begin
      if (s2_move && keep) begin
        in_slice <= 1'b1;
        remain <= saturated ? count : count - 14'd1;
      end
      if (!next_ok) begin
        next_ok <= 1'b1;
        fetch   <= fetch_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_move || (advance && !next_ok)) begin
      cur_start  <= act_entry[15:0];
      cur_length <= act_entry[29:16];
      cur_pipe   <= act_entry[30];
    end else if (advance) begin
      cur_start  <= next_start;
      cur_length <= next_length;
      cur_pipe   <= next_pipe;
    end
    if (!frame_move && (advance || !next_ok)) begin
      next_valid  <= read_valid;
      next_start  <= act_entry[15:0];
      next_length <= act_entry[29:16];
      next_pipe   <= act_entry[30];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame control and first cell of each pipe
  // ---------------------------------------------------------------------------

  logic [1:0] first_seen;
  logic [1:0] block_start;
  logic [1:0] load_branch;
  logic [6:0] start_branch [2];
  logic       first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen      <= 2'b00;
      block_start     <= 2'b00;
      load_branch     <= 2'b00;
      start_branch[0] <= '0;
      start_branch[1] <= '0;
    end else if (frame_move) begin
      first_seen      <= 2'b00;
      block_start     <= act_frame_ctrl[1:0];
      load_branch     <= act_frame_ctrl[3:2];
      start_branch[0] <= act_frame_ctrl[14:8];
      start_branch[1] <= act_frame_ctrl[22:16];
    end else if (s2_move && keep) begin
      first_seen[cur_pipe] <= 1'b1;
    end
  end

  assign first = !first_seen[cur_pipe];

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else if (s2_move) begin
      dm_valid <= keep;
    end else if (dm_ready) begin
      dm_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_move) begin
      dm_pipe         <= cur_pipe;
      dm_i            <= s2_cell[31:20];
      dm_q            <= s2_cell[19:8];
      dm_csi          <= s2_cell[7:0];
      dm_first        <= first;
      dm_block_start  <= first && block_start[cur_pipe];
      dm_load_branch  <= first && load_branch[cur_pipe];
      dm_start_branch <= first ? start_branch[cur_pipe] : 7'd0;
    end
  end

endmodule
