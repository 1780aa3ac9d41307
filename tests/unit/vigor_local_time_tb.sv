// ============================================================================
// vigor_local_time_tb.sv : testbench of local time, pps and TIME_SET
// ============================================================================

`timescale 1ps / 1ps

module vigor_local_time_tb;

  localparam longint TICKS_PER_SECOND = 64'd16_384_000;
  localparam int     RESET_LENGTH     = 1_000_000;

  int unsigned ref_half;
  int unsigned core_half;
  longint      age_limit;

  logic        ref_clock;
  logic        core_clock;
  logic        ref_reset_raw;
  logic        core_reset_raw;
  logic        ref_reset;
  logic        core_reset;
  logic        pps;
  logic        set_valid;
  logic [31:0] set_seconds;
  logic        time_valid;
  logic [31:0] time_seconds;
  logic [23:0] time_ticks;
  logic        set_pending;

  // ==========================================================================
  // Device
  // ==========================================================================

  vigor_reset_sync u_ref_reset_sync (
    .clk       (ref_clock),
    .rst_n_in  (ref_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (ref_reset)
  );

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (core_reset)
  );

  vigor_local_time u_local_time (
    .ref_clk      (ref_clock),
    .ref_rst_n    (ref_reset),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset),
    .pps          (pps),
    .set_valid    (set_valid),
    .set_seconds  (set_seconds),
    .time_valid   (time_valid),
    .time_seconds (time_seconds),
    .time_ticks   (time_ticks),
    .set_pending  (set_pending)
  );

  initial begin
    ref_half   = 30518;
    core_half  = 5813;
    ref_clock  = 1'b0;
    core_clock = 1'b0;
    fork
      forever #(ref_half) ref_clock = ~ref_clock;
      begin
        #(333);
        forever #(core_half) core_clock = ~core_clock;
      end
    join_none
  end

  // ==========================================================================
  // Reference model on ref_clk
  // ==========================================================================

  int          errors;
  logic        model_pps_sample;
  logic        model_pps_previous;
  longint      model_ticks;
  longint      model_seconds;
  bit          model_valid;
  bit          model_pending;
  longint      model_pending_seconds;
  longint      last_event_time;
  int unsigned pps_edges;
  int unsigned wraps;

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge ref_clock or negedge ref_reset) begin
    if (!ref_reset) begin
      model_pps_sample   <= 1'b1;
      model_pps_previous <= 1'b1;
      model_ticks        = 0;
      model_seconds      = 0;
      model_valid        = 1'b0;
      model_pending      = 1'b0;
      last_event_time    = $time;
    end else begin
      // The counters must match the model in every cycle
      if (u_local_time.ticks != model_ticks[23:0] || u_local_time.seconds != model_seconds[31:0]
          || u_local_time.valid != model_valid) begin
        fail($sformatf("ref time %0d.%0d valid %0d, model %0d.%0d valid %0d", u_local_time.seconds,
                       u_local_time.ticks, u_local_time.valid, model_seconds, model_ticks, model_valid));
      end
      if (model_pps_sample && !model_pps_previous) begin
        model_ticks = 0;
        pps_edges++;
        last_event_time = $time;
        if (model_pending) begin
          model_seconds = model_pending_seconds;
          model_valid   = 1'b1;
          model_pending = 1'b0;
        end else begin
          model_seconds = (model_seconds + 1) % (64'd1 << 32);
        end
      end else if (model_ticks == TICKS_PER_SECOND - 1) begin
        model_ticks   = 0;
        model_seconds = (model_seconds + 1) % (64'd1 << 32);
        wraps++;
      end else begin
        model_ticks++;
      end
      model_pps_sample   <= pps;
      model_pps_previous <= model_pps_sample;
    end
  end

  // ==========================================================================
  // Snapshot checks on core_clk
  // ==========================================================================

  longint      last_change_time;
  longint      longest_refresh;
  logic [55:0] previous_snapshot;
  bit          checking;

  always @(negedge core_reset_raw or negedge ref_reset_raw) begin
    last_event_time = $time;
  end

  always @(posedge core_clock) begin
    longint model_linear;
    longint snapshot_linear;
    if ($isunknown({time_valid, set_pending})) fail("unknown time flags");
    if (!core_reset || !ref_reset || !core_reset_raw || !ref_reset_raw) last_event_time = $time;

    // Skip 2 us after a reset, a pps edge or a set
    if (checking && ($time - last_event_time > 2_000_000)) begin
      model_linear    = model_seconds * TICKS_PER_SECOND + model_ticks;
      snapshot_linear = longint'(time_seconds) * TICKS_PER_SECOND + longint'(time_ticks);
      if (time_valid != model_valid) fail($sformatf("time_valid %0d, model %0d", time_valid, model_valid));
      if (set_pending != model_pending) fail($sformatf("set_pending %0d, model %0d", set_pending, model_pending));
      if (time_ticks >= TICKS_PER_SECOND) fail($sformatf("ticks %0d", time_ticks));
      if (snapshot_linear > model_linear || model_linear - snapshot_linear > age_limit) begin
        fail($sformatf("snapshot %0d.%0d, model %0d.%0d", time_seconds, time_ticks, model_seconds, model_ticks));
      end
      if ({time_seconds, time_ticks} != previous_snapshot) begin
        if ($time - last_change_time > longest_refresh) longest_refresh = $time - last_change_time;
        last_change_time = $time;
      end
    end else begin
      last_change_time = $time;
    end
    previous_snapshot = {time_seconds, time_ticks};
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic pps_pulse();
    @(negedge ref_clock);
    pps = 1'b1;
    repeat (3 + $urandom % 200) @(negedge ref_clock);
    pps = 1'b0;
  endtask

  task automatic write_time_set(int unsigned value, bit model_now);
    @(negedge core_clock);
    set_valid   = 1'b1;
    set_seconds = value;
    @(negedge core_clock);
    set_valid   = 1'b0;
    set_seconds = $urandom;
    last_event_time = $time;
    if (model_now) begin
      model_pending         = 1'b1;
      model_pending_seconds = value;
    end

    // Pending shows from the cycle after the write, through the crossing
    repeat (100) begin
      @(posedge core_clock);
      if (!set_pending && core_reset) fail("set_pending dropped while the set crosses");
    end
  endtask

  task automatic ref_reset_pulse(int unsigned length);
    ref_reset_raw = 1'b0;
    #(length / 2);
    if (time_valid) fail("time valid in ref reset");
    #(length - length / 2);
    ref_reset_raw = 1'b1;
  endtask

  task automatic expect_time(bit valid, longint seconds);
    #(3_000_000);
    if (time_valid != valid || (valid && time_seconds != seconds)) begin
      fail($sformatf("time %0d valid %0d, expected %0d valid %0d", time_seconds, time_valid, seconds, valid));
    end
  endtask

  initial begin
    errors          = 0;
    checking        = 1'b0;
    age_limit       = 17;
    longest_refresh = 0;
    pps             = 1'b0;
    set_valid       = 1'b0;
    set_seconds     = '0;
    ref_reset_raw   = 1'b0;
    core_reset_raw  = 1'b0;
    #(RESET_LENGTH);
    ref_reset_raw   = 1'b1;
    core_reset_raw  = 1'b1;
    checking        = 1'b1;

    // Free running, invalid
    #(5_000_000);
    expect_time(1'b0, 0);

    // pps without a set counts a second
    pps_pulse();
    expect_time(1'b0, 1);
    if (pps_edges != 1) fail("pps edge not seen");

    // TIME_SET then pps
    write_time_set(1000, 1'b1);
    #(3_000_000);
    if (!set_pending) fail("set not pending");
    pps_pulse();
    expect_time(1'b1, 1000);
    pps_pulse();
    expect_time(1'b1, 1001);

    // Two sets before one pps, the last applies
    write_time_set(2000, 1'b1);
    #(1_500_000);
    write_time_set(3000, 1'b1);
    #(4_000_000);
    pps_pulse();
    expect_time(1'b1, 3000);

    // Sets in quick succession, back to back with the handshake
    for (int i = 0; i < 40; i++) begin
      write_time_set(4000 + i, 1'b1);
      #($urandom % 400_000);
    end
    #(3_000_000);
    pps_pulse();
    expect_time(1'b1, 4039);

    // Ref reset alone makes time invalid until set again
    #($urandom % 1_000_000);
    ref_reset_pulse(RESET_LENGTH);
    expect_time(1'b0, 0);
    pps_pulse();
    expect_time(1'b0, 1);
    write_time_set(5000, 1'b1);
    #(3_000_000);
    pps_pulse();
    expect_time(1'b1, 5000);

    // A set written during a ref reset is kept for the next pps
    ref_reset_raw = 1'b0;
    #(RESET_LENGTH / 2);
    write_time_set(6000, 1'b0);
    #(RESET_LENGTH / 2);
    ref_reset_raw = 1'b1;
    @(posedge ref_reset);
    model_pending         = 1'b1;
    model_pending_seconds = 6000;
    last_event_time       = $time;
    #(3_000_000);
    pps_pulse();
    expect_time(1'b1, 6000);

    // Core reset alone, local time keeps running
    for (int offset = 0; offset < 12; offset++) begin
      #(1_000_000 + offset * 61_035 + $urandom % 61_035);
      core_reset_raw = 1'b0;
      #(RESET_LENGTH + $urandom % 300_000);
      core_reset_raw = 1'b1;
      @(posedge core_reset);
      #(1_000_000);
      if (!time_valid || time_seconds != 6000 + offset) fail($sformatf("time not read again 1 us after core reset (%0d)", time_seconds));
      pps_pulse();
      last_event_time = $time;
    end
    expect_time(1'b1, 6012);

    // Ref reset at every ref cycle offset of a snapshot transfer
    for (int offset = 0; offset < 12; offset++) begin
      #(offset * 61_035 + $urandom % 61_035);
      ref_reset_pulse(RESET_LENGTH + $urandom % 300_000);
      expect_time(1'b0, 0);
      write_time_set(7000 + offset, 1'b1);
      #(2_000_000);
      pps_pulse();
      expect_time(1'b1, 7000 + offset);
    end

    // Both resets together, released in either order
    for (int order = 0; order < 2; order++) begin
      ref_reset_raw  = 1'b0;
      core_reset_raw = 1'b0;
      #(RESET_LENGTH);
      if (order == 0) ref_reset_raw = 1'b1;
      else            core_reset_raw = 1'b1;
      #($urandom % 500_000);
      ref_reset_raw  = 1'b1;
      core_reset_raw = 1'b1;
      expect_time(1'b0, 0);
      write_time_set(8000 + order, 1'b1);
      #(2_000_000);
      pps_pulse();
      expect_time(1'b1, 8000 + order);
    end

    // A pps already high when the ref reset ends is not an edge
    @(negedge ref_clock);
    pps = 1'b1;
    ref_reset_pulse(RESET_LENGTH);
    #(2_000_000);
    pps = 1'b0;
    expect_time(1'b0, 0);
    write_time_set(8002, 1'b1);
    #(2_000_000);
    pps_pulse();
    expect_time(1'b1, 8002);

    $display("FIGURE longest_refresh_ps %0d", longest_refresh);
    if (longest_refresh > 1_000_000) fail("snapshot older than 1 us");

    // A full second without pps on a fast ref clock wraps by itself
    checking  = 1'b0;
    ref_half  = 500;
    core_half = 50_000;
    age_limit = 10_000;
    #(20_000);
    checking  = 1'b1;
    last_event_time = $time;
    while (wraps == 0) #(1_000_000);
    #(3_000_000);
    if (time_seconds != 8003 || time_ticks > 10_000) fail($sformatf("wrap gave %0d.%0d", time_seconds, time_ticks));

    $display("FIGURE pps_edges %0d", pps_edges);
    $display("FIGURE wraps %0d", wraps);
    if (errors == 0) $display("PASS vigor_local_time_tb");
    else             $display("FAIL vigor_local_time_tb errors %0d", errors);
    $finish;
  end

endmodule
