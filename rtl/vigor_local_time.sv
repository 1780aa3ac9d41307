// ============================================================================
// vigor_local_time.sv : pps-aligned local time and its core snapshot
// ============================================================================

// Each domain's reset is also sampled as data by the other domain
// verilator lint_off SYNCASYNCNET
module vigor_local_time (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        pps,

  input  logic        set_valid,
  input  logic [31:0] set_seconds,

  output logic        time_valid,
  output logic [31:0] time_seconds,
  output logic [23:0] time_ticks,
  output logic        set_pending
);
// verilator lint_on SYNCASYNCNET

  localparam logic [23:0] LAST_TICK = 24'd16_383_999;
  localparam logic [4:0]  SET_HOLD  = 5'd17;

  // Reference side
  logic        pps_sample;
  logic        pps_previous;
  logic        pps_edge;
  logic [23:0] ticks;
  logic [31:0] seconds;
  logic        valid;
  logic        pending;
  logic [31:0] pending_seconds;
  logic        core_reset_seen;
  logic        ref_hold;
  logic        request_sync;
  logic        request_seen;
  logic        acknowledge;
  logic        take;
  logic        take_set;
  logic [4:0]  set_hold_count;
  logic        set_due;

  // Reference side snapshot, read by the core after the acknowledge
  logic        snapshot_valid;
  logic [31:0] snapshot_seconds;
  logic [23:0] snapshot_ticks;
  logic        snapshot_pending;

  // Core side
  logic        ref_reset_seen;
  logic        core_hold;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        request;
  logic        request_set;
  logic [31:0] request_seconds;
  logic        started;
  logic        idle;
  logic        set_wanted;
  logic [31:0] set_hold;
  logic        set_in_flight;
  logic        time_pending;

  // ==========================================================================
  // Reference side
  // ==========================================================================

  // pps edge
  // The pps input has its own input delay, so one flop samples it. Both flops
  // reset high to avoid an edge from a pps that is already high.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      pps_sample   <= 1'b1;
      pps_previous <= 1'b1;
    end else begin
      pps_sample   <= pps;
      pps_previous <= pps_sample;
    end
  end

  assign pps_edge = pps_sample & ~pps_previous;

  // Core reset and request
  vigor_sync u_core_reset_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (core_rst_n),
    .q     (core_reset_seen)
  );

  assign ref_hold = ~core_reset_seen;

  vigor_sync u_request_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The request takes one stage more than the core reset, so a request
  // cleared by that reset is never taken. The request and the acknowledge
  // clear synchronously, under ref_hold, so that the snapshot load below
  // can only fall when ref_rst_n asserts.
  always_ff @(posedge ref_clk) begin
    if (ref_hold) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign take     = ~ref_hold & (request_seen != acknowledge);
  assign take_set = take & request_set;

  // A set is taken well under 1 us after its request, so holding it for 17
  // ref_clk cycles (1.04 us) keeps every earlier pps edge from applying it.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      set_hold_count <= '0;
    end else if (take_set) begin
      set_hold_count <= SET_HOLD;
    end else if (set_hold_count != 5'd0) begin
      set_hold_count <= set_hold_count - 5'd1;
    end
  end

  assign set_due = pending && (set_hold_count == 5'd0) && !take_set;

  // Time count
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ticks           <= '0;
      seconds         <= '0;
      valid           <= 1'b0;
      pending         <= 1'b0;
      pending_seconds <= '0;
    end else begin
      if (pps_edge) begin
        ticks <= '0;
        if (set_due) begin
          seconds <= pending_seconds;
          valid   <= 1'b1;
          pending <= 1'b0;
        end else begin
          seconds <= seconds + 1'b1;
        end
      end else if (ticks == LAST_TICK) begin
        ticks   <= '0;
        seconds <= seconds + 1'b1;
      end else begin
        ticks <= ticks + 1'b1;
      end

      if (take_set) begin
        pending         <= 1'b1;
        pending_seconds <= request_seconds;
      end
    end
  end

  // Acknowledge
  always_ff @(posedge ref_clk) begin
    if (ref_hold) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= ~acknowledge;
    end
  end

  // Snapshot registers have no reset. A ref reset must never disturb them
  // while the core side loads them.
  always_ff @(posedge ref_clk) begin
    if (take) begin
      snapshot_valid   <= valid;
      snapshot_seconds <= seconds;
      snapshot_ticks   <= ticks;
      snapshot_pending <= pending | take_set;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Ref reset and acknowledge
  vigor_sync u_ref_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ref_rst_n),
    .q     (ref_reset_seen)
  );

  assign core_hold = ~ref_reset_seen;

  vigor_sync u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // One stage more than the ref reset, as on the ref side. The acknowledge
  // and the request clear synchronously, under core_hold, so that the
  // request data load can only fall when core_rst_n asserts.
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign idle = (request == acknowledge_seen);

  // Set request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set_wanted <= 1'b0;
      set_hold   <= '0;
    end else if (set_valid) begin
      set_wanted <= 1'b1;
      set_hold   <= set_seconds;
    end else if (idle && !core_hold) begin
      set_wanted <= 1'b0;
    end
  end

  // Request launch
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      request <= 1'b0;
    end else if (idle) begin
      request <= ~request;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started       <= 1'b0;
      set_in_flight <= 1'b0;
    end else if (core_hold) begin
      started       <= 1'b0;
      set_in_flight <= 1'b0;
    end else if (idle) begin
      started       <= 1'b1;
      set_in_flight <= set_wanted;
    end
  end

  // Request data have no reset and change only at a launch, so a core reset
  // never disturbs them while the ref side reads them.
  always_ff @(posedge core_clk) begin
    if (idle && !core_hold) begin
      request_set     <= set_wanted;
      request_seconds <= set_hold;
    end
  end

  // Snapshot
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_valid   <= 1'b0;
      time_seconds <= '0;
      time_ticks   <= '0;
      time_pending <= 1'b0;
    end else if (core_hold) begin
      time_valid   <= 1'b0;
      time_seconds <= '0;
      time_ticks   <= '0;
      time_pending <= 1'b0;
    end else if (idle && started) begin
      time_valid   <= snapshot_valid;
      time_seconds <= snapshot_seconds;
      time_ticks   <= snapshot_ticks;
      time_pending <= snapshot_pending;
    end
  end

  assign set_pending = time_pending | set_in_flight | set_wanted;

endmodule
