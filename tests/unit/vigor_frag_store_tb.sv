// ============================================================================
// vigor_frag_store_tb.sv : self-checking unit testbench of the fragment stores
// ============================================================================

`timescale 1ps / 1ps

module vigor_frag_store_tb;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         fifo_valid = 1'b0;
  logic [73:0]  fifo_word = '0;
  logic         fifo_ready;
  logic         pkt_valid;
  logic         pkt_ready = 1'b0;
  logic         pkt_store;
  logic         pkt_fec;
  logic [7:0]   pkt_rsk;
  logic [7:0]   pkt_rsz;
  logic [7:0]   pkt_fcount;
  logic [13:0]  pkt_stride;
  logic [13:0]  pkt_last_len;
  logic [13:0]  pkt_length;
  logic [127:0] pkt_map;
  logic         acc_req = 1'b0;
  logic         acc_we = 1'b0;
  logic [9:0]   acc_addr = '0;
  logic [63:0]  acc_wdata = '0;
  logic [7:0]   acc_bmask = '0;
  logic [63:0]  acc_rdata;
  logic         acc_rvalid;
  logic         pkt_done = 1'b0;
  logic         event_dropped;
  logic         event_timeout;
  logic         event_incomplete;

  always #5812 clk = ~clk;

  vigor_frag_store dut (.*);

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  typedef logic [7:0] byte_t;

  typedef struct {
    string  name;
    int     pseq;
    int     fec;
    int     rsk;
    int     rsz;
    int     stride;
    int     fcount;
    int     last_len;
    int     length;
    int     bare;
    byte_t  stream [$];
  } packet_t;

  typedef struct {
    packet_t     packet;
    logic [127:0] map;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      events_dropped = 0;
  int      events_timeout = 0;
  int      events_incomplete = 0;
  int      packets_checked = 0;
  int      hold_decoder = 0;
  string   cases [$];

  // A protected packet of l AF bytes cut with the given stride
  function automatic packet_t make_packet(input string name, input int pseq, input int l,
                                          input int fec, input int rsk, input int stride);
    packet_t p;
    int      rows;
    p.name   = name;
    p.pseq   = pseq;
    p.fec    = fec;
    p.bare   = 0;
    p.stride = stride;
    if (fec) begin
      rows     = (l + rsk - 1) / rsk;
      p.rsk    = rsk;
      p.rsz    = rows * rsk - l;
      p.length = rows * (rsk + 48);
    end else begin
      p.rsk    = 0;
      p.rsz    = 0;
      p.length = l;
    end
    p.fcount   = (p.length + stride - 1) / stride;
    p.last_len = p.length - (p.fcount - 1) * stride;
    p.stream   = {};
    repeat (p.length) p.stream.push_back(byte_t'($urandom));
    return p;
  endfunction

  // ==========================================================================
  // FIFO words
  // ==========================================================================

  int gap_percent = 25;

  task automatic push_word(input logic [73:0] word);
    while (($urandom % 100) < gap_percent) begin
      fifo_valid = 1'b0;
      tick();
    end
    while (!fifo_ready) begin
      tick();
    end
    fifo_valid = 1'b1;
    fifo_word  = word;
    tick();
    fifo_valid = 1'b0;
  endtask

  // One fragment as header, data words by store lane, trailer
  task automatic send_fragment(input packet_t p, input int findex, input logic good,
                               input int corrupt);
    int          plen;
    int          first;
    int          address;
    int          word;
    logic [63:0] data;
    logic [7:0]  enable;
    byte_t       value;

    if (p.bare) begin
      plen  = p.length;
      first = 0;
      push_word({2'd1, 8'h00, 8'd0, 8'd0, 1'b1, 1'b0, 14'd0, 8'd1, 8'd0, 16'd0});
    end else begin
      plen = (findex == p.fcount - 1) ? p.last_len : p.stride;
      if (p.fcount == 1) begin
        first = 0;
      end else if (findex == p.fcount - 1) begin
        first = 8192 - plen;
      end else begin
        first = findex * plen;
      end
      push_word({2'd1, 8'h00, 8'(p.rsz), 8'(p.rsk), 1'b0, 1'(p.fec), 14'(plen),
                 8'(p.fcount), 8'(findex), 16'(p.pseq)});
    end

    data   = '0;
    enable = '0;
    word   = first / 8;
    for (int i = 0; i < plen; i++) begin
      address = first + i;
      if ((address / 8) != word) begin
        push_word({2'd0, enable, data});
        data   = '0;
        enable = '0;
        word   = address / 8;
      end
      value = p.stream[findex * p.stride + i];
      if (corrupt != 0) begin
        value = value ^ 8'hA5;
      end
      data[8 * (address % 8) +: 8] = value;
      enable[address % 8]          = 1'b1;
    end
    push_word({2'd0, enable, data});
    push_word({2'd2, 8'h00, 34'd0, 14'(plen), 15'd0, good});
  endtask

  task automatic expect_packet(input packet_t p, input logic [127:0] map);
    expect_t e;
    e.packet = p;
    e.map    = map;
    expected.push_back(e);
  endtask

  function automatic logic [127:0] all_bits(input int fcount);
    logic [127:0] map;
    map = '0;
    for (int i = 0; i < fcount; i++) begin
      map[i] = 1'b1;
    end
    return map;
  endfunction

  // ==========================================================================
  // Decoder stand-in: takes each packet, reads the store and checks it
  // ==========================================================================

  logic [63:0] image [1024];

  task automatic read_store();
    int issued;
    int received;
    issued   = 0;
    received = 0;
    while (received < 1024) begin
      acc_req  = (issued < 1024);
      acc_we   = 1'b0;
      acc_addr = 10'(issued);
      if (acc_rvalid) begin
        image[received] = acc_rdata;
        received++;
      end
      if (issued < 1024) begin
        issued++;
      end
      tick();
    end
    acc_req = 1'b0;
  endtask

  initial begin
    expect_t e;
    packet_t p;
    int      address;
    int      mismatches;
    int      nonfinal;

    forever begin
      tick();
      if (pkt_valid && hold_decoder == 0) begin
        if (expected.size() == 0) begin
          $display("ERROR unexpected packet offer length %0d", pkt_length);
          errors++;
          pkt_ready = 1'b1;
          tick();
          pkt_ready = 1'b0;
          pkt_done  = 1'b1;
          tick();
          pkt_done  = 1'b0;
          continue;
        end
        e = expected.pop_front();
        p = e.packet;
        if (pkt_fec !== 1'(p.fec) || pkt_rsk !== 8'(p.rsk) || pkt_rsz !== 8'(p.rsz)
            || pkt_fcount !== 8'(p.bare ? 1 : p.fcount)
            || pkt_stride !== 14'(p.bare || p.fcount == 1 ? 0 : p.stride)
            || pkt_last_len !== 14'(p.last_len) || pkt_length !== 14'(p.length)
            || pkt_map !== e.map) begin
          $display("ERROR %s offered fec %0d rsk %0d rsz %0d fcount %0d stride %0d last %0d length %0d map %h",
                   p.name, pkt_fec, pkt_rsk, pkt_rsz, pkt_fcount, pkt_stride, pkt_last_len,
                   pkt_length, pkt_map);
          $display("      expected fec %0d rsk %0d rsz %0d fcount %0d stride %0d last %0d length %0d map %h",
                   p.fec, p.rsk, p.rsz, p.fcount, p.stride, p.last_len, p.length, e.map);
          errors++;
        end
        pkt_ready = 1'b1;
        tick();
        pkt_ready = 1'b0;

        // Stream byte q lies at q before the final fragment, else at q + 8192 - L
        read_store();
        mismatches = 0;
        nonfinal   = p.bare ? p.length : (p.fcount - 1) * p.stride;
        for (int q = 0; q < p.length; q++) begin
          if (p.bare || p.fcount == 1) begin
            address = q;
          end else begin
            address = (q < nonfinal) ? q : q + 8192 - p.length;
          end
          if (e.map[p.bare ? 0 : q / p.stride]
              && image[address / 8][8 * (address % 8) +: 8] !== p.stream[q]) begin
            mismatches++;
          end
        end
        if (mismatches != 0) begin
          $display("ERROR %s: %0d stream bytes differ in store %0d", p.name, mismatches, pkt_store);
          errors++;
        end

        // Write port of the repair side
        acc_req   = 1'b1;
        acc_we    = 1'b1;
        acc_addr  = 10'd1000;
        acc_wdata = 64'h0123_4567_89AB_CDEF;
        acc_bmask = 8'h0F;
        tick();
        acc_we    = 1'b0;
        tick();
        acc_req   = 1'b0;
        while (!acc_rvalid) begin
          tick();
        end
        if (acc_rdata[31:0] !== 32'h89AB_CDEF) begin
          $display("ERROR %s: repair write read back %h", p.name, acc_rdata);
          errors++;
        end

        while (hold_decoder != 0) begin
          tick();
        end
        pkt_done = 1'b1;
        tick();
        pkt_done = 1'b0;
        packets_checked++;
      end
    end
  end

  longint cycle = 0;
  longint first_header_cycle = 0;
  longint timeout_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (fifo_valid && fifo_ready && fifo_word[73:72] == 2'd1 && first_header_cycle < 0) begin
      first_header_cycle = cycle;
    end
    if (event_timeout) begin
      timeout_cycle = cycle;
    end
    if (rst_n) begin
      events_dropped    += event_dropped;
      events_timeout    += event_timeout;
      events_incomplete += event_incomplete;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int base_dropped;
  int base_timeout;
  int base_incomplete;

  task automatic wait_stores_free();
    // Bit 0 of a one-hot store state is the free state
    while (!dut.store_state[0][0] || !dut.store_state[1][0]) begin
      tick();
    end
  endtask

  task automatic begin_case(input string name);
    cases.push_back(name);
    base_dropped    = events_dropped;
    base_timeout    = events_timeout;
    base_incomplete = events_incomplete;
  endtask

  task automatic end_case(input string name, input int dropped, input int timeout, input int incomplete);
    for (int n = 0; n < 3000 && (expected.size() != 0 || dut.check_state != 0 || pkt_valid); n++) begin
      tick();
    end
    repeat (3000) tick();
    if (expected.size() != 0) begin
      $display("ERROR %s: %0d packets not offered", name, expected.size());
      errors++;
      expected = {};
    end
    if (events_dropped - base_dropped != dropped
        || events_timeout - base_timeout != timeout
        || events_incomplete - base_incomplete != incomplete) begin
      $display("ERROR %s: events dropped %0d timeout %0d incomplete %0d, expected %0d %0d %0d", name,
               events_dropped - base_dropped, events_timeout - base_timeout,
               events_incomplete - base_incomplete, dropped, timeout, incomplete);
      errors++;
    end
    $display("CASE %-36s done", name);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    packet_t      a;
    packet_t      b;
    packet_t      c;
    logic [127:0] map;
    int           order [$];

    repeat (3) tick();
    rst_n = 1'b1;
    repeat (3) tick();

    // In order, protected, every fragment present
    begin_case("in_order_fec");
    a = make_packet("in_order_fec", 100, 3000, 1, 200, 301);
    for (int i = 0; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    end_case("in_order_fec", 0, 0, 0);

    // Out of order, final fragment first: it lands at 8192 - Plen
    begin_case("final_fragment_first");
    a = make_packet("final_fragment_first", 101, 2500, 1, 150, 203);
    order = {};
    for (int i = 0; i < a.fcount; i++) begin
      order.push_back(i);
    end
    order.shuffle();
    for (int i = 0; i < order.size(); i++) begin
      if (order[i] == a.fcount - 1) begin
        order[i] = order[0];
        order[0] = a.fcount - 1;
      end
    end
    foreach (order[i]) begin
      send_fragment(a, order[i], 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    end_case("final_fragment_first", 0, 0, 0);

    // A damaged duplicate after the good copy leaves the store unchanged
    begin_case("duplicate_with_tuser");
    a = make_packet("duplicate_with_tuser", 102, 1200, 1, 100, 250);
    send_fragment(a, 0, 1'b1, 0);
    send_fragment(a, 1, 1'b1, 0);
    send_fragment(a, 1, 1'b0, 1);
    send_fragment(a, a.fcount - 1, 1'b1, 0);
    send_fragment(a, a.fcount - 1, 1'b0, 1);
    for (int i = 2; i < a.fcount - 1; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    end_case("duplicate_with_tuser", 0, 0, 0);

    // A damaged copy first, then the good one, is repaired in place
    begin_case("damaged_then_good");
    a = make_packet("damaged_then_good", 103, 900, 0, 0, 128);
    send_fragment(a, 2, 1'b0, 1);
    for (int i = 0; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    end_case("damaged_then_good", 0, 0, 0);

    // No FEC, short last fragment, last fragment first
    begin_case("no_fec_short_last");
    a = make_packet("no_fec_short_last", 104, 337, 0, 0, 100);
    send_fragment(a, 3, 1'b1, 0);
    send_fragment(a, 1, 1'b1, 0);
    send_fragment(a, 0, 1'b1, 0);
    send_fragment(a, 2, 1'b1, 0);
    expect_packet(a, all_bits(a.fcount));
    end_case("no_fec_short_last", 0, 0, 0);

    // Single fragment and bare AF packets, the third one finds no store
    begin_case("single_and_bare");
    a = make_packet("single_fragment", 105, 777, 0, 0, 777);
    send_fragment(a, 0, 1'b1, 0);
    expect_packet(a, all_bits(1));
    b = make_packet("bare_af", 0, 345, 0, 0, 345);
    b.bare = 1;
    send_fragment(b, 0, 1'b1, 0);
    expect_packet(b, all_bits(1));
    c = make_packet("bare_af_no_store", 0, 4001, 0, 0, 4001);
    c.bare = 1;
    send_fragment(c, 0, 1'b1, 0);
    wait_stores_free();
    send_fragment(c, 0, 1'b1, 0);
    expect_packet(c, all_bits(1));
    end_case("single_and_bare", 1, 0, 0);

    // A newer Pseq closes a protected packet with one fragment missing
    begin_case("newer_pseq_closes");
    a = make_packet("older_packet", 200, 2000, 1, 180, 228);
    b = make_packet("newer_packet", 201, 1500, 1, 180, 228);
    for (int i = 0; i < a.fcount; i++) begin
      if (i != 3) begin
        send_fragment(a, i, 1'b1, 0);
      end
    end
    map = all_bits(a.fcount);
    map[3] = 1'b0;
    expect_packet(a, map);
    for (int i = b.fcount - 1; i >= 0; i--) begin
      send_fragment(b, i, 1'b1, 0);
    end
    expect_packet(b, all_bits(b.fcount));
    end_case("newer_pseq_closes", 0, 0, 0);

    // Missing final fragment of a protected packet: its length is derived
    begin_case("final_missing_fec");
    a = make_packet("final_missing_fec", 210, 1000, 1, 120, 150);
    for (int i = 0; i < a.fcount - 1; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    map = all_bits(a.fcount);
    map[a.fcount - 1] = 1'b0;
    expect_packet(a, map);
    b = make_packet("after_final_missing", 211, 300, 0, 0, 300);
    send_fragment(b, 0, 1'b1, 0);
    expect_packet(b, all_bits(1));
    end_case("final_missing_fec", 0, 0, 0);

    // Third packet while one store waits for the decoder and one fills
    begin_case("third_packet_dropped");
    hold_decoder = 1;
    a = make_packet("held_packet", 300, 800, 0, 0, 200);
    b = make_packet("closed_by_newer", 301, 1000, 1, 100, 200);
    c = make_packet("third_packet", 302, 800, 0, 0, 200);
    for (int i = 0; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    repeat (50) tick();
    for (int i = 1; i < b.fcount; i++) begin
      send_fragment(b, i, 1'b1, 0);
    end
    map = all_bits(b.fcount);
    map[0] = 1'b0;
    expect_packet(b, map);
    for (int i = 0; i < c.fcount; i++) begin
      send_fragment(c, i, 1'b1, 0);
    end
    repeat (50) tick();
    hold_decoder = 0;
    end_case("third_packet_dropped", c.fcount, 0, 0);

    // Older Pseq and the Pseq under repair are dropped
    begin_case("older_and_repair_pseq");
    hold_decoder = 1;
    a = make_packet("repaired_packet", 400, 400, 0, 0, 200);
    for (int i = 0; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    repeat (50) tick();
    send_fragment(a, 0, 1'b1, 0);
    b = make_packet("filling_packet", 402, 400, 0, 0, 200);
    send_fragment(b, 0, 1'b1, 0);
    c = make_packet("stale_packet", 401, 400, 0, 0, 200);
    send_fragment(c, 0, 1'b1, 0);
    c = make_packet("far_packet", 402 + 40000, 400, 0, 0, 200);
    send_fragment(c, 0, 1'b1, 0);
    send_fragment(b, 1, 1'b1, 0);
    expect_packet(b, all_bits(b.fcount));
    hold_decoder = 0;
    end_case("older_and_repair_pseq", 3, 0, 0);

    // Geometry: stride clash, overlap at close, fragment past the store
    begin_case("geometry");
    a = make_packet("stride_clash", 500, 600, 0, 0, 200);
    send_fragment(a, 0, 1'b1, 0);
    b = a;
    b.stride = 150;
    send_fragment(b, 1, 1'b1, 0);
    send_fragment(a, 1, 1'b1, 0);
    send_fragment(a, 2, 1'b1, 0);
    expect_packet(a, all_bits(a.fcount));
    b = make_packet("overlap", 501, 8600, 0, 0, 4000);
    for (int i = 0; i < b.fcount; i++) begin
      send_fragment(b, i, 1'b1, 0);
    end
    c = make_packet("past_store", 502, 12000, 0, 0, 3000);
    send_fragment(c, 2, 1'b1, 0);
    end_case("geometry", 3, 0, 0);

    // Incomplete packets: missing fragment without FEC, bad protected length
    begin_case("incomplete");
    a = make_packet("missing_no_fec", 600, 900, 0, 0, 200);
    send_fragment(a, 0, 1'b1, 0);
    send_fragment(a, 2, 1'b1, 0);
    b = make_packet("bad_length_fec", 601, 1000, 1, 100, 200);
    b.last_len = b.last_len - 1;
    b.length   = b.length - 1;
    for (int i = 0; i < b.fcount; i++) begin
      send_fragment(b, i, 1'b1, 0);
    end
    end_case("incomplete", 0, 0, 2);

    // Abandoned fragment: a header arrives before its trailer
    begin_case("abandoned_fragment");
    a = make_packet("abandoned", 700, 400, 0, 0, 200);
    push_word({2'd1, 8'h00, 8'd0, 8'd0, 1'b0, 1'b0, 14'd200, 8'd2, 8'd0, 16'd700});
    push_word({2'd0, 8'hFF, 64'hFFFF_FFFF_FFFF_FFFF});
    send_fragment(a, 1, 1'b1, 0);
    send_fragment(a, 0, 1'b1, 0);
    expect_packet(a, all_bits(a.fcount));
    end_case("abandoned_fragment", 0, 0, 0);

    // Words back to back: each header meets the record change of the word
    // just ahead of it (a repeat after its trailer, a header after an
    // opening header, a stride set by the header just ahead). The last
    // repeat finds the store closed and is dropped.
    begin_case("back_to_back");
    gap_percent = 0;
    a = make_packet("back_to_back", 1000, 900, 0, 0, 200);
    expect_packet(a, all_bits(a.fcount));
    push_word({2'd1, 8'h00, 8'd0, 8'd0, 1'b0, 1'b0, 14'd200, 8'(a.fcount), 8'd1, 16'd1000});
    b = a;
    b.stride = 150;
    send_fragment(b, 2, 1'b1, 1);
    send_fragment(a, 1, 1'b1, 0);
    send_fragment(a, 1, 1'b1, 1);
    for (int i = 0; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
      send_fragment(a, i, 1'b1, 1);
    end
    gap_percent = 25;
    end_case("back_to_back", 2, 0, 0);

    // Time-out after 4,194,304 cycles with a fragment missing
    begin_case("time_out");
    a = make_packet("timed_out", 800, 1000, 1, 100, 200);
    wait_stores_free();
    first_header_cycle = -1;
    for (int i = 1; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    map = all_bits(a.fcount);
    map[0] = 1'b0;
    expect_packet(a, map);
    while (events_timeout == base_timeout && cycle < first_header_cycle + 4194400) begin
      tick();
    end
    $display("FIGURE timeout_cycles %0d", timeout_cycle - first_header_cycle);
    if (timeout_cycle - first_header_cycle < 4194304 || timeout_cycle - first_header_cycle > 4194310) begin
      $display("ERROR time-out %0d cycles after the first header", timeout_cycle - first_header_cycle);
      errors++;
    end
    end_case("time_out", 0, 1, 0);

    // Reset in the middle of a fragment, then a clean packet
    begin_case("reset_mid_fragment");
    a = make_packet("cut_by_reset", 900, 600, 0, 0, 200);
    send_fragment(a, 0, 1'b1, 0);
    push_word({2'd1, 8'h00, 8'd0, 8'd0, 1'b0, 1'b0, 14'd200, 8'd3, 8'd1, 16'd900});
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    push_word({2'd0, 8'hFF, 64'h0});
    push_word({2'd2, 8'h00, 34'd0, 14'd200, 15'd0, 1'b1});
    a = make_packet("after_reset", 901, 600, 0, 0, 200);
    for (int i = 0; i < a.fcount; i++) begin
      send_fragment(a, i, 1'b1, 0);
    end
    expect_packet(a, all_bits(a.fcount));
    end_case("reset_mid_fragment", 0, 0, 0);

    $display("PACKETS checked %0d", packets_checked);
    if (errors == 0) begin
      $display("PASS vigor_frag_store_tb");
    end else begin
      $display("FAIL vigor_frag_store_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
