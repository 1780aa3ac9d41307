// ============================================================================
// vigor_release_tb.sv : release unit and release buffer unit testbench
// ============================================================================

`timescale 1ns/1ps

module vigor_release_tb;

  localparam longint TicksPerSecond = 16_384_000;
  localparam longint Period         = 393_216;
  localparam longint Step           = 1024;
  localparam longint Delay          = 163_840;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enable = 1'b1;
  logic         time_valid = 1'b0;
  logic [31:0]  time_seconds = '0;
  logic [23:0]  time_ticks = '0;
  logic [21:0]  net_delay = 22'(Delay);
  logic [15:0]  slot_state;
  logic [103:0] slot_count;
  logic [255:0] slot_seconds;
  logic [191:0] slot_ticks;
  logic         read_start_valid;
  logic [2:0]   read_start_slot;
  logic         free_valid;
  logic [2:0]   free_slot;
  logic         enc_rd_req = 1'b0;
  logic [9:0]   enc_rd_word = '0;
  logic         rb_rd_req;
  logic [2:0]   rb_rd_slot;
  logic [9:0]   rb_rd_word;
  logic [63:0]  rd_data;
  logic         rd_rvalid;
  logic         start_valid;
  logic         start_muted;
  logic [12:0]  start_count;
  logic         enc_busy = 1'b0;
  logic         enc_done = 1'b0;
  logic [12:0]  next_count;
  logic         next_valid;
  logic [7:0]   latency;
  logic         event_released;
  logic         event_muted;
  logic         event_stale;

  logic         claim_valid = 1'b0;
  logic [2:0]   claim_slot = '0;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [2:0]   wr_slot = '0;
  logic [9:0]   wr_word = '0;
  logic [63:0]  wr_data = '0;
  logic         commit_valid = 1'b0;
  logic [2:0]   commit_slot = '0;
  logic [12:0]  commit_count = '0;
  logic [31:0]  commit_seconds = '0;
  logic [23:0]  commit_ticks = '0;

  longint now = 0;
  longint edge_time = 0;
  bit     running = 1'b0;
  int     errors = 0;
  int     encode_cycles = 100;
  string  log[$];
  longint log_time[$];
  int     stale_count = 0;

  always #5.8125 clk = ~clk;

  vigor_release u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .time_valid       (time_valid),
    .time_seconds     (time_seconds),
    .time_ticks       (time_ticks),
    .net_delay        (net_delay),
    .slot_state       (slot_state),
    .slot_count       (slot_count),
    .slot_seconds     (slot_seconds),
    .slot_ticks       (slot_ticks),
    .read_start_valid (read_start_valid),
    .read_start_slot  (read_start_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .enc_rd_req       (enc_rd_req),
    .enc_rd_word      (enc_rd_word),
    .rb_rd_req        (rb_rd_req),
    .rb_rd_slot       (rb_rd_slot),
    .rb_rd_word       (rb_rd_word),
    .rb_rd_rvalid     (rd_rvalid),
    .start_valid      (start_valid),
    .start_muted      (start_muted),
    .start_count      (start_count),
    .enc_busy         (enc_busy),
    .enc_done         (enc_done),
    .next_count       (next_count),
    .next_valid       (next_valid),
    .latency          (latency),
    .event_released   (event_released),
    .event_muted      (event_muted),
    .event_stale      (event_stale)
  );

  vigor_release_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_slot          (wr_slot),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_count     (commit_count),
    .commit_seconds   (commit_seconds),
    .commit_ticks     (commit_ticks),
    .abandon_valid    (1'b0),
    .abandon_slot     (3'd0),
    .rd_req           (rb_rd_req),
    .rd_slot          (rb_rd_slot),
    .rd_word          (rb_rd_word),
    .rd_data          (rd_data),
    .rd_rvalid        (rd_rvalid),
    .read_start_valid (read_start_valid),
    .read_start_slot  (read_start_slot),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .slot_state       (slot_state),
    .slot_count       (slot_count),
    .slot_seconds     (slot_seconds),
    .slot_ticks       (slot_ticks)
  );

  // ==========================================================================
  // Local time, Step ticks a cycle
  // ==========================================================================

  always @(negedge clk) begin
    if (running) now = now + Step;
    time_seconds = 32'(now / TicksPerSecond);
    time_ticks   = 24'(now % TicksPerSecond);
  end

  // ==========================================================================
  // Encoder model and log
  // ==========================================================================

  function automatic longint stamp_of(input int slot);
    return longint'(slot_seconds[32*slot +: 32]) * TicksPerSecond + longint'(slot_ticks[24*slot +: 24]);
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (start_valid) begin
        // The decision was taken in the cycle before, at time edge_time
        enc_busy = 1'b1;
        if (start_muted) begin
          log.push_back($sformatf("M%0d", start_count));
          log_time.push_back(edge_time);
        end else begin
          int slot;
          longint expected_word0;
          slot = int'(read_start_slot);
          log.push_back($sformatf("R%0d", start_count));
          log_time.push_back(edge_time);
          expected_word0 = longint'(stamp_of(slot));
          // Word 0 arrives two cycles later, read by the release unit itself
          while (!rd_rvalid) @(negedge clk);
          if (rd_data !== {1'b0, 7'd0, slot_ticks[24*slot +: 24], slot_seconds[32*slot +: 32]}) begin
            $display("FAIL word 0 of slot %0d: %h", slot, rd_data);
            errors++;
          end
          @(negedge clk);
          enc_rd_req  = 1'b1;
          enc_rd_word = 10'd1;
          @(negedge clk);
          enc_rd_req = 1'b0;
          @(negedge clk);
          if (!rd_rvalid || rd_data[12:0] != start_count) begin
            $display("FAIL word 1 of slot %0d: %h", slot, rd_data);
            errors++;
          end
        end
        repeat (encode_cycles) @(negedge clk);
        enc_done = 1'b1;
        enc_busy = 1'b0;
        @(negedge clk);
        enc_done = 1'b0;
      end
    end
  end

  // Time of the cycle that ends at this edge, the one a decision used
  always @(posedge clk) begin
    edge_time <= now;
  end

  always @(posedge clk) begin
    if (event_stale) begin
      log.push_back($sformatf("S%0d", slot_count[13*free_slot +: 13]));
      log_time.push_back(now);
      stale_count++;
    end
  end

  // ==========================================================================
  // Slot fill through the write port, as the TAG decoder does
  // ==========================================================================

  task automatic put(input int slot, input int count, input longint stamp);
    @(negedge clk);
    claim_valid = 1'b1;
    claim_slot  = 3'(slot);
    @(negedge clk);
    claim_valid = 1'b0;
    for (int w = 0; w < 2; w++) begin
      wr_valid = 1'b1;
      wr_slot  = 3'(slot);
      wr_word  = 10'(w);
      wr_data  = (w == 0) ? {1'b0, 7'd0, 24'(stamp % TicksPerSecond), 32'(stamp / TicksPerSecond)} : 64'(count);
      #0.1;
      while (!wr_ready) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      wr_valid = 1'b0;
    end
    commit_valid   = 1'b1;
    commit_slot    = 3'(slot);
    commit_count   = 13'(count);
    commit_seconds = 32'(stamp / TicksPerSecond);
    commit_ticks   = 24'(stamp % TicksPerSecond);
    @(negedge clk);
    commit_valid = 1'b0;
  endtask

  task automatic wait_until(input longint t);
    while (now < t) @(negedge clk);
  endtask

  // Expected entry: kind and count, with the time at which the decision must be taken
  task automatic expect_entry(input int index, input string entry, input longint due);
    if (index >= log.size()) begin
      $display("FAIL entry %0d: missing, expected %s", index, entry);
      errors++;
    end else if (log[index] != entry) begin
      $display("FAIL entry %0d: %s, expected %s", index, log[index], entry);
      errors++;
    end else if (due >= 0 && (log_time[index] < due || log_time[index] >= due + Step)) begin
      $display("FAIL entry %0d %s: at %0d, due at %0d", index, entry, log_time[index], due);
      errors++;
    end
  endtask

  task automatic check_latency(input string label, input int low, input int high);
    if (int'(latency) < low || int'(latency) > high) begin
      $display("FAIL %s: latency %0d, expected %0d to %0d", label, latency, low, high);
      errors++;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    longint base;
    longint stamp5;
    longint last;
    int     first;

    now = 5000 * TicksPerSecond + 16_000_000;
    time_valid = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Frames out of slot order, one missing (8), one not in sequence (500)
    // that restarts the order, and one due together with frame 6 (600)
    base   = now + 100_000;
    stamp5 = base;
    put(0, 7, base + 2 * Period);
    put(1, 5, base);
    put(2, 6, base + Period);
    put(3, 9, base + 4 * Period);
    put(4, 500, base + 2 * Period + 1000);
    put(5, 600, base + Period);
    if (next_valid) begin
      $display("FAIL next_valid before the first release");
      errors++;
    end
    running = 1'b1;

    wait_until(base + 4 * Period + Delay + 10 * Step);
    expect_entry(0, "R5", stamp5 + Delay);
    check_latency("first release", 4, 4);
    expect_entry(1, "R6", stamp5 + Period + Delay);
    expect_entry(2, "S600", -1);
    expect_entry(3, "R7", stamp5 + 2 * Period + Delay);
    expect_entry(4, "R500", -1);
    expect_entry(5, "M501", stamp5 + 3 * Period + 1000 + Delay);
    expect_entry(6, "R9", stamp5 + 4 * Period + Delay);
    check_latency("release after mute", 4, 4);
    if (!next_valid || next_count != 13'd10) begin
      $display("FAIL next count %0d valid %0b, expected 10", next_count, next_valid);
      errors++;
    end
    repeat (encode_cycles + 20) @(negedge clk);
    if (slot_state != 16'h0000) begin
      $display("FAIL slots %h after the first sequence, expected all free", slot_state);
      errors++;
    end

    // Network delay raised by 1 ms after frame 10: frame 11 goes 25 ms after it
    put(0, 10, base + 5 * Period);
    put(1, 11, base + 6 * Period);
    put(2, 12, base + 7 * Period);
    put(3, 13, base + 8 * Period);
    wait_until(base + 5 * Period + Delay + 4 * Step);
    expect_entry(7, "R10", stamp5 + 5 * Period + Delay);
    net_delay = 22'(Delay + 16_384);
    wait_until(base + 8 * Period + Delay + 16_384 + 4 * Step);
    expect_entry(8, "R11", stamp5 + 6 * Period + Delay + 16_384);
    expect_entry(9, "R12", stamp5 + 7 * Period + Delay + 16_384);
    expect_entry(10, "R13", stamp5 + 8 * Period + Delay + 16_384);
    check_latency("raised delay", 4, 4);

    // Release held by enable, then by a busy encoder
    put(0, 14, base + 9 * Period);
    put(1, 15, base + 10 * Period);
    enable = 1'b0;
    wait_until(base + 9 * Period + Delay + 16_384 + 20 * Step);
    if (log.size() != 11) begin
      $display("FAIL release with enable low");
      errors++;
    end
    enable = 1'b1;
    encode_cycles = 400;
    while (log.size() < 12) @(negedge clk);
    repeat (20) @(negedge clk);
    encode_cycles = 100;
    wait_until(base + 10 * Period + Delay + 16_384 + 100 * Step);
    expect_entry(11, "R14", -1);
    expect_entry(12, "R15", -1);
    check_latency("busy encoder", 6, 255);

    // Missing frames mute every 24 ms from the last release time
    last = stamp5 + 10 * Period + Delay + 16_384;
    wait_until(last + 3 * Period + 4 * Step);
    expect_entry(13, "M16", last + Period);
    expect_entry(14, "M17", last + 2 * Period);
    expect_entry(15, "M18", last + 3 * Period);

    // Local time invalid: nothing passes
    time_valid = 1'b0;
    wait_until(last + 5 * Period);
    if (log.size() != 16) begin
      $display("FAIL muting with local time invalid");
      errors++;
    end
    time_valid = 1'b1;
    repeat (5) @(negedge clk);

    // Source restart after a fresh reset: counts jump from 4999 to 1234,
    // whose release time is the muting deadline, then to 77, due before its
    // deadline, after which 78 is lost and muted in its own period
    while (enc_busy || start_valid) @(negedge clk);
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    first = log.size();
    base  = now + 100_000;
    put(0, 4998, base);
    put(1, 4999, base + Period);
    put(2, 1234, base + 2 * Period);
    put(3, 1235, base + 3 * Period);
    put(4, 77, base + 4 * Period - 50_000);
    put(5, 79, base + 6 * Period - 50_000);
    base += Delay + 16_384;
    wait_until(base + 6 * Period + 10 * Step);
    expect_entry(first, "R4998", base);
    expect_entry(first + 1, "R4999", base + Period);
    expect_entry(first + 2, "R1234", base + 2 * Period);
    expect_entry(first + 3, "R1235", base + 3 * Period);
    expect_entry(first + 4, "R77", base + 4 * Period - 50_000);
    expect_entry(first + 5, "M78", base + 5 * Period - 50_000);
    expect_entry(first + 6, "R79", base + 6 * Period - 50_000);
    if (log.size() != first + 7) begin
      $display("FAIL restart sequence: %0d entries, expected 7", log.size() - first);
      errors++;
    end

    foreach (log[i]) $display("log %0d %s at %0d", i, log[i], log_time[i]);
    if (errors == 0) begin
      $display("PASS vigor_release_tb");
    end else begin
      $display("FAIL vigor_release_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL vigor_release_tb: time-out");
    $finish;
  end

endmodule
