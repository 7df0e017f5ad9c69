// -----------------------------------------------------------------------------
// tdi_schedule.sv
// Double-buffered frame schedule and frame control
// -----------------------------------------------------------------------------

module tdi_schedule (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sched_write,
  input  logic [5:0]  sched_index,
  input  logic [31:0] sched_wdata,
  input  logic [3:0]  sched_strb,
  input  logic        commit_set,
  output logic [31:0] sched_rdata,
  output logic        commit_pending,
  output logic        ev_swap,
  output logic        ev_no_commit,

  input  logic        swap_request,
  input  logic [4:0]  act_index,
  output logic [31:0] act_entry,
  output logic [31:0] act_frame_ctrl
);

  localparam int          ENTRIES      = 32;
  localparam logic [31:0] CONTROL_BITS = 32'h007F_7F0F;

  // ---------------------------------------------------------------------------
  // Shadow tables
  // ---------------------------------------------------------------------------

  logic [30:0] shadow [ENTRIES];
  logic [31:0] shadow_control;
  logic [31:0] write_mask;
  logic [31:0] shadow_word;
  logic [31:0] merged_word;

  assign write_mask = {{8{sched_strb[3]}}, {8{sched_strb[2]}}, {8{sched_strb[1]}}, {8{sched_strb[0]}}};

  always_comb begin
    if (sched_index[5]) begin
      shadow_word = sched_index[4:0] == 5'd0 ? shadow_control : 32'h0;
    end else begin
      shadow_word = {1'b0, shadow[sched_index[4:0]]};
    end
  end

  assign sched_rdata = shadow_word;
  assign merged_word = (shadow_word & ~write_mask) | (sched_wdata & write_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        shadow[e] <= '0;
      end
      shadow_control <= '0;
    end else if (sched_write) begin
      if (!sched_index[5]) begin
        shadow[sched_index[4:0]] <= merged_word[30:0];
      end else if (sched_index[4:0] == 5'd0) begin
        shadow_control <= merged_word & CONTROL_BITS;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit and swap
  // ---------------------------------------------------------------------------

  logic swap;
  logic swapped;

  assign swap = swap_request && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      swapped        <= 1'b0;
      ev_swap        <= 1'b0;
      ev_no_commit   <= 1'b0;
    end else begin
      if (commit_pending) begin
        commit_pending <= !swap_request;
      end else begin
        commit_pending <= commit_set;
      end
      if (swap_request) begin
        swapped <= commit_pending;
      end
      ev_swap      <= swap;
      ev_no_commit <= swap_request && !commit_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // Active tables
  // ---------------------------------------------------------------------------

  logic [30:0] active [ENTRIES];
  logic [31:0] active_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        active[e] <= '0;
      end
      active_control <= '0;
    end else if (swap) begin
      for (int e = 0; e < ENTRIES; e++) begin
        active[e] <= shadow[e];
      end
      active_control <= shadow_control;
    end
  end

  assign act_entry      = {1'b0, active[act_index]};
  assign act_frame_ctrl = swapped ? active_control : 32'h0;

endmodule
