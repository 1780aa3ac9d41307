// ============================================================================
// vigor_tag_decoder_tb.sv : TAG decoder and release buffer unit testbench
// ============================================================================

`timescale 1ns/1ps

module vigor_tag_decoder_tb;

  typedef byte unsigned bytes_t[$];

  typedef struct {
    int unsigned count;
    int unsigned seconds;
    int unsigned ticks;
    int          streams;
    int          lengths[70];
    int          seed;
  } frame_t;

  localparam int unsigned TicksPerSecond = 16_384_000;
  localparam int unsigned NetDelay       = 163_840;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         af_valid = 1'b0;
  logic         af_ready;
  logic [7:0]   af_byte = '0;
  logic         af_first = 1'b0;
  logic         af_last = 1'b0;
  logic         time_valid = 1'b0;
  logic [31:0]  time_seconds = '0;
  logic [23:0]  time_ticks = '0;
  logic [21:0]  net_delay = 22'(NetDelay);
  logic [15:0]  slot_state;
  logic [103:0] slot_count;
  logic [255:0] slot_seconds;
  logic [191:0] slot_ticks;
  logic         claim_valid;
  logic [2:0]   claim_slot;
  logic         wr_valid;
  logic         wr_ready;
  logic [2:0]   wr_slot;
  logic [9:0]   wr_word;
  logic [63:0]  wr_data;
  logic         commit_valid;
  logic [2:0]   commit_slot;
  logic [12:0]  commit_count;
  logic [31:0]  commit_seconds;
  logic [23:0]  commit_ticks;
  logic         abandon_valid;
  logic [2:0]   abandon_slot;
  logic         event_af_error;
  logic         event_eti_error;
  logic         event_late;
  logic         event_far;
  logic         event_no_slot;
  logic         event_duplicate;
  logic         event_invalid_time;
  logic         rd_req = 1'b0;
  logic [2:0]   rd_slot = '0;
  logic [9:0]   rd_word = '0;
  logic [63:0]  rd_data;
  logic         rd_rvalid;
  logic         free_valid = 1'b0;
  logic [2:0]   free_slot = '0;
  logic         read_start_valid = 1'b0;
  logic [2:0]   read_start_slot = '0;

  int errors = 0;
  int stall_percent = 0;
  int stall_cycles = 0;
  int counts[string];
  int last_claim = -1;

  always #5.8125 clk = ~clk;

  vigor_tag_decoder u_tag (
    .clk                (clk),
    .rst_n              (rst_n),
    .af_valid           (af_valid),
    .af_ready           (af_ready),
    .af_byte            (af_byte),
    .af_first           (af_first),
    .af_last            (af_last),
    .time_valid         (time_valid),
    .time_seconds       (time_seconds),
    .time_ticks         (time_ticks),
    .net_delay          (net_delay),
    .slot_state         (slot_state),
    .slot_count         (slot_count),
    .slot_seconds       (slot_seconds),
    .slot_ticks         (slot_ticks),
    .claim_valid        (claim_valid),
    .claim_slot         (claim_slot),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_slot            (wr_slot),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_count       (commit_count),
    .commit_seconds     (commit_seconds),
    .commit_ticks       (commit_ticks),
    .abandon_valid      (abandon_valid),
    .abandon_slot       (abandon_slot),
    .event_af_error     (event_af_error),
    .event_eti_error    (event_eti_error),
    .event_late         (event_late),
    .event_far          (event_far),
    .event_no_slot      (event_no_slot),
    .event_duplicate    (event_duplicate),
    .event_invalid_time (event_invalid_time)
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
    .abandon_valid    (abandon_valid),
    .abandon_slot     (abandon_slot),
    .rd_req           (rd_req),
    .rd_slot          (rd_slot),
    .rd_word          (rd_word),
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
  // Event monitor
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (event_af_error)     counts["af"]++;
      if (event_eti_error)    counts["eti"]++;
      if (event_late)         counts["late"]++;
      if (event_far)          counts["far"]++;
      if (event_no_slot)      counts["noslot"]++;
      if (event_duplicate)    counts["dup"]++;
      if (event_invalid_time) counts["invalid"]++;
      if (commit_valid)       counts["commit"]++;
      if (abandon_valid)      counts["abandon"]++;
      if (claim_valid) begin
        counts["claim"]++;
        last_claim = int'(claim_slot);
      end
      if (wr_valid && !wr_ready) stall_cycles++;
    end
  end

  // Reads of the slot being written, so that writes wait
  always @(negedge clk) begin
    if (stall_percent > 0) begin
      rd_req  = ($urandom_range(99) < stall_percent);
      rd_slot = wr_slot;
      rd_word = wr_word ^ 10'd1;
    end
  end

  // ==========================================================================
  // Packet builder
  // ==========================================================================

  function automatic int unsigned crc16(input bytes_t data);
    int unsigned c = 16'hFFFF;
    foreach (data[i]) begin
      c = c ^ (int'(data[i]) << 8);
      for (int b = 0; b < 8; b++) begin
        c = (c & 16'h8000) != 0 ? ((c << 1) ^ 16'h1021) & 16'hFFFF : (c << 1) & 16'hFFFF;
      end
    end
    return c ^ 16'hFFFF;
  endfunction

  function automatic void put32(ref bytes_t q, input int unsigned v);
    q.push_back(v[31:24]);
    q.push_back(v[23:16]);
    q.push_back(v[15:8]);
    q.push_back(v[7:0]);
  endfunction

  function automatic byte unsigned pattern(input int seed, input int i);
    return 8'((seed * 37 + i * 11 + (i >> 8)) & 8'hFF);
  endfunction

  function automatic void put_item(ref bytes_t q, input int unsigned name, input bytes_t value);
    put32(q, name);
    put32(q, value.size() * 8);
    foreach (value[i]) q.push_back(value[i]);
  endfunction

  function automatic bytes_t deti_value(input frame_t f, input bit atstf, input bit ficf, input bit rfudf,
                                        input int unsigned mid, input int unsigned fct_override);
    bytes_t v;
    int unsigned fcth = f.count / 250;
    int unsigned fct  = (fct_override != 0) ? fct_override : f.count % 250;
    v.push_back({atstf, ficf, rfudf, 5'(fcth)});
    v.push_back(8'(fct));
    v.push_back(8'h00);
    v.push_back({2'(mid), 3'b000, 3'b000});
    v.push_back(8'h12);
    v.push_back(8'h34);
    v.push_back(8'h00);
    put32(v, f.seconds);
    v.push_back(f.ticks[23:16]);
    v.push_back(f.ticks[15:8]);
    v.push_back(f.ticks[7:0]);
    for (int i = 0; i < 96; i++) v.push_back(pattern(f.seed, 5000 + i));
    if (rfudf) begin
      v.push_back(8'hAA);
      v.push_back(8'hBB);
      v.push_back(8'hCC);
    end
    return v;
  endfunction

  function automatic int unsigned scid_of(input int j);
    return (j * 5 + 1) & 63;
  endfunction

  function automatic int unsigned sad_of(input int j);
    return (j * 13 + 7) & 1023;
  endfunction

  function automatic int unsigned tpl_of(input int j);
    return (32 + j) & 63;
  endfunction

  function automatic bytes_t est_value(input frame_t f, input int j);
    bytes_t v;
    logic [23:0] head;
    head = {6'(scid_of(j)), 10'(sad_of(j)), 6'(tpl_of(j)), 2'b00};
    v.push_back(head[23:16]);
    v.push_back(head[15:8]);
    v.push_back(head[7:0]);
    for (int i = 0; i < f.lengths[j]; i++) v.push_back(pattern(f.seed + j + 1, i));
    return v;
  endfunction

  // Frame payload: *ptr, est items around deti, one unknown item
  function automatic bytes_t frame_payload(input frame_t f, input int defect);
    bytes_t p;
    bytes_t v;
    v = {8'h44, 8'h45, 8'h54, 8'h49, 8'h00, 8'h00, 8'h00, 8'h00};
    if (defect == 4) v[3] = 8'h58;
    put_item(p, 32'h2A707472, v);
    for (int j = 0; j < f.streams; j++) begin
      if (j == 1) begin
        v = {8'h01, 8'h02, 8'h03};
        put_item(p, 32'h64736370, v);
      end
      if (j == f.streams / 2) begin
        case (defect)
          1:       ;
          2:       put_item(p, 32'h64657469, deti_value(f, 1'b0, 1'b1, 1'b0, 1, 0));
          3:       put_item(p, 32'h64657469, deti_value(f, 1'b1, 1'b1, 1'b0, 2, 0));
          5:       put_item(p, 32'h64657469, deti_value(f, 1'b1, 1'b1, 1'b0, 1, 250));
          default: put_item(p, 32'h64657469, deti_value(f, 1'b1, 1'b1, (f.seed % 2) == 1, 1, 0));
        endcase
      end
      put_item(p, {24'h657374, 8'(j % 64 + 1)}, est_value(f, j));
    end
    if (f.streams == 0) put_item(p, 32'h64657469, deti_value(f, 1'b1, 1'b1, 1'b0, 1, 0));
    if (defect == 6) begin
      p.push_back(8'h65);
      p.push_back(8'h73);
      p.push_back(8'h74);
    end
    return p;
  endfunction

  function automatic bytes_t af_packet(input bytes_t payload, input int len_adjust, input bit bad_crc,
                                       input byte unsigned pt);
    bytes_t q;
    int unsigned c;
    q = {8'h41, 8'h46};
    put32(q, payload.size() + len_adjust);
    q.push_back(8'h12);
    q.push_back(8'h34);
    q.push_back(8'h80);
    q.push_back(pt);
    foreach (payload[i]) q.push_back(payload[i]);
    c = crc16(q);
    if (bad_crc) c = c ^ 16'h0100;
    q.push_back(c[15:8]);
    q.push_back(c[7:0]);
    return q;
  endfunction

  // ==========================================================================
  // Drivers and checks
  // ==========================================================================

  task automatic send(input bytes_t p, input int gap_percent);
    int i = 0;
    while (i < p.size()) begin
      @(negedge clk);
      if ($urandom_range(99) < gap_percent) begin
        af_valid = 1'b0;
      end else begin
        af_valid = 1'b1;
        af_byte  = p[i];
        af_first = (i == 0);
        af_last  = (i == p.size() - 1);
        #0.1;
        if (af_ready) i++;
      end
    end
    @(negedge clk);
    af_valid = 1'b0;
    af_first = 1'b0;
    af_last  = 1'b0;
  endtask

  task automatic settle();
    repeat (30) @(negedge clk);
  endtask

  task automatic expect_event(input string name, input string label, input int base);
    if (counts[name] != base + 1) begin
      $display("FAIL %s: event %s count %0d, expected %0d", label, name, counts[name], base + 1);
      foreach (counts[k]) $display("  %s %0d", k, counts[k]);
      errors++;
    end
  endtask

  task automatic read_word(input int slot, input int word, output logic [63:0] data);
    @(negedge clk);
    rd_req  = 1'b1;
    rd_slot = 3'(slot);
    rd_word = 10'(word);
    @(negedge clk);
    rd_req = 1'b0;
    @(negedge clk);
    if (!rd_rvalid) begin
      $display("FAIL read slot %0d word %0d: no rvalid", slot, word);
      errors++;
    end
    data = rd_data;
  endtask

  task automatic check_word(input string label, input int slot, input int word, input logic [63:0] expected);
    logic [63:0] data;
    read_word(slot, word, data);
    if (data !== expected) begin
      $display("FAIL %s: slot %0d word %0d is %h, expected %h", label, slot, word, data, expected);
      errors++;
    end
  endtask

  task automatic check_slot(input string label, input int slot, input frame_t f);
    logic [63:0] w;
    int first_word = 78;
    if (slot_state[2*slot +: 2] != 2'd2) begin
      $display("FAIL %s: slot %0d state %0d, expected full", label, slot, slot_state[2*slot +: 2]);
      errors++;
    end
    if (slot_count[13*slot +: 13] != 13'(f.count) || slot_seconds[32*slot +: 32] != f.seconds
        || slot_ticks[24*slot +: 24] != 24'(f.ticks)) begin
      $display("FAIL %s: slot %0d descriptor fields", label, slot);
      errors++;
    end
    check_word(label, slot, 0, {1'b0, 7'(f.streams), 24'(f.ticks), f.seconds});
    check_word(label, slot, 1, 64'(f.count));
    for (int n = 0; n < 12; n++) begin
      for (int b = 0; b < 8; b++) w[8*b +: 8] = pattern(f.seed, 5000 + 8 * n + b);
      check_word(label, slot, 2 + n, w);
    end
    for (int j = 0; j < f.streams; j++) begin
      w = '0;
      w[5:0]   = 6'(scid_of(j));
      w[15:6]  = 10'(sad_of(j));
      w[21:16] = 6'(tpl_of(j));
      w[34:22] = 13'(f.lengths[j]);
      w[44:35] = 10'(first_word);
      check_word(label, slot, 14 + j, w);
      for (int n = 0; n < (f.lengths[j] + 7) / 8; n++) begin
        w = '0;
        for (int b = 0; b < 8; b++) begin
          if (8 * n + b < f.lengths[j]) w[8*b +: 8] = pattern(f.seed + j + 1, 8 * n + b);
        end
        check_word(label, slot, first_word + n, w);
      end
      first_word += (f.lengths[j] + 7) / 8;
    end
  endtask

  task automatic free_all();
    for (int s = 0; s < 8; s++) begin
      @(negedge clk);
      free_valid = 1'b1;
      free_slot  = 3'(s);
    end
    @(negedge clk);
    free_valid = 1'b0;
  endtask

  // Frame stamped for release a given number of ticks after local time
  function automatic frame_t make_frame(input int count, input int seed, input int streams, input int unsigned ahead);
    frame_t f;
    longint unsigned t;
    t = longint'(time_seconds) * TicksPerSecond + time_ticks + ahead - NetDelay;
    f.count   = count;
    f.seconds = int'(t / TicksPerSecond);
    f.ticks   = int'(t % TicksPerSecond);
    f.streams = streams;
    f.seed    = seed;
    for (int j = 0; j < 70; j++) f.lengths[j] = (j * 29 + seed * 7) % 200;
    return f;
  endfunction

  function automatic bytes_t good_packet(input frame_t f);
    return af_packet(frame_payload(f, 0), 0, 1'b0, 8'h54);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    frame_t f;
    frame_t g;
    int base;
    int refused;
    int slot;
    bytes_t p;

    time_valid   = 1'b1;
    time_seconds = 32'd1000;
    time_ticks   = 24'd16_380_000;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Good frame, carry into the next second
    f = make_frame(1234, 1, 5, 491_520);
    f.lengths[0] = 0;
    f.lengths[1] = 8;
    f.lengths[2] = 1;
    base = counts["commit"];
    send(good_packet(f), 20);
    settle();
    expect_event("commit", "good frame", base);
    check_slot("good frame", last_claim, f);

    // Same frame again, with reads stalling the writes
    stall_percent = 60;
    base = counts["dup"];
    send(good_packet(f), 0);
    settle();
    stall_percent = 0;
    rd_req = 1'b0;
    expect_event("dup", "duplicate", base);
    if (slot_state[2*last_claim +: 2] != 2'd0) begin
      $display("FAIL duplicate: slot %0d not returned", last_claim);
      errors++;
    end

    // Another frame under heavy write stalls
    g = make_frame(1235, 2, 12, 884_736);
    stall_percent = 80;
    base = counts["commit"];
    send(good_packet(g), 0);
    repeat (200) @(negedge clk);
    stall_percent = 0;
    rd_req = 1'b0;
    settle();
    expect_event("commit", "stalled writes", base);
    check_slot("stalled writes", last_claim, g);
    if (stall_cycles == 0) begin
      $display("FAIL stalled writes: no write waited");
      errors++;
    end
    free_all();

    // AF errors
    f = make_frame(10, 3, 3, 491_520);
    base = counts["af"];
    send(af_packet(frame_payload(f, 0), 0, 1'b1, 8'h54), 0);
    settle();
    expect_event("af", "bad CRC", base);
    base = counts["af"];
    send(af_packet(frame_payload(f, 0), 1, 1'b0, 8'h54), 0);
    settle();
    expect_event("af", "bad LEN", base);
    base = counts["af"];
    send(af_packet(frame_payload(f, 0), 0, 1'b0, 8'h50), 0);
    settle();
    expect_event("af", "bad PT", base);

    // ETI errors
    base = counts["eti"];
    send(af_packet(frame_payload(f, 1), 0, 1'b0, 8'h54), 0);
    settle();
    expect_event("eti", "missing deti", base);
    base = counts["eti"];
    send(af_packet(frame_payload(f, 2), 0, 1'b0, 8'h54), 0);
    settle();
    expect_event("eti", "deti without ATST", base);
    base = counts["eti"];
    send(af_packet(frame_payload(f, 3), 0, 1'b0, 8'h54), 0);
    settle();
    expect_event("eti", "MID 2", base);
    base = counts["eti"];
    send(af_packet(frame_payload(f, 4), 0, 1'b0, 8'h54), 0);
    settle();
    expect_event("eti", "*ptr not DETI", base);
    base = counts["eti"];
    send(af_packet(frame_payload(f, 5), 0, 1'b0, 8'h54), 0);
    settle();
    expect_event("eti", "FCT 250", base);
    base = counts["eti"];
    send(af_packet(frame_payload(f, 6), 0, 1'b0, 8'h54), 0);
    settle();
    expect_event("eti", "item header past the payload", base);
    g = make_frame(11, 4, 65, 491_520);
    for (int j = 0; j < 65; j++) g.lengths[j] = 1;
    base = counts["eti"];
    send(good_packet(g), 0);
    settle();
    expect_event("eti", "65 streams", base);
    g = make_frame(12, 5, 4, 491_520);
    for (int j = 0; j < 4; j++) g.lengths[j] = 1384;
    g.lengths[3] = 1369;
    base = counts["eti"];
    send(good_packet(g), 0);
    settle();
    expect_event("eti", "691 data words", base);
    g.lengths[3] = 1368;
    base = counts["commit"];
    send(good_packet(g), 0);
    settle();
    expect_event("commit", "690 data words", base);
    check_slot("690 data words", last_claim, g);
    g = make_frame(13, 6, 64, 491_520);
    for (int j = 0; j < 64; j++) g.lengths[j] = j % 3;
    base = counts["commit"];
    send(good_packet(g), 0);
    settle();
    expect_event("commit", "64 streams", base);
    check_slot("64 streams", last_claim, g);
    if (counts["abandon"] != 12) begin
      $display("FAIL abandons %0d, expected 12", counts["abandon"]);
      errors++;
    end
    free_all();

    // Admission against local time
    f = make_frame(20, 7, 2, 0);
    base = counts["late"];
    send(good_packet(f), 0);
    settle();
    expect_event("late", "release equal to local time", base);
    f = make_frame(21, 8, 2, 1);
    base = counts["commit"];
    send(good_packet(f), 0);
    settle();
    expect_event("commit", "release one tick ahead", base);
    f = make_frame(22, 9, 2, 3_145_728);
    base = counts["commit"];
    send(good_packet(f), 0);
    settle();
    expect_event("commit", "release 192 ms ahead", base);
    f = make_frame(23, 10, 2, 3_145_729);
    base = counts["far"];
    send(good_packet(f), 0);
    settle();
    expect_event("far", "release past 192 ms", base);
    time_valid = 1'b0;
    f = make_frame(24, 11, 2, 491_520);
    base = counts["invalid"];
    send(good_packet(f), 0);
    settle();
    expect_event("invalid", "invalid time", base);
    time_valid = 1'b1;

    // Time moves during the packet, the value at the end counts
    f = make_frame(25, 12, 8, 2000);
    p = good_packet(f);
    base = counts["late"];
    fork
      send(p, 0);
      begin
        repeat (200) @(negedge clk);
        time_ticks = time_ticks + 24'd2000;
      end
    join
    settle();
    expect_event("late", "time moved during packet", base);
    free_all();

    // No slot: fill all eight, then one more good and one bad
    for (int n = 0; n < 8; n++) begin
      f = make_frame(100 + n, 20 + n, 1, 491_520 + n);
      send(good_packet(f), 0);
      settle();
    end
    if (slot_state != 16'hAAAA) begin
      $display("FAIL no slot: slots %h, expected all full", slot_state);
      errors++;
    end
    f = make_frame(200, 40, 1, 491_520);
    base = counts["noslot"];
    send(good_packet(f), 0);
    settle();
    expect_event("noslot", "no slot", base);
    base = counts["af"];
    send(af_packet(frame_payload(f, 0), 0, 1'b1, 8'h54), 0);
    settle();
    expect_event("af", "no slot with bad CRC", base);

    // Every slot taken, one being read: the packet waits for that slot
    @(negedge clk);
    read_start_valid = 1'b1;
    read_start_slot  = 3'd5;
    @(negedge clk);
    read_start_valid = 1'b0;
    settle();
    if (slot_state != 16'hAEAA) begin
      $display("FAIL slot wait: slots %h, expected slot 5 read", slot_state);
      errors++;
    end
    f = make_frame(201, 41, 1, 491_520);
    base    = counts["commit"];
    refused = counts["noslot"];
    fork
      send(good_packet(f), 0);
      begin
        repeat (400) @(negedge clk);
        if (counts["noslot"] != refused || counts["commit"] != base) begin
          $display("FAIL slot wait: refused or committed while slot 5 is read");
          errors++;
        end
        free_valid = 1'b1;
        free_slot  = 3'd5;
        @(negedge clk);
        free_valid = 1'b0;
      end
    join
    settle();
    expect_event("commit", "slot wait", base);
    check_slot("slot wait", 5, f);
    free_all();

    // Back to back without gaps
    for (int n = 0; n < 3; n++) begin
      f = make_frame(300 + n, 50 + n, 6, 491_520 + n);
      base = counts["commit"];
      send(good_packet(f), 0);
      settle();
      expect_event("commit", "back to back", base);
      check_slot("back to back", last_claim, f);
    end

    $display("stalled write cycles %0d", stall_cycles);
    if (errors == 0) begin
      $display("PASS vigor_tag_decoder_tb");
    end else begin
      $display("FAIL vigor_tag_decoder_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL vigor_tag_decoder_tb: time-out");
    $finish;
  end

endmodule
