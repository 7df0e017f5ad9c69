// -----------------------------------------------------------------------------
// tdi_async_fifo.sv
// 32-entry asynchronous FIFO with flush handshake
// -----------------------------------------------------------------------------

module tdi_async_fifo (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        w_valid,
  input  logic [25:0] w_data,
  output logic [5:0]  w_free,
  output logic        w_run,

  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        r_ready,
  output logic        r_valid,
  output logic [25:0] r_data
);

  localparam int DEPTH = 32;

  function automatic logic [5:0] to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int b = 4; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  logic       w_req;
  logic       r_ack;
  logic [5:0] wptr_gray;
  logic [5:0] rptr_gray;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [25:0] storage [DEPTH];
  logic [5:0]  wptr;
  logic        push;

  always_ff @(posedge wclk) begin
    if (push) begin
      storage[wptr[4:0]] <= w_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic       ack_sync;
  logic [5:0] rptr_sync;
  logic       w_running;
  logic       w_flush;
  logic [5:0] wptr_next;
  logic [5:0] rptr_seen;

  tdi_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (r_ack),
    .q     (ack_sync)
  );

  tdi_sync #(.WIDTH(6), .STAGES(4), .RESET_VALUE(6'd0)) u_rptr_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rptr_gray),
    .q     (rptr_sync)
  );

  // w_run is high exactly in the cycles whose write is kept, which includes
  // the last cycle of the drop phase and excludes the cycle that starts a flush.
  assign w_run     = !w_req && !ack_sync;
  assign push      = w_valid && w_run;
  assign w_flush   = w_running && ack_sync;
  assign wptr_next = w_flush ? 6'd0 : wptr + {5'd0, push};
  assign rptr_seen = from_gray(rptr_sync);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      w_req     <= 1'b1;
      w_running <= 1'b0;
      wptr      <= '0;
      wptr_gray <= '0;
      w_free    <= '0;
    end else begin
      if (w_req) begin
        w_req <= !ack_sync;
      end else if (!w_running) begin
        w_running <= !ack_sync;
      end else if (ack_sync) begin
        w_running <= 1'b0;
        w_req     <= 1'b1;
      end
      wptr      <= wptr_next;
      wptr_gray <= to_gray(wptr_next);
      w_free    <= w_run ? 6'd32 - (wptr_next - rptr_seen) : 6'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic       req_sync;
  logic [5:0] wptr_sync;
  logic       r_flush;
  logic [5:0] rptr;
  logic       slot_free;
  logic       offer;

  // The request chain starts at 1 so that a read side leaving reset waits for
  // the real level, which by then shows a write side that has flushed.
  tdi_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) u_req_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (w_req),
    .q     (req_sync)
  );

  // Two stages longer than the request chain, so that a pointer cleared by a
  // write-side reset arrives after the request that blocks new offers.
  tdi_sync #(.WIDTH(6), .STAGES(4), .RESET_VALUE(6'd0)) u_wptr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wptr_gray),
    .q     (wptr_sync)
  );

  assign slot_free = !r_valid || r_ready;
  assign offer     = !r_ack && !r_flush && !req_sync && slot_free && rptr_gray != wptr_sync;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      r_ack     <= 1'b1;
      r_flush   <= 1'b0;
      r_valid   <= 1'b0;
      rptr      <= '0;
      rptr_gray <= '0;
    end else if (r_ack) begin
      r_ack <= req_sync;
    end else if (r_flush || req_sync) begin
      if (slot_free) begin
        r_ack     <= 1'b1;
        r_flush   <= 1'b0;
        r_valid   <= 1'b0;
        rptr      <= '0;
        rptr_gray <= '0;
      end else begin
        r_flush <= 1'b1;
      end
    end else if (offer) begin
      r_valid   <= 1'b1;
      rptr      <= rptr + 6'd1;
      rptr_gray <= to_gray(rptr + 6'd1);
    end else if (r_ready) begin
      r_valid <= 1'b0;
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      r_data <= '0;
    end else if (offer) begin
      r_data <= storage[rptr[4:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge wclk) begin
    if (push) begin
      assert (w_free != 6'd0)
        else $error("tdi_async_fifo: write into a full FIFO");
    end
  end

endmodule
