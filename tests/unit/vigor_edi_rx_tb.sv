// ============================================================================
// vigor_edi_rx_tb.sv : self-checking unit testbench of the EDI parser
// ============================================================================

`timescale 1ns / 1ps

module vigor_edi_rx_tb;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  edi_tdata = '0;
  logic        edi_tvalid = 1'b0;
  logic        edi_tlast = 1'b0;
  logic        edi_tuser = 1'b0;
  logic        edi_tready;
  logic        data_wr_valid;
  logic [73:0] data_wr_word;
  logic        data_wr_ready = 1'b1;
  logic        data_in_reset = 1'b0;
  logic        cfg_wr_valid;
  logic [10:0] cfg_wr_word;
  logic        cfg_wr_ready = 1'b1;
  logic        cfg_in_reset = 1'b0;
  logic [19:0] event_gray;

  always #4 clk = ~clk;

  vigor_edi_rx dut (.*);

  logic [15:0] check_crc;

  vigor_edi_crc_step u_check_step (
    .crc_in  (16'hFFFF),
    .data    (8'h31),
    .crc_out (check_crc)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef logic [7:0] byte_t;

  localparam int EV_PACKETS = 0;
  localparam int EV_UNKNOWN = 1;
  localparam int EV_HEADER  = 2;
  localparam int EV_NO_ROOM = 3;
  localparam int EV_FRAME   = 4;

  logic [73:0] expect_data [$];
  logic [10:0] expect_cfg [$];
  int          expect_events [5];
  int          errors = 0;
  int          data_words_seen = 0;
  int          cfg_words_seen = 0;
  int          cases [string];

  function automatic logic [15:0] crc16(input byte_t bytes [$], input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < count; n++) begin
      for (int i = 7; i >= 0; i--) begin
        if (crc[15] ^ bytes[n][i]) begin
          crc = {crc[14:0], 1'b0} ^ 16'h1021;
        end else begin
          crc = {crc[14:0], 1'b0};
        end
      end
    end
    return ~crc;
  endfunction

  // Data words of a payload placed from store byte address first_address
  function automatic void expect_payload(input byte_t payload [$], input int first_address);
    logic [63:0] data;
    logic [7:0]  enable;
    int          word;
    int          address;
    data   = '0;
    enable = '0;
    word   = first_address / 8;
    for (int i = 0; i < payload.size(); i++) begin
      address = first_address + i;
      if ((address / 8) != word) begin
        expect_data.push_back({2'd0, enable, data});
        data   = '0;
        enable = '0;
        word   = address / 8;
      end
      data[8 * (address % 8) +: 8] = payload[i];
      enable[address % 8]          = 1'b1;
    end
    if (enable != 0) begin
      expect_data.push_back({2'd0, enable, data});
    end
  endfunction

  function automatic void model_packet(input byte_t bytes [$], input logic tuser);
    int          size;
    int          fcount;
    int          findex;
    int          plen;
    int          rsk;
    int          rsz;
    int          fec;
    int          addr;
    int          header_length;
    int          pseq;
    int          first;
    int          taken;
    byte_t       payload [$];
    logic        good;
    logic        fields_ok;

    size = bytes.size();
    if (size < 2) begin
      expect_events[EV_UNKNOWN]++;
      return;
    end

    if (bytes[0] == "C" && bytes[1] == "F") begin
      expect_events[EV_PACKETS]++;
      for (int i = 0; i < size; i++) begin
        expect_cfg.push_back({i == 0, i == size - 1, (i == size - 1) & tuser, bytes[i]});
      end
      if (tuser) begin
        expect_events[EV_FRAME]++;
      end
      return;
    end

    if (bytes[0] == "A" && bytes[1] == "F") begin
      expect_events[EV_PACKETS]++;
      expect_data.push_back({2'd1, 8'h00, 8'd0, 8'd0, 1'b1, 1'b0, 14'd0, 8'd1, 8'd0, 16'd0});
      taken = (size > 8192) ? 8192 : size;
      for (int i = 0; i < taken; i++) begin
        payload.push_back(bytes[i]);
      end
      expect_payload(payload, 0);
      good = !tuser && (size <= 8192);
      expect_data.push_back({2'd2, 8'h00, 34'd0, 14'(taken), 15'd0, good});
      if (!good) begin
        expect_events[EV_FRAME]++;
      end
      return;
    end

    if (!(bytes[0] == "P" && bytes[1] == "F")) begin
      expect_events[EV_UNKNOWN]++;
      return;
    end

    expect_events[EV_PACKETS]++;
    header_length = 14;
    if (size >= 11) begin
      fec  = bytes[10][7];
      addr = bytes[10][6];
      header_length = 14 + 2 * fec + 4 * addr;
    end
    if (size < header_length) begin
      if (tuser) begin
        expect_events[EV_FRAME]++;
      end else begin
        expect_events[EV_HEADER]++;
      end
      return;
    end

    pseq   = {bytes[2], bytes[3]};
    findex = {bytes[4], bytes[5], bytes[6]};
    fcount = {bytes[7], bytes[8], bytes[9]};
    plen   = {bytes[10][5:0], bytes[11]};
    rsk    = fec ? bytes[12] : 0;
    rsz    = fec ? bytes[13] : 0;
    fields_ok = (fcount >= 1) && (fcount <= 128) && (findex < fcount) && (plen >= 1)
              && (!fec || (rsk >= 1 && rsk <= 207));
    if (!fields_ok || crc16(bytes, header_length - 2) != {bytes[header_length - 2], bytes[header_length - 1]}) begin
      expect_events[EV_HEADER]++;
      return;
    end

    expect_data.push_back({2'd1, 8'h00, 8'(rsz), 8'(rsk), 1'b0, 1'(fec), 14'(plen),
                           8'(fcount), 8'(findex), 16'(pseq)});
    if (fcount == 1) begin
      first = 0;
    end else if (findex == fcount - 1) begin
      first = 8192 - plen;
    end else begin
      first = findex * plen;
    end
    for (int i = header_length; i < size && payload.size() < plen; i++) begin
      payload.push_back(bytes[i]);
    end
    expect_payload(payload, first);
    good = !tuser && (size - header_length == plen);
    expect_data.push_back({2'd2, 8'h00, 34'd0, 14'(payload.size()), 15'd0, good});
    if (!good) begin
      expect_events[EV_FRAME]++;
    end
  endfunction

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  function automatic void pft_packet(output byte_t bytes [$],
                                     input int pseq, input int findex, input int fcount,
                                     input int fec, input int addr, input int plen,
                                     input int rsk, input int rsz, input int payload_length,
                                     input logic bad_crc);
    logic [15:0] crc;
    bytes = {};
    bytes.push_back("P");
    bytes.push_back("F");
    bytes.push_back(byte_t'(pseq >> 8));
    bytes.push_back(byte_t'(pseq));
    bytes.push_back(byte_t'(findex >> 16));
    bytes.push_back(byte_t'(findex >> 8));
    bytes.push_back(byte_t'(findex));
    bytes.push_back(byte_t'(fcount >> 16));
    bytes.push_back(byte_t'(fcount >> 8));
    bytes.push_back(byte_t'(fcount));
    bytes.push_back({1'(fec), 1'(addr), 6'(plen >> 8)});
    bytes.push_back(byte_t'(plen));
    if (fec) begin
      bytes.push_back(byte_t'(rsk));
      bytes.push_back(byte_t'(rsz));
    end
    if (addr) begin
      repeat (4) bytes.push_back(byte_t'($urandom));
    end
    crc = crc16(bytes, bytes.size());
    if (bad_crc) begin
      crc = crc ^ (16'h1 << ($urandom % 16));
    end
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    repeat (payload_length) bytes.push_back(byte_t'($urandom));
  endfunction

  function automatic void random_pft(output byte_t bytes [$], output string kind);
    int pseq;
    int fcount;
    int findex;
    int fec;
    int addr;
    int plen;
    int rsk;
    int rsz;
    int payload_length;
    int pick;
    logic bad_crc;

    pseq    = $urandom % 65536;
    fcount  = 1 + $urandom % 128;
    findex  = $urandom % fcount;
    fec     = $urandom % 2;
    addr    = $urandom % 2;
    plen    = 1 + $urandom % 200;
    rsk     = 1 + $urandom % 207;
    rsz     = $urandom % 256;
    bad_crc = 1'b0;
    payload_length = plen;
    kind = "pft_good";
    pick = $urandom % 20;
    case (pick)
      0: begin bad_crc = 1'b1; kind = "pft_bad_crc"; end
      1: begin fcount = 0; findex = 0; kind = "pft_fcount_zero"; end
      2: begin fcount = 129 + $urandom % 1000; kind = "pft_fcount_high"; end
      3: begin findex = fcount + $urandom % 3; kind = "pft_findex_high"; end
      4: begin plen = 0; payload_length = 0; kind = "pft_plen_zero"; end
      5: begin fec = 1; rsk = ($urandom % 2) ? 0 : 208 + $urandom % 48; kind = "pft_rsk_bad"; end
      6: begin payload_length = plen + 1 + $urandom % 9; kind = "pft_long"; end
      7: begin payload_length = $urandom % plen; kind = "pft_short"; end
      8: begin findex = fcount - 1; kind = "pft_final"; end
      9: begin fcount = 1; findex = 0; kind = "pft_single"; end
      10: begin findex = 'h010000 + findex; kind = "pft_findex_upper"; end
      default: begin end
    endcase
    pft_packet(bytes, pseq, findex, fcount, fec, addr, plen, rsk, rsz, payload_length, bad_crc);
    if (addr && kind == "pft_good") begin
      kind = "pft_addr";
    end
  endfunction

  // ==========================================================================
  // Driver and monitors
  // ==========================================================================

  int gap_percent = 30;
  int stall_percent = 0;

  always @(posedge clk) begin
    #2;
    if (stall_percent != 0) begin
      data_wr_ready = (($urandom % 100) >= stall_percent);
    end
  end

  // Inputs change one nanosecond after the edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input byte_t bytes [$], input logic tuser);
    for (int i = 0; i < bytes.size(); i++) begin
      while (($urandom % 100) < gap_percent) begin
        edi_tvalid = 1'b0;
        tick();
      end
      edi_tvalid = 1'b1;
      edi_tdata  = bytes[i];
      edi_tlast  = (i == bytes.size() - 1);
      edi_tuser  = (i == bytes.size() - 1) ? tuser : 1'b0;
      tick();
      while (!edi_tready) begin
        tick();
      end
    end
    edi_tvalid = 1'b0;
    edi_tlast  = 1'b0;
    edi_tuser  = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && data_wr_valid && data_wr_ready) begin
      data_words_seen++;
      if (expect_data.size() == 0) begin
        $display("ERROR unexpected data word %h", data_wr_word);
        errors++;
      end else begin
        if (data_wr_word !== expect_data[0]) begin
          $display("ERROR data word %h expected %h", data_wr_word, expect_data[0]);
          errors++;
        end
        void'(expect_data.pop_front());
      end
    end
    if (rst_n && cfg_wr_valid && cfg_wr_ready) begin
      cfg_words_seen++;
      if (expect_cfg.size() == 0) begin
        $display("ERROR unexpected config word %h", cfg_wr_word);
        errors++;
      end else begin
        if (cfg_wr_word !== expect_cfg[0]) begin
          $display("ERROR config word %h expected %h", cfg_wr_word, expect_cfg[0]);
          errors++;
        end
        void'(expect_cfg.pop_front());
      end
    end
  end

  // Gray counters move by one bit at most
  logic [19:0] gray_before;

  always @(posedge clk) begin
    gray_before <= event_gray;
    if (rst_n) begin
      for (int e = 0; e < 5; e++) begin
        if ($countones(gray_before[4*e +: 4] ^ event_gray[4*e +: 4]) > 1) begin
          $display("ERROR gray counter %0d jumped %h -> %h", e, gray_before[4*e +: 4], event_gray[4*e +: 4]);
          errors++;
        end
      end
    end
  end

  function automatic int gray_to_binary(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  task automatic settle_and_check(input string where);
    repeat (12) tick();
    for (int wait_cycles = 0; wait_cycles < 100 && (data_wr_valid || cfg_wr_valid); wait_cycles++) begin
      tick();
    end
    if (expect_data.size() != 0 || expect_cfg.size() != 0) begin
      $display("ERROR %s: %0d data and %0d config words missing", where, expect_data.size(), expect_cfg.size());
      errors++;
      expect_data = {};
      expect_cfg  = {};
    end
    for (int e = 0; e < 5; e++) begin
      if (gray_to_binary(event_gray[4*e +: 4]) != (expect_events[e] % 16)) begin
        $display("ERROR %s: event %0d count %0d expected %0d", where, e,
                 gray_to_binary(event_gray[4*e +: 4]), expect_events[e] % 16);
        errors++;
        expect_events[e] = gray_to_binary(event_gray[4*e +: 4]);
      end
    end
  endtask

  task automatic run_packet(input byte_t bytes [$], input logic tuser, input string kind);
    model_packet(bytes, tuser);
    send(bytes, tuser);
    cases[kind]++;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    repeat (3) tick();
    rst_n = 1'b1;
    for (int e = 0; e < 5; e++) begin
      expect_events[e] = 0;
    end
    expect_data = {};
    expect_cfg  = {};
    tick();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    byte_t bytes [$];
    byte_t tail [$];
    string kind;
    logic  tuser;
    int    pick;

    reset_all();

    // CRC check value of "123456789"
    begin
      byte_t check [$];
      check = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
      if (crc16(check, 9) != 16'hD64E) begin
        $display("ERROR model CRC of 123456789 is %h", crc16(check, 9));
        errors++;
      end
      #1;
      if (check_crc != ~crc16('{"1"}, 1)) begin
        $display("ERROR CRC step of '1' is %h", check_crc);
        errors++;
      end
    end

    // Random traffic, checked packet by packet
    for (int n = 0; n < 600; n++) begin
      pick  = $urandom % 10;
      tuser = (($urandom % 12) == 0);
      if (pick < 6) begin
        random_pft(bytes, kind);
      end else if (pick < 8) begin
        bytes = {"A", "F"};
        repeat ($urandom % 150) bytes.push_back(byte_t'($urandom));
        kind = "bare_af";
      end else if (pick == 8) begin
        bytes = {"C", "F"};
        repeat ($urandom % 10) bytes.push_back(byte_t'($urandom));
        kind = "config";
      end else begin
        bytes = {};
        repeat (1 + $urandom % 20) bytes.push_back(byte_t'($urandom));
        if (bytes.size() > 1 && bytes[1] == "F" && (bytes[0] inside {"P", "A", "C"})) begin
          bytes[1] = "G";
        end
        kind = (bytes.size() == 1) ? "unknown_one_byte" : "unknown";
      end
      if (tuser) begin
        kind = {kind, "_tuser"};
      end
      run_packet(bytes, tuser, kind);
      settle_and_check(kind);
    end

    // Short stalls of the data FIFO, absorbed without loss
    stall_percent = 20;
    for (int n = 0; n < 60; n++) begin
      pick = $urandom % 3;
      if (pick == 0) begin
        pft_packet(bytes, n, n % 4, 4, 0, 0, 8 + $urandom % 60, 0, 0, 0, 1'b0);
        bytes = bytes[0:13];
        repeat ({bytes[10][5:0], bytes[11]}) bytes.push_back(byte_t'($urandom));
      end else if (pick == 1) begin
        bytes = {"A", "F"};
        repeat (14 + $urandom % 60) bytes.push_back(byte_t'($urandom));
      end else begin
        bytes = {"C", "F", 8'd1, 8'd1, 8'd2, 8'd0, 8'd0, 8'd0, byte_t'(n)};
      end
      run_packet(bytes, 1'b0, "stalled_fifo");
      settle_and_check("stalled_fifo");
    end
    stall_percent = 0;
    data_wr_ready = 1'b1;

    // Truncated PFT headers
    for (int cut = 2; cut < 20; cut++) begin
      pft_packet(bytes, 7, 0, 3, 1, 1, 40, 100, 0, 40, 1'b0);
      bytes = bytes[0:cut - 1];
      run_packet(bytes, cut % 2, "pft_truncated");
      settle_and_check("pft_truncated");
    end

    // Short bare AF packets back to back
    gap_percent = 0;
    for (int n = 0; n < 6; n++) begin
      run_packet('{"A", "F", byte_t'(n)}, 1'b0, "bare_af_three_bytes");
    end
    settle_and_check("bare_af_three_bytes");
    run_packet('{"A", "F"}, 1'b0, "bare_af_two_bytes");
    settle_and_check("bare_af_two_bytes");

    // Back-to-back mixed traffic
    for (int n = 0; n < 8; n++) begin
      random_pft(bytes, kind);
      run_packet(bytes, 1'b0, "back_to_back");
      bytes = {"C", "F", 8'd1, 8'd1, 8'd2, 8'd0, 8'd0, 8'd0, byte_t'(n)};
      run_packet(bytes, 1'b0, "back_to_back");
    end
    settle_and_check("back_to_back");

    // A configuration packet flagged bad, then a two-byte PFT packet flagged
    // bad: their frame errors are found in the same cycle
    for (int n = 0; n < 4; n++) begin
      run_packet('{"C", "F", 8'd1, 8'd1, byte_t'(n)}, 1'b1, "coincident_frame_errors");
      run_packet('{"P", "F"}, 1'b1, "coincident_frame_errors");
    end
    settle_and_check("coincident_frame_errors");
    gap_percent = 30;

    // Bare AF packet longer than a store
    bytes = {"A", "F"};
    repeat (8200) bytes.push_back(byte_t'($urandom));
    run_packet(bytes, 1'b0, "bare_af_oversize");
    settle_and_check("bare_af_oversize");

    // No room in the data FIFO: two words are held, the packet is cut
    pft_packet(bytes, 9, 2, 8, 0, 0, 64, 0, 0, 64, 1'b0);
    model_packet(bytes, 1'b0);
    expect_data = expect_data[0:1];
    expect_events[EV_NO_ROOM]++;
    data_wr_ready = 1'b0;
    send(bytes, 1'b0);
    repeat (4) tick();
    data_wr_ready = 1'b1;
    cases["data_no_room"]++;
    settle_and_check("data_no_room");
    pft_packet(bytes, 9, 3, 8, 0, 0, 64, 0, 0, 64, 1'b0);
    run_packet(bytes, 1'b0, "after_no_room");
    settle_and_check("after_no_room");

    // No room in the configuration FIFO
    bytes = {"C", "F", 8'd5, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    model_packet(bytes, 1'b0);
    expect_cfg = expect_cfg[0:0];
    expect_events[EV_NO_ROOM]++;
    cfg_wr_ready = 1'b0;
    send(bytes, 1'b0);
    repeat (4) tick();
    cfg_wr_ready = 1'b1;
    cases["config_no_room"]++;
    settle_and_check("config_no_room");

    // FIFO reset in the middle of a PFT header, then the rest of the packet
    pft_packet(bytes, 11, 0, 2, 0, 0, 30, 0, 0, 30, 1'b0);
    tail = bytes[6:$];
    bytes = bytes[0:5];
    expect_events[EV_PACKETS]++;
    gap_percent = 0;
    for (int i = 0; i < bytes.size(); i++) begin
      edi_tvalid = 1'b1;
      edi_tdata  = bytes[i];
      tick();
    end
    edi_tvalid    = 1'b0;
    data_in_reset = 1'b1;
    repeat (3) tick();
    if (edi_tready) begin
      $display("ERROR edi_tready high during a FIFO reset");
      errors++;
    end
    data_in_reset = 1'b0;
    send(tail, 1'b0);
    cases["fifo_reset_mid_header"]++;
    settle_and_check("fifo_reset_mid_header");
    pft_packet(bytes, 11, 1, 2, 0, 0, 30, 0, 0, 30, 1'b0);
    run_packet(bytes, 1'b0, "after_fifo_reset");
    settle_and_check("after_fifo_reset");
    cfg_in_reset = 1'b1;
    tick();
    cfg_in_reset = 1'b0;
    bytes = {"C", "F", 8'd6, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0};
    run_packet(bytes, 1'b0, "config_after_cfg_reset");
    settle_and_check("config_after_cfg_reset");

    // Unit reset in the middle of a packet: the first byte after it is a start
    pft_packet(bytes, 12, 0, 1, 0, 0, 20, 0, 0, 20, 1'b0);
    tail = bytes[8:$];
    for (int i = 0; i < 8; i++) begin
      edi_tvalid = 1'b1;
      edi_tdata  = bytes[i];
      tick();
    end
    edi_tvalid = 1'b0;
    reset_all();
    gap_percent = 30;
    run_packet(tail, 1'b0, "tail_after_unit_reset");
    settle_and_check("tail_after_unit_reset");
    pft_packet(bytes, 12, 0, 1, 0, 0, 20, 0, 0, 20, 1'b0);
    run_packet(bytes, 1'b0, "after_unit_reset");
    settle_and_check("after_unit_reset");

    foreach (cases[name]) begin
      $display("CASE %-28s %0d", name, cases[name]);
    end
    $display("WORDS data %0d config %0d", data_words_seen, cfg_words_seen);
    if (errors == 0) begin
      $display("PASS vigor_edi_rx_tb");
    end else begin
      $display("FAIL vigor_edi_rx_tb with %0d errors", errors);
    end
    $finish;
  end

endmodule
