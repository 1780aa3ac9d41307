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
  localparam logic [21:0] FramePeriod    = 22'd393_216;
  localparam logic [24:0] TicksPerSecond = 25'd16_384_000;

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
  logic        probe_earlier;
  logic        probe_next;
  logic        probe_passed;

  logic        started;
  logic [12:0] expected;
  logic        track_valid;
  logic [2:0]  track_slot;
  logic        track_ok;
  logic        candidate_ok;

  logic        candidate_valid;
  logic [2:0]  candidate_slot;
  logic [21:0] candidate_delay;
  logic [31:0] candidate_seconds;
  logic [24:0] candidate_raw;
  logic [32:0] sum_seconds;
  logic [23:0] sum_ticks;
  logic        release_valid;
  logic [2:0]  release_slot;
  logic [21:0] release_delay;
  logic [32:0] release_seconds;
  logic [23:0] release_ticks;

  logic [32:0] last_seconds;
  logic [23:0] last_ticks;
  logic [24:0] deadline_raw;
  logic        deadline_ready;
  logic [32:0] deadline_sum_seconds;
  logic [23:0] deadline_sum_ticks;
  logic [32:0] deadline_seconds;
  logic [23:0] deadline_ticks;
  logic        deadline_fresh;

  logic [24:0] back_ticks;
  logic [23:0] back_wrapped;
  logic        back_borrow;
  logic [55:0] threshold;
  logic        threshold_valid;

  logic [56:0] local_time;
  logic        due;
  logic        idle;
  logic        fire_release;
  logic        fire_mute;
  logic        stale;
  logic [12:0] release_count;

  logic        active;
  logic        active_real;
  logic [2:0]  active_slot;
  logic        word0_read;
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

  // Probe, a slot a cycle, a newly full slot first
  assign probe_stamp   = stamp[probe_slot];
  assign track_stamp   = stamp[track_slot];
  assign probe_earlier = (probe_stamp < track_stamp);

  // Candidate: earliest full slot before the first release, then the slot of the next count
  assign track_ok     = track_valid && full[track_slot];
  assign candidate_ok = track_ok && (!started || match[track_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_before <= '0;
      probe_slot  <= '0;
      track_valid <= 1'b0;
      track_slot  <= '0;
    end else begin
      full_before <= full;
      if (|newly_full) begin
        probe_slot <= newly_slot;
      end else begin
        probe_slot <= probe_slot + 3'd1;
      end
      if (started) begin
        track_valid <= match_any;
        track_slot  <= match_slot;
      end else if (full[probe_slot] && (!track_ok || probe_earlier)) begin
        track_valid <= 1'b1;
        track_slot  <= probe_slot;
      end else if (!track_ok) begin
        track_valid <= 1'b0;
      end
    end
  end

  // Release time of the candidate in two registered steps, the tick sum
  // and then its carry, to keep ripple adders apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid   <= 1'b0;
      candidate_slot    <= '0;
      candidate_delay   <= '0;
      candidate_seconds <= '0;
      candidate_raw     <= '0;
    end else begin
      candidate_valid   <= candidate_ok;
      candidate_slot    <= track_slot;
      candidate_delay   <= net_delay;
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
      release_delay   <= '0;
      release_seconds <= '0;
      release_ticks   <= '0;
    end else begin
      release_valid   <= candidate_valid;
      release_slot    <= candidate_slot;
      release_delay   <= candidate_delay;
      release_seconds <= sum_seconds;
      release_ticks   <= sum_ticks;
    end
  end

  // Muting deadline, last release time plus one frame, in two steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_raw   <= '0;
      deadline_ready <= 1'b0;
    end else begin
      deadline_raw   <= {1'b0, last_ticks} + {3'b000, FramePeriod};
      deadline_ready <= started && !fire_release && !fire_mute;
    end
  end

  vigor_rel_time_carry u_deadline_sum (
    .seconds     (last_seconds),
    .raw_ticks   (deadline_raw),
    .sum_seconds (deadline_sum_seconds),
    .sum_ticks   (deadline_sum_ticks)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_seconds <= '0;
      deadline_ticks   <= '0;
      deadline_fresh   <= 1'b0;
    end else begin
      deadline_seconds <= deadline_sum_seconds;
      deadline_ticks   <= deadline_sum_ticks;
      deadline_fresh   <= deadline_ready && !fire_release && !fire_mute;
    end
  end

  // Stale threshold, local time less the delay
  assign back_ticks   = {1'b0, time_ticks} - {3'b000, net_delay};
  assign back_borrow  = back_ticks[24];
  assign back_wrapped = back_ticks[23:0] + TicksPerSecond[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold       <= '0;
      threshold_valid <= 1'b0;
    end else begin
      threshold[55:24] <= time_seconds - {31'd0, back_borrow};
      threshold[23:0]  <= back_borrow ? back_wrapped : back_ticks[23:0];
      threshold_valid  <= time_valid && !(back_borrow && (time_seconds == 32'd0));
    end
  end

  // Release and mute decisions
  assign local_time = {1'b0, time_seconds, time_ticks};

  assign due = release_valid && candidate_ok && (release_slot == track_slot)
            && (release_delay == net_delay) && time_valid
            && (local_time >= {release_seconds, release_ticks});

  assign idle         = enable && !enc_busy && !active;
  assign fire_release = due && idle;
  assign fire_mute    = started && deadline_fresh && !match_any && idle && time_valid
                     && (local_time >= {deadline_seconds, deadline_ticks});

  assign release_count = count[release_slot];

  // Stale drop of a passed slot that is not next
  assign probe_passed = threshold_valid && (probe_stamp <= threshold);
  assign probe_next   = started ? (match_any && (match_slot == probe_slot))
                                : (!track_ok || (probe_slot == track_slot) || probe_earlier);

  assign stale = full[probe_slot] && probe_passed && !probe_next
              && !fire_release && !fire_mute && !read_start_valid && !free_valid
              && !(enc_done && active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started          <= 1'b0;
      expected         <= '0;
      last_seconds     <= '0;
      last_ticks       <= '0;
      active           <= 1'b0;
      active_real      <= 1'b0;
      active_slot      <= '0;
      word0_read       <= 1'b0;
      start_valid      <= 1'b0;
      start_muted      <= 1'b0;
      start_count      <= '0;
      read_start_valid <= 1'b0;
      read_start_slot  <= '0;
      free_valid       <= 1'b0;
      free_slot        <= '0;
      event_released   <= 1'b0;
      event_muted      <= 1'b0;
      event_stale      <= 1'b0;
    end else begin
      word0_read       <= 1'b0;
      start_valid      <= 1'b0;
      read_start_valid <= 1'b0;
      free_valid       <= 1'b0;
      event_released   <= 1'b0;
      event_muted      <= 1'b0;
      event_stale      <= 1'b0;

      if (fire_release) begin
        started          <= 1'b1;
        expected         <= (release_count == LastCount) ? 13'd0 : release_count + 13'd1;
        last_seconds     <= release_seconds;
        last_ticks       <= release_ticks;
        active           <= 1'b1;
        active_real      <= 1'b1;
        active_slot      <= release_slot;
        word0_read       <= 1'b1;
        start_valid      <= 1'b1;
        start_muted      <= 1'b0;
        start_count      <= release_count;
        read_start_valid <= 1'b1;
        read_start_slot  <= release_slot;
        event_released   <= 1'b1;
      end

      if (fire_mute) begin
        expected     <= (expected == LastCount) ? 13'd0 : expected + 13'd1;
        last_seconds <= deadline_seconds;
        last_ticks   <= deadline_ticks;
        active       <= 1'b1;
        active_real  <= 1'b0;
        start_valid  <= 1'b1;
        start_muted  <= 1'b1;
        start_count  <= expected;
        event_muted  <= 1'b1;
      end

      if (enc_done && active) begin
        active <= 1'b0;
        if (active_real) begin
          free_valid <= 1'b1;
          free_slot  <= active_slot;
        end
      end else if (stale) begin
        free_valid  <= 1'b1;
        free_slot   <= probe_slot;
        event_stale <= 1'b1;
      end
    end
  end

  // Word 0 read, then the encoder's reads of the released slot
  assign rb_rd_req  = word0_read || (enc_rd_req && active_real);
  assign rb_rd_slot = active_slot;
  assign rb_rd_word = word0_read ? 10'd0 : enc_rd_word;

  // Release latency, from the first due cycle to word 0 in the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0_wait    <= 1'b0;
      measure_run   <= 1'b0;
      measure_clear <= 1'b0;
      measure_count <= '0;
      latency       <= '0;
    end else begin
      if (fire_release) begin
        word0_wait <= 1'b1;
      end

      if (word0_wait && rb_rd_rvalid) begin
        word0_wait  <= 1'b0;
        measure_run <= 1'b0;
        latency     <= (measure_count == 8'hFF) ? 8'hFF : measure_count + 8'd1;
      end else if (measure_run) begin
        if (word0_wait || due) begin
          measure_count <= (measure_count == 8'hFF) ? 8'hFF : measure_count + 8'd1;
          measure_clear <= measure_clear && (word0_wait || idle);
        end else begin
          measure_run <= 1'b0;
        end
      end else if (due) begin
        measure_run   <= 1'b1;
        measure_count <= 8'd1;
        measure_clear <= idle;
      end
    end
  end

  // Budget of the release latency with no other read pending
  always_ff @(posedge clk) begin
    if (word0_wait && rb_rd_rvalid && measure_clear) begin
      release_latency_bound : assert (measure_count < 8'd5);
    end
  end

  assign next_count = expected;
  assign next_valid = started;

endmodule
