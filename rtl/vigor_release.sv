// ============================================================================
// vigor_release.sv : frame release, muting and stale drop
// ============================================================================

module vigor_release (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         time_valid,
  input  logic [31:0]  time_seconds,
  input  logic [23:0]  time_ticks,
  input  logic [21:0]  net_delay,
  input  logic [15:0]  slot_state,
  input  logic [103:0] slot_count,
  input  logic [255:0] slot_seconds,
  input  logic [191:0] slot_ticks,
  output logic         read_start_valid,
  output logic [2:0]   read_start_slot,
  output logic         free_valid,
  output logic [2:0]   free_slot,
  input  logic         enc_rd_req,
  input  logic [9:0]   enc_rd_word,
  output logic         rb_rd_req,
  output logic [2:0]   rb_rd_slot,
  output logic [9:0]   rb_rd_word,
  input  logic         rb_rd_rvalid,
  output logic         start_valid,
  output logic         start_muted,
  output logic [12:0]  start_count,
  input  logic         enc_busy,
  input  logic         enc_done,
  output logic [12:0]  next_count,
  output logic         next_valid,
  output logic [7:0]   latency,
  output logic         event_released,
  output logic         event_muted,
  output logic         event_stale
);

  localparam logic [12:0] LastCount      = 13'd4999;
  localparam logic [23:0] FramePeriod    = 24'd393_216;
  localparam logic [23:0] TicksPerSecond = 24'd16_384_000;

  logic [7:0]  full;
  logic [7:0]  full_before;
  logic [7:0]  newly_full;
  logic [7:0][12:0] count;
  logic [7:0][55:0] stamp;
  logic [7:0]  match;
  logic        match_any;
  logic [2:0]  match_slot;

  logic [2:0]  probe_slot;
  logic [2:0]  newly_slot;
  logic [55:0] probe_stamp;
  logic [55:0] track_stamp;
  logic [2:0]  track_stamp_slot;
  logic        track_stamp_held;
  logic        track_stamp_good;
  logic        earlier_valid;
  logic [2:0]  checked_slot;
  logic        checked_full;
  logic        passed_valid;
  logic        passed_seconds_below;
  logic        passed_seconds_equal;
  logic        passed_ticks_within;
  logic        earlier_seconds_below;
  logic        earlier_seconds_equal;
  logic        earlier_ticks_below;
  logic        track_moved;
  logic        checked_earlier;
  logic        checked_passed;
  logic        checked_next;
  logic        track_take;

  logic        started;
  logic [12:0] expected;
  logic        in_order;
  logic        early_valid;
  logic        early_before;
  logic [2:0]  early_slot;
  logic        restart_settled;
  logic        restart_early;
  logic        track_valid;
  logic [2:0]  track_slot;
  logic        track_ok;
  logic        candidate_ok;

  logic [21:0] delay_seen;
  logic        delay_steady;
  logic        delay_quiet;

  logic        candidate_valid;
  logic [2:0]  candidate_slot;
  logic [31:0] candidate_seconds;
  logic [24:0] candidate_raw;
  logic [32:0] sum_seconds;
  logic [23:0] sum_ticks;
  logic        release_valid;
  logic [2:0]  release_slot;
  logic [32:0] release_seconds;
  logic [23:0] release_ticks;

  logic [32:0] last_seconds;
  logic [23:0] last_ticks;
  logic [23:0] deadline_raw;
  logic        deadline_carry;
  logic        deadline_ready;
  logic [32:0] deadline_seconds;
  logic [23:0] deadline_ticks;
  logic        deadline_fresh;

  logic [17:0] back_low;
  logic [7:0]  back_high;
  logic [7:0]  back_high_less;
  logic [6:0]  wrap_high;
  logic [6:0]  wrap_high_less;
  logic [7:0]  back_upper;
  logic [6:0]  wrap_upper;
  logic        back_borrow;
  logic [31:0] seconds_before;
  logic [55:0] threshold;
  logic        threshold_valid;

  logic [56:0] local_time;
  logic        due;
  logic        idle;
  logic        mute_next;
  logic        fire_release;
  logic        fire_mute;
  logic        stale;
  logic [12:0] release_count;

  logic        active;
  logic        active_real;
  logic [2:0]  active_slot;
  logic        free_pending;
  logic        free_stale;

  logic        due_seen;
  logic        idle_seen;
  logic        rvalid_seen;
  logic        word0_wait;
  logic        measure_run;
  logic        measure_clear;
  logic [7:0]  measure_count;

  // Slot fields
  for (genvar s = 0; s < 8; s++) begin : g_field
    assign full[s]  = (slot_state[2*s +: 2] == 2'd2);
    assign count[s] = slot_count[13*s +: 13];
    assign stamp[s] = {slot_seconds[32*s +: 32], slot_ticks[24*s +: 24]};
    assign match[s] = full[s] && (count[s] == expected);
  end

  assign newly_full = full & ~full_before;

  always_comb begin
    match_slot = '0;
    newly_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (match[s]) begin
        match_slot = 3'(s);
      end
      if (newly_full[s]) begin
        newly_slot = 3'(s);
      end
    end
  end

  assign match_any = |match;

  // Probe, a slot a cycle, a newly full slot first. Its stamp is compared in
  // halves and the decision taken a cycle later.
  assign probe_stamp = stamp[probe_slot];

  // Track stamp, copied when the probe passes the track slot. It is dropped
  // once its slot is no longer full, since the slot may then refill.
  assign track_stamp_good = track_stamp_held && (track_stamp_slot == track_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_stamp      <= '0;
      track_stamp_slot <= '0;
      track_stamp_held <= 1'b0;
    end else if (full[probe_slot] && (probe_slot == track_slot)) begin
      track_stamp      <= probe_stamp;
      track_stamp_slot <= probe_slot;
      track_stamp_held <= 1'b1;
    end else if (!full[track_stamp_slot]) begin
      track_stamp_held <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_before           <= '0;
      probe_slot            <= '0;
      checked_slot          <= '0;
      checked_full          <= 1'b0;
      passed_valid          <= 1'b0;
      passed_seconds_below  <= 1'b0;
      passed_seconds_equal  <= 1'b0;
      passed_ticks_within   <= 1'b0;
      earlier_valid         <= 1'b0;
      earlier_seconds_below <= 1'b0;
      earlier_seconds_equal <= 1'b0;
      earlier_ticks_below   <= 1'b0;
    end else begin
      full_before <= full;
      if (|newly_full) begin
        probe_slot <= newly_slot;
      end else begin
        probe_slot <= probe_slot + 3'd1;
      end
      checked_slot          <= probe_slot;
      checked_full          <= full[probe_slot];
      passed_valid          <= threshold_valid;
      passed_seconds_below  <= (probe_stamp[55:24] < threshold[55:24]);
      passed_seconds_equal  <= (probe_stamp[55:24] == threshold[55:24]);
      passed_ticks_within   <= (probe_stamp[23:0] <= threshold[23:0]);
      earlier_valid         <= track_stamp_good;
      earlier_seconds_below <= (probe_stamp[55:24] < track_stamp[55:24]);
      earlier_seconds_equal <= (probe_stamp[55:24] == track_stamp[55:24]);
      earlier_ticks_below   <= (probe_stamp[23:0] < track_stamp[23:0]);
    end
  end

  // A full slot that stayed full kept its stamp, and a track that moved in
  // between voids the earlier flag
  assign checked_earlier = earlier_valid && (earlier_seconds_below || (earlier_seconds_equal && earlier_ticks_below));
  assign checked_passed  = passed_valid && (passed_seconds_below || (passed_seconds_equal && passed_ticks_within));

  // Candidate: the slot of the next count while one holds it, else the
  // earliest full slot
  assign in_order     = started && match_any;
  assign track_ok     = track_valid && full[track_slot];
  assign candidate_ok = track_ok && track_stamp_good && (!in_order || match[track_slot]);
  assign track_take   = checked_full && full[checked_slot] && !track_moved && (!track_ok || checked_earlier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      track_slot  <= '0;
      track_moved <= 1'b0;
    end else begin
      track_moved <= 1'b0;
      if (in_order) begin
        track_valid <= 1'b1;
        track_slot  <= match_slot;
      end else if (track_take) begin
        track_valid <= 1'b1;
        track_slot  <= checked_slot;
        track_moved <= 1'b1;
      end else if (!track_ok) begin
        track_valid <= 1'b0;
      end
    end
  end

  // Delay held for the two pipeline steps below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_seen   <= '0;
      delay_steady <= 1'b0;
    end else begin
      delay_seen   <= net_delay;
      delay_steady <= (net_delay == delay_seen);
    end
  end

  assign delay_quiet = delay_steady && (net_delay == delay_seen);

  // Release time of the candidate in two registered steps, the tick sum
  // and then its carry, to keep ripple adders apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid   <= 1'b0;
      candidate_slot    <= '0;
      candidate_seconds <= '0;
      candidate_raw     <= '0;
    end else begin
      candidate_valid   <= candidate_ok;
      candidate_slot    <= track_slot;
      candidate_seconds <= track_stamp[55:24];
      candidate_raw     <= {1'b0, track_stamp[23:0]} + {3'b000, net_delay};
    end
  end

  vigor_rel_time_carry u_release_sum (
    .seconds     ({1'b0, candidate_seconds}),
    .raw_ticks   (candidate_raw),
    .sum_seconds (sum_seconds),
    .sum_ticks   (sum_ticks)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid   <= 1'b0;
      release_slot    <= '0;
      release_seconds <= '0;
      release_ticks   <= '0;
    end else begin
      release_valid   <= candidate_valid;
      release_slot    <= candidate_slot;
      release_seconds <= sum_seconds;
      release_ticks   <= sum_ticks;
    end
  end

  // Muting deadline, last release time plus one frame, in two steps. The
  // carry into seconds is known from the last ticks alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_raw   <= '0;
      deadline_carry <= 1'b0;
      deadline_ready <= 1'b0;
    end else begin
      deadline_raw   <= last_ticks + FramePeriod;
      deadline_carry <= (last_ticks >= TicksPerSecond - FramePeriod);
      deadline_ready <= started && !start_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_seconds <= '0;
      deadline_ticks   <= '0;
      deadline_fresh   <= 1'b0;
    end else begin
      deadline_seconds <= deadline_carry ? last_seconds + 33'd1 : last_seconds;
      deadline_ticks   <= deadline_carry ? deadline_raw - TicksPerSecond : deadline_raw;
      deadline_fresh   <= deadline_ready && !start_valid;
    end
  end

  // Restart check. A candidate without the next count may go only if its
  // release time is not later than the muting deadline, so the compare is
  // registered here and tied to the slot that it was made for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid  <= 1'b0;
      early_before <= 1'b0;
      early_slot   <= '0;
    end else begin
      early_valid  <= release_valid && candidate_ok && (release_slot == track_slot)
                   && (candidate_slot == track_slot) && delay_quiet && deadline_fresh;
      early_before <= ({release_seconds, release_ticks} <= {deadline_seconds, deadline_ticks});
      early_slot   <= release_slot;
    end
  end

  assign restart_settled = early_valid && (early_slot == track_slot) && release_valid && candidate_ok
                        && (release_slot == track_slot) && (candidate_slot == track_slot) && delay_quiet;
  assign restart_early   = restart_settled && early_before;

  // Stale threshold, local time less the delay. The ticks are split at bit
  // 17 in carry select. A wrap adds 16,384,000, which is 2^24 less 3 x 2^17,
  // so it only takes 3 from the upper part.
  assign back_low       = {1'b0, time_ticks[16:0]} - {1'b0, net_delay[16:0]};
  assign back_high      = {1'b0, time_ticks[23:17]} - {3'b000, net_delay[21:17]};
  assign back_high_less = back_high - 8'd1;
  assign wrap_high      = back_high[6:0] - 7'd3;
  assign wrap_high_less = back_high[6:0] - 7'd4;
  assign back_upper     = back_low[17] ? back_high_less : back_high;
  assign wrap_upper     = back_low[17] ? wrap_high_less : wrap_high;
  assign back_borrow    = back_upper[7];
  assign seconds_before = time_seconds - 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold       <= '0;
      threshold_valid <= 1'b0;
    end else begin
      threshold[55:24] <= back_borrow ? seconds_before : time_seconds;
      threshold[23:0]  <= {back_borrow ? wrap_upper : back_upper[6:0], back_low[16:0]};
      threshold_valid  <= time_valid && !(back_borrow && (time_seconds == 32'd0));
    end
  end

  // Release and mute decisions. Only start_valid and read_start_valid take
  // the time comparison, the rest of the state follows a cycle later from
  // them. The candidate must equal the release step, so that the release
  // time still holds in that cycle.
  assign local_time = {1'b0, time_seconds, time_ticks};

  assign due = release_valid && candidate_ok && (release_slot == track_slot)
            && (candidate_slot == track_slot) && delay_quiet && time_valid
            && (!started || match_any || (restart_early && deadline_fresh))
            && (local_time >= {release_seconds, release_ticks});

  // A mute waits while the candidate of a restart is not yet settled
  assign idle         = enable && !enc_busy && !active && !start_valid;
  assign fire_release = due && idle;
  assign fire_mute    = started && deadline_fresh && !match_any && idle && time_valid
                     && (!(|full) || (restart_settled && !early_before))
                     && (local_time >= {deadline_seconds, deadline_ticks});

  // Without a buffered next frame, only a restart candidate due by the
  // deadline is released, and a mute codes the next count otherwise
  assign mute_next     = started && !match_any && !restart_early;
  assign release_count = count[release_slot];

  // Stale drop of a passed slot that is not next
  assign checked_next = in_order ? (match_slot == checked_slot)
                                 : (!track_ok || (checked_slot == track_slot) || checked_earlier || track_moved
                                    || !earlier_valid);

  assign stale = checked_full && full[checked_slot] && checked_passed && !checked_next
              && !start_valid && !free_pending && !(enc_done && active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started          <= 1'b0;
      expected         <= '0;
      last_seconds     <= '0;
      last_ticks       <= '0;
      active           <= 1'b0;
      active_real      <= 1'b0;
      active_slot      <= '0;
      start_valid      <= 1'b0;
      start_muted      <= 1'b0;
      start_count      <= '0;
      read_start_valid <= 1'b0;
      free_pending     <= 1'b0;
      free_stale       <= 1'b0;
      free_slot        <= '0;
    end else begin
      start_valid      <= fire_release || fire_mute;
      read_start_valid <= fire_release;
      free_pending     <= 1'b0;
      free_stale       <= 1'b0;

      // Frame fields, held from the decision to the end of the frame
      if (!active && !start_valid) begin
        start_muted <= mute_next;
        start_count <= mute_next ? expected : release_count;
        active_slot <= release_slot;
      end

      if (start_valid) begin
        started      <= started || !start_muted;
        expected     <= (start_count == LastCount) ? 13'd0 : start_count + 13'd1;
        last_seconds <= start_muted ? deadline_seconds : release_seconds;
        last_ticks   <= start_muted ? deadline_ticks : release_ticks;
        active       <= 1'b1;
        active_real  <= !start_muted;
      end

      if (enc_done && active) begin
        active <= 1'b0;
        if (active_real) begin
          free_pending <= 1'b1;
          free_slot    <= active_slot;
        end
      end else if (stale) begin
        free_pending <= 1'b1;
        free_stale   <= 1'b1;
        free_slot    <= checked_slot;
      end
    end
  end

  // A stale drop decided in a release or mute cycle is withdrawn, since
  // that decision moves the next count
  assign free_valid      = free_pending && !(free_stale && start_valid);
  assign event_stale     = free_pending && free_stale && !start_valid;
  assign event_released  = read_start_valid;
  assign event_muted     = start_valid && start_muted;
  assign read_start_slot = active_slot;

  // Word 0 read, then the encoder's reads of the released slot
  assign rb_rd_req  = read_start_valid || (enc_rd_req && active_real);
  assign rb_rd_slot = active_slot;
  assign rb_rd_word = read_start_valid ? 10'd0 : enc_rd_word;

  // Release latency, from the first due cycle to word 0 in the read
  // register. It is counted a cycle behind, on registered copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_seen      <= 1'b0;
      idle_seen     <= 1'b0;
      rvalid_seen   <= 1'b0;
      word0_wait    <= 1'b0;
      measure_run   <= 1'b0;
      measure_clear <= 1'b0;
      measure_count <= '0;
      latency       <= '0;
    end else begin
      due_seen    <= due;
      idle_seen   <= idle;
      rvalid_seen <= rb_rd_rvalid;

      if (read_start_valid) begin
        word0_wait <= 1'b1;
      end

      if (word0_wait && rvalid_seen) begin
        word0_wait  <= 1'b0;
        measure_run <= 1'b0;
        latency     <= (measure_count == 8'hFF) ? 8'hFF : measure_count + 8'd1;
      end else if (measure_run) begin
        if (word0_wait || due_seen) begin
          measure_count <= (measure_count == 8'hFF) ? 8'hFF : measure_count + 8'd1;
          measure_clear <= measure_clear && (word0_wait || idle_seen);
        end else begin
          measure_run <= 1'b0;
        end
      end else if (due_seen) begin
        measure_run   <= 1'b1;
        measure_count <= 8'd1;
        measure_clear <= idle_seen;
      end
    end
  end

  // Budget of the release latency with no other read pending
  always_ff @(posedge clk) begin
    if (word0_wait && rvalid_seen && measure_clear) begin
      release_latency_bound : assert (measure_count < 8'd5);
    end
  end

  assign next_count = expected;
  assign next_valid = started;

endmodule
