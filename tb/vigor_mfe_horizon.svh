// ============================================================================
// vigor_mfe_horizon.svh : far-horizon run across a seconds carry
// ============================================================================

  // --------------------------------------------------------------------------
  // Far horizon late in a second
  // --------------------------------------------------------------------------

  // TIME_SECONDS has bit 13 set, so the horizon's seconds increment carries through that bit
  localparam logic [31:0] HORIZON_SECONDS    = 32'h0001_2345;
  localparam int          HORIZON_CARRY_TICK = 13_238_272;
  localparam int          HORIZON_LOCAL_TICK = 13_240_000;
  localparam int          HORIZON_FAST_PS    = 2;

  // Bare AF packet holding *ptr and a deti item with timestamp and FIC, and no stream
  function automatic byte_queue_t horizon_frame(input int count, input logic [31:0] seconds,
                                                input logic [23:0] ticks);
    byte_queue_t payload;
    logic [15:0] flags;
    logic [15:0] mode;
    flags   = {3'b110, 5'(count / 250), 8'(count % 250)};
    mode    = {8'hFF, 2'b01, 3'(count % 8), 3'b000};
    payload = '{"*", "p", "t", "r", 8'h00, 8'h00, 8'h00, 8'h40, "D", "E", "T", "I", 8'h00, 8'h00, 8'h00, 8'h00,
                "d", "e", "t", "i", 8'h00, 8'h00, 8'h03, 8'h70, flags[15:8], flags[7:0], mode[15:8], mode[7:0],
                8'h00, 8'h00, 8'd37, seconds[31:24], seconds[23:16], seconds[15:8], seconds[7:0],
                ticks[23:16], ticks[15:8], ticks[7:0]};
    repeat (96) payload.push_back(8'h00);
    return af_packet(payload, 1'b0);
  endfunction

  task automatic horizon_wait_counter(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    for (int polls = 0; polls < 50; polls++) begin
      cfg_read(address, value);
      if (value == expected) break;
      wait_ns(2000);
    end
  endtask

  // Local time is carried past the tick where the horizon sum carries with ref_clk at 2 ps, so
  // that core_clk and net_clk add few steps, and the frames then go in at the real ref_clk
  // period. A frame released 0.1 s later must be admitted and one 0.25 s later dropped as far.
  task automatic run_horizon();
    logic [31:0] value;

    watchdog_ns = 5_000_000;
    bench_start();
    monitors_on = 1'b1;
    cfg_write(REG_NET_DELAY, 32'h0);
    set_time(HORIZON_SECONDS);

    ref_period_ps = HORIZON_FAST_PS;
    wait_ticks_reach(HORIZON_LOCAL_TICK);
    ref_period_ps = 61035;
    wait_ns(2000);
    cfg_read(REG_TIME_TICKS, value);
    if (value < HORIZON_CARRY_TICK || value > HORIZON_LOCAL_TICK + 1000) begin
      fail($sformatf("TIME_TICKS %0d, expected just past %0d", value, HORIZON_LOCAL_TICK));
    end
    cfg_check(REG_TIME_SECONDS, HORIZON_SECONDS, "TIME_SECONDS late in the second");
    note($sformatf("TIME_TICKS %0d", value));

    // Within the horizon, 0.1 s ahead
    send_raw(horizon_frame(17, HORIZON_SECONDS, 24'd14_878_400), 1'b0);
    horizon_wait_counter(REG_SLOT_STATE, 32'h2);
    cfg_check(REG_SLOT_STATE, 32'h2, "SLOT_STATE after a frame within the horizon");
    cfg_check(REG_FRAME_FAR, 32'h0, "FRAME_FAR after a frame within the horizon");

    // Beyond the horizon, 0.25 s ahead
    send_raw(horizon_frame(18, HORIZON_SECONDS + 1, 24'd952_000), 1'b0);
    horizon_wait_counter(REG_FRAME_FAR, 32'h1);
    cfg_check(REG_FRAME_FAR, 32'h1, "FRAME_FAR after a frame beyond the horizon");
    cfg_check(REG_SLOT_STATE, 32'h2, "SLOT_STATE after a frame beyond the horizon");
    cfg_check(REG_FRAME_LATE, 32'h0, "FRAME_LATE");
    cfg_check(REG_ETI_ERROR, 32'h0, "ETI_ERROR");
    cfg_check(REG_AF_ERROR, 32'h0, "AF_ERROR");
  endtask
