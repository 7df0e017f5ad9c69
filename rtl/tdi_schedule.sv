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
  input  logic        commit_cancel,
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

  always_comb begin
    if (sched_index[5]) begin
      sched_rdata = sched_index[4:0] == 5'd0 ? shadow_control : 32'h0;
    end else begin
      sched_rdata = {1'b0, shadow[sched_index[4:0]]};
    end
  end

  // Each byte of each entry has its own enable from the index and strobe, so
  // a write never passes through the read mux (a read-modify-write here was
  // the worst setup path of the routed block).
  logic [ENTRIES-1:0] entry_select;
  logic               control_select;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_select[e] = sched_write && !sched_index[5] && sched_index[4:0] == e[4:0];
    end
  end

  assign control_select = sched_write && sched_index == 6'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        shadow[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int b = 0; b < 3; b++) begin
          if (entry_select[e] && sched_strb[b]) begin
            shadow[e][8*b +: 8] <= sched_wdata[8*b +: 8];
          end
        end
        if (entry_select[e] && sched_strb[3]) begin
          shadow[e][30:24] <= sched_wdata[30:24];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_control <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (control_select && sched_strb[b]) begin
          shadow_control[8*b +: 8] <= sched_wdata[8*b +: 8] & CONTROL_BITS[8*b +: 8];
        end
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
        commit_pending <= !swap_request && !commit_cancel;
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
