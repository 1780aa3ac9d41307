// ============================================================================
// vigor_config_tb.sv : testbench of configuration requests and counters
// ============================================================================

`timescale 1ps / 1ps

module vigor_config_tb;

  localparam int CORE_HALF     = 5813;
  localparam int NET_HALF      = 4000;
  localparam int RESET_LENGTH  = 1_000_000;
  localparam int COUNTERS      = 20;
  localparam int EVENTS        = 15;

  logic        core_clock;
  logic        net_clock;
  logic        core_reset_raw;
  logic        net_reset_raw;
  logic        core_reset;
  logic        net_reset;

  logic        wr_valid;
  logic [10:0] wr_word;
  logic        wr_ready;
  logic        wr_in_reset;
  logic        fifo_valid;
  logic [10:0] fifo_word;
  logic        fifo_ready;
  logic        fifo_in_reset;

  logic        reply_valid;
  logic [8:0]  reply_word;
  logic        reply_ready;
  logic        reply_in_reset;

  logic [19:0] rx_event_gray;
  logic [EVENTS-1:0] events;
  logic        decode_busy;
  logic        codeword_event;
  logic        time_valid;
  logic [31:0] time_seconds;
  logic [23:0] time_ticks;
  logic        set_pending;
  logic [7:0]  latency;
  logic [12:0] next_count;
  logic        next_valid;
  logic [15:0] slot_state;
  logic        set_valid;
  logic [31:0] set_seconds;
  logic [21:0] net_delay;
  logic        enable;

  // ==========================================================================
  // Device, with the configuration FIFO in front
  // ==========================================================================

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (core_reset)
  );

  vigor_reset_sync u_net_reset_sync (
    .clk       (net_clock),
    .rst_n_in  (net_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (net_reset)
  );

  vigor_cdc_fifo #(
    .WIDTH      (11),
    .DEPTH_LOG2 (4)
  ) u_config_fifo (
    .wr_clk      (net_clock),
    .wr_rst_n    (net_reset),
    .wr_valid    (wr_valid),
    .wr_data     (wr_word),
    .wr_ready    (wr_ready),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (core_clock),
    .rd_rst_n    (core_reset),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_word),
    .rd_ready    (fifo_ready),
    .rd_in_reset (fifo_in_reset)
  );

  vigor_config #(
    .LANES (4)
  ) u_config (
    .clk                      (core_clock),
    .rst_n                    (core_reset),
    .fifo_valid               (fifo_valid),
    .fifo_word                (fifo_word),
    .fifo_ready               (fifo_ready),
    .reply_valid              (reply_valid),
    .reply_word               (reply_word),
    .reply_ready              (reply_ready),
    .reply_in_reset           (reply_in_reset),
    .rx_event_gray            (rx_event_gray),
    .rx_in_reset              (fifo_in_reset),
    .event_fs_dropped         (events[0]),
    .event_fs_timeout         (events[1]),
    .event_rs_uncorrectable   (events[2]),
    .event_rs_incomplete      (events[3]),
    .event_af_error           (events[4]),
    .event_eti_error          (events[5]),
    .event_frame_late         (events[6]),
    .event_frame_far          (events[7]),
    .event_frame_no_slot      (events[8]),
    .event_frame_duplicate    (events[9]),
    .event_frame_invalid_time (events[10]),
    .event_frames_released    (events[11]),
    .event_frames_muted       (events[12]),
    .event_frames_stale       (events[13]),
    .event_stream_error       (events[14]),
    .decode_busy              (decode_busy),
    .codeword_event           (codeword_event),
    .time_valid               (time_valid),
    .time_seconds             (time_seconds),
    .time_ticks               (time_ticks),
    .set_pending              (set_pending),
    .latency                  (latency),
    .next_count               (next_count),
    .next_valid               (next_valid),
    .slot_state               (slot_state),
    .set_valid                (set_valid),
    .set_seconds              (set_seconds),
    .net_delay                (net_delay),
    .enable                   (enable)
  );

  initial begin
    core_clock = 1'b0;
    net_clock  = 1'b0;
    fork
      forever #(CORE_HALF) core_clock = ~core_clock;
      begin
        #(555);
        forever #(NET_HALF) net_clock = ~net_clock;
      end
    join_none
  end

  // ==========================================================================
  // Net side: request writer and receive event counters
  // ==========================================================================

  int          errors;
  logic [10:0] write_queue [$];
  bit          rx_enable;
  int unsigned rx_rate;
  logic [3:0]  rx_binary [5];
  int unsigned rx_events [5];

  task automatic fail(string message);
    errors++;
    if (errors < 30) $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge net_clock) begin
    if (wr_valid && wr_ready) void'(write_queue.pop_front());
  end

  always @(negedge net_clock) begin
    wr_valid = (write_queue.size() > 0) && (($urandom % 4) != 0);
    wr_word  = (write_queue.size() > 0) ? write_queue[0] : 11'd0;
  end

  // Gray counters as the EDI receiver keeps them, cleared by a net reset
  always @(posedge net_clock or negedge net_reset) begin
    if (!net_reset) begin
      for (int c = 0; c < 5; c++) rx_binary[c] <= '0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        if (rx_enable && ($urandom % 100) < rx_rate - 7 * c) begin
          rx_binary[c] <= rx_binary[c] + 1'b1;
          rx_events[c]++;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) rx_event_gray[4*c +: 4] = rx_binary[c] ^ (rx_binary[c] >> 1);
  end

  // ==========================================================================
  // Core side model of the counters
  // ==========================================================================

  bit          events_enable;
  int unsigned event_rate;
  int unsigned model_counter [COUNTERS];
  longint      model_decode_cycles;
  longint      model_codewords;
  int          clear_address;
  int unsigned snapshot_counter [COUNTERS];
  longint      snapshot_decode_cycles;
  longint      snapshot_codewords;
  int unsigned executions;
  bit          set_seen;
  longint      last_byte_time;
  longint      set_valid_time;
  int unsigned set_valid_pulses;

  function automatic int unsigned saturate16(int unsigned value);
    return (value > 65535) ? 65535 : value;
  endfunction

  always @(posedge core_clock or negedge core_reset) begin
    bit execute_edge;
    if (!core_reset) begin
      for (int c = 0; c < COUNTERS; c++) model_counter[c] = 0;
      model_decode_cycles = 0;
      model_codewords     = 0;
    end else begin
      execute_edge = fifo_valid && fifo_ready && fifo_word[9] && !fifo_word[8];
      for (int c = 0; c < EVENTS; c++) begin
        if (events[c]) model_counter[5 + c] = saturate16(model_counter[5 + c] + 1);
      end
      if (decode_busy && model_decode_cycles < 64'hFFFF_FFFF) model_decode_cycles++;
      if (codeword_event && model_codewords < 64'hFFFF_FFFF) model_codewords++;
      if (execute_edge) begin
        executions++;
        last_byte_time = $time;
        if (clear_address >= 8'h15 && clear_address <= 8'h23) model_counter[clear_address - 8'h10] = 0;
        if (clear_address == 8'h0A) model_decode_cycles = 0;
        if (clear_address == 8'h0B) model_codewords = 0;
        clear_address = -1;
        snapshot_counter       = model_counter;
        snapshot_decode_cycles = model_decode_cycles;
        snapshot_codewords     = model_codewords;
      end
    end
    if (set_valid) begin
      set_valid_pulses++;
      set_valid_time = $time;
    end
  end

  always @(negedge core_clock) begin
    for (int c = 0; c < EVENTS; c++) events[c] = events_enable && (($urandom % 100) < event_rate);
    decode_busy    = events_enable && (($urandom % 100) < 50);
    codeword_event = events_enable && (($urandom % 100) < event_rate);
    reply_ready    = !reply_in_reset && (($urandom % 3) != 0);
  end

  // ==========================================================================
  // Reply collector
  // ==========================================================================

  logic [7:0]  reply_bytes [$];
  logic [7:0]  replies [$][$];
  bit          reply_drop;

  always @(posedge core_clock) begin
    if ($isunknown({reply_valid, fifo_ready})) fail("unknown handshake");
    if (reply_in_reset && reply_valid) fail("reply_valid high while the reply FIFO is in reset");
    if (reply_in_reset) reply_bytes.delete();
    if (reply_valid && reply_ready) begin
      reply_bytes.push_back(reply_word[7:0]);
      if (reply_word[8]) begin
        replies.push_back(reply_bytes);
        reply_bytes.delete();
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void queue_packet(logic [7:0] packet [$], bit bad, bit with_first, bit with_last = 1'b1);
    for (int i = 0; i < packet.size(); i++) begin
      write_queue.push_back({with_first && (i == 0), with_last && (i == packet.size() - 1), bad && (i == packet.size() - 1), packet[i]});
    end
  endfunction

  function automatic void request_bytes(output logic [7:0] packet [$], input logic [7:0] tag,
                                        input logic [7:0] opcode, input logic [7:0] address,
                                        input logic [31:0] value);
    packet = '{8'h43, 8'h46, tag, opcode, address, value[31:24], value[23:16], value[15:8], value[7:0]};
  endfunction

  task automatic wait_reply(output logic [7:0] reply [$], output bit got);
    int unsigned cycles;
    cycles = 0;
    while (replies.size() == 0 && cycles < 400) begin
      @(posedge core_clock);
      cycles++;
    end
    got = (replies.size() > 0);
    if (got) reply = replies.pop_front();
  endtask

  // Send a packet and check the reply; a negative status expects no reply
  task automatic transact(logic [7:0] packet [$], bit bad, int status, logic [7:0] tag,
                          logic [7:0] address, logic [31:0] value, string name);
    logic [7:0] reply [$];
    bit         got;
    queue_packet(packet, bad, 1'b1);
    wait_reply(reply, got);
    if (status < 0) begin
      if (got) fail($sformatf("%s: unexpected reply", name));
      return;
    end
    if (!got) begin
      fail($sformatf("%s: no reply", name));
      return;
    end
    if (reply.size() != 9) begin
      fail($sformatf("%s: reply of %0d bytes", name, reply.size()));
      return;
    end
    if (reply[0] != 8'h43 || reply[1] != 8'h52) fail($sformatf("%s: reply sync %h%h", name, reply[0], reply[1]));
    if (reply[2] != tag) fail($sformatf("%s: tag %h, expected %h", name, reply[2], tag));
    if (reply[3] != 8'(status)) fail($sformatf("%s: status %0d, expected %0d", name, reply[3], status));
    if (reply[4] != address) fail($sformatf("%s: address %h, expected %h", name, reply[4], address));
    if ({reply[5], reply[6], reply[7], reply[8]} != value) begin
      fail($sformatf("%s: value %h, expected %h", name, {reply[5], reply[6], reply[7], reply[8]}, value));
    end
  endtask

  task automatic access(logic [7:0] opcode, logic [7:0] address, logic [31:0] value,
                        int status, logic [31:0] expected, string name);
    logic [7:0] packet [$];
    logic [7:0] tag;
    tag = $urandom;
    request_bytes(packet, tag, opcode, address, value);
    transact(packet, 1'b0, status, tag, address, expected, name);
  endtask

  // Expected value of a register read after the request
  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      8'h00: return 32'h4D464514;
      8'h01: return {31'd0, enable};
      8'h02: return {10'd0, net_delay};
      8'h03: return set_seconds;
      8'h04: return {30'd0, set_pending, time_valid};
      8'h05: return time_seconds;
      8'h06: return {8'd0, time_ticks};
      8'h07: return {24'd0, latency};
      8'h08: return {15'd0, next_valid, 3'd0, next_count};
      8'h09: return {16'd0, slot_state};
      8'h0A: return snapshot_decode_cycles[31:0];
      8'h0B: return snapshot_codewords[31:0];
      default: begin
        if (address >= 8'h10 && address <= 8'h14) return saturate16(rx_events[address - 8'h10]);
        if (address >= 8'h15 && address <= 8'h23) return snapshot_counter[address - 8'h10];
        return 32'd0;
      end
    endcase
  endfunction

  // Read and check against the model captured at the request's last byte
  task automatic check_read(logic [7:0] address, string name);
    logic [7:0] packet [$];
    logic [7:0] reply [$];
    logic [7:0] tag;
    bit         got;
    logic [31:0] expected;
    tag = $urandom;
    request_bytes(packet, tag, 8'd1, address, $urandom);
    queue_packet(packet, 1'b0, 1'b1);
    wait_reply(reply, got);
    expected = register_value(address);
    if (!got || reply.size() != 9) begin
      fail($sformatf("%s: no reply", name));
    end else if (reply[3] != 0 || {reply[5], reply[6], reply[7], reply[8]} != expected) begin
      fail($sformatf("%s: status %0d value %h, expected %h", name, reply[3], {reply[5], reply[6], reply[7], reply[8]}, expected));
    end
  endtask

  task automatic clear_counter(logic [7:0] address);
    clear_address = address;
    access(8'd2, address, $urandom, 0, 32'd0, $sformatf("clear %h", address));
  endtask

  task automatic settle_rx();
    rx_enable = 1'b0;
    #(500_000);
  endtask

  task automatic check_rx(string name);
    for (int c = 0; c < 5; c++) begin
      check_read(8'h10 + 8'(c), $sformatf("%s RX %0d", name, c));
    end
  endtask

  task automatic clear_rx();
    for (int c = 0; c < 5; c++) begin
      access(8'd2, 8'h10 + 8'(c), 32'hFFFF_FFFF, 0, 32'd0, "clear RX");
      rx_events[c] = 0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [7:0] packet [$];
    logic [7:0] tag;
    logic [7:0] read_only  [7] = '{8'h00, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09};
    logic [7:0] unknown    [5] = '{8'h0C, 8'h0F, 8'h24, 8'h80, 8'hFF};
    logic [7:0] bad_opcode [5] = '{8'd0, 8'd3, 8'd4, 8'd129, 8'd255};
    errors         = 0;
    clear_address  = -1;
    rx_enable      = 1'b0;
    rx_rate        = 0;
    events_enable  = 1'b0;
    event_rate     = 0;
    reply_in_reset = 1'b0;
    wr_valid       = 1'b0;
    time_valid     = 1'b1;
    time_seconds   = 32'h1234_5678;
    time_ticks     = 24'hABCDEF;
    set_pending    = 1'b1;
    latency        = 8'd5;
    next_count     = 13'h1ABC;
    next_valid     = 1'b1;
    slot_state     = 16'hE4B1;
    for (int c = 0; c < 5; c++) rx_events[c] = 0;
    core_reset_raw = 1'b0;
    net_reset_raw  = 1'b0;
    #(RESET_LENGTH);
    core_reset_raw = 1'b1;
    net_reset_raw  = 1'b1;
    #(200_000);

    // Every register after reset
    for (int address = 0; address < 256; address++) begin
      if (address <= 8'h0B || (address >= 8'h10 && address <= 8'h23)) begin
        access(8'd1, 8'(address), $urandom, 0, register_value(8'(address)), $sformatf("reset read %h", address));
      end else begin
        access(8'd1, 8'(address), $urandom, 2, 32'd0, $sformatf("unknown read %h", address));
      end
    end
    if (!enable || net_delay != 0 || set_seconds != 0) fail("settings after reset");

    // Inputs shown in the read-only registers
    for (int i = 0; i < 4; i++) begin
      time_valid   = $urandom;
      time_seconds = $urandom;
      time_ticks   = $urandom % 16_384_000;
      set_pending  = $urandom;
      latency      = $urandom;
      next_count   = $urandom % 5000;
      next_valid   = $urandom;
      slot_state   = $urandom;
      for (int address = 4; address <= 9; address++) begin
        access(8'd1, 8'(address), 32'd0, 0, register_value(8'(address)), $sformatf("input read %h", address));
      end
    end

    // CONTROL
    access(8'd2, 8'h01, 32'h0000_0000, 0, 32'd0, "control off");
    if (enable) fail("enable still high");
    access(8'd2, 8'h01, 32'hFFFF_FFFF, 0, 32'd1, "control on");
    if (!enable) fail("enable still low");
    access(8'd2, 8'h01, 32'hFFFF_FFFE, 0, 32'd0, "control bit 0 only");
    access(8'd2, 8'h01, 32'h0000_0001, 0, 32'd1, "control on again");

    // NET_DELAY range
    access(8'd2, 8'h02, 32'd123_456, 0, 32'd123_456, "net delay");
    if (net_delay != 22'd123_456) fail("net_delay output");
    access(8'd2, 8'h02, 32'd3_145_728, 0, 32'd3_145_728, "net delay maximum");
    access(8'd2, 8'h02, 32'd3_145_729, 3, 32'd3_145_728, "net delay over");
    access(8'd2, 8'h02, 32'h8000_0000, 3, 32'd3_145_728, "net delay far over");
    access(8'd2, 8'h02, 32'h0040_0000, 3, 32'd3_145_728, "net delay bit 22");
    if (net_delay != 22'd3_145_728) fail("net_delay changed by a bad write");
    access(8'd2, 8'h02, 32'd0, 0, 32'd0, "net delay zero");

    // TIME_SET gives one pulse, in the cycle after the last byte is read
    set_valid_pulses = 0;
    access(8'd2, 8'h03, 32'hCAFE_F00D, 0, 32'hCAFE_F00D, "time set");
    if (set_valid_pulses != 1) fail($sformatf("%0d set_valid pulses", set_valid_pulses));
    if (set_valid_time - last_byte_time != 2 * CORE_HALF) fail("set_valid not in the cycle after the last byte");
    if (set_seconds != 32'hCAFE_F00D) fail("set_seconds");
    access(8'd1, 8'h03, 32'd0, 0, 32'hCAFE_F00D, "time set read back");
    if (set_valid_pulses != 1) fail("set_valid on a read");

    // Writes to read-only and unknown addresses
    foreach (read_only[i]) begin
      logic [7:0] address;
      address = read_only[i];
      access(8'd2, address, 32'hFFFF_FFFF, 2, register_value(address), $sformatf("read-only write %h", address));
    end
    foreach (unknown[i]) begin
      logic [7:0] address;
      address = unknown[i];
      access(8'd2, address, 32'h1, 2, 32'd0, $sformatf("unknown write %h", address));
    end

    // Bad opcodes, checked before the address
    foreach (bad_opcode[i]) begin
      logic [7:0] opcode;
      opcode = bad_opcode[i];
      access(opcode, 8'h01, 32'h0, 1, 32'd1, $sformatf("opcode %0d", opcode));
      access(opcode, 8'h77, 32'h0, 1, 32'd0, $sformatf("opcode %0d unknown address", opcode));
    end
    if (!enable) fail("bad opcode wrote CONTROL");

    // Lengths other than 9, missing bytes zero, nothing executed
    for (int length = 2; length <= 14; length++) begin
      logic [7:0] full [$];
      logic [7:0] expected_tag;
      logic [7:0] expected_address;
      if (length == 9) continue;
      tag = 8'h40 + 8'(length);
      request_bytes(full, tag, 8'd2, 8'h01, 32'h0);
      for (int i = 9; i < length; i++) full.push_back(8'hEE);
      packet = full[0:length-1];
      expected_tag     = (length > 2) ? tag : 8'd0;
      expected_address = (length > 4) ? 8'h01 : 8'h00;
      transact(packet, 1'b0, 4, expected_tag, expected_address, register_value(expected_address),
               $sformatf("length %0d", length));
      if (!enable) fail($sformatf("length %0d executed", length));
    end

    // Packet flagged bad on its last byte: no reply, not executed
    tag = 8'h99;
    request_bytes(packet, tag, 8'd2, 8'h01, 32'h0);
    transact(packet, 1'b1, -1, tag, 8'h01, 32'd0, "bad packet");
    if (!enable) fail("bad packet executed");
    access(8'd1, 8'h01, 32'd0, 0, 32'd1, "after bad packet");

    // A start inside a packet abandons the old one
    request_bytes(packet, 8'h11, 8'd2, 8'h01, 32'h0);
    queue_packet(packet[0:4], 1'b0, 1'b1, 1'b0);
    access(8'd1, 8'h01, 32'd0, 0, 32'd1, "after abandoned packet");
    if (!enable) fail("abandoned packet executed");

    // Words without a packet start are discarded
    request_bytes(packet, 8'h12, 8'd2, 8'h01, 32'h0);
    queue_packet(packet, 1'b0, 1'b0);
    access(8'd1, 8'h01, 32'd0, 0, 32'd1, "after headless packet");
    if (!enable) fail("headless packet executed");

    // Event counters under random events, exact against the model
    events_enable = 1'b1;
    event_rate    = 30;
    #(100_000);
    for (int round = 0; round < 3; round++) begin
      for (int address = 8'h0A; address <= 8'h23; address++) begin
        if (address >= 8'h0C && address < 8'h15) continue;
        check_read(8'(address), $sformatf("counter %h", address));
        if (($urandom % 2) == 0) clear_counter(8'(address));
      end
    end

    // A clear loses the event of its own cycle
    event_rate = 100;
    for (int address = 8'h15; address <= 8'h23; address++) clear_counter(8'(address));
    check_read(8'h15, "counter after clear under constant events");
    events_enable = 1'b0;

    // Saturation at 65,535
    events_enable = 1'b1;
    event_rate    = 100;
    #(70_000 * 2 * CORE_HALF);
    events_enable = 1'b0;
    #(100_000);
    for (int address = 8'h15; address <= 8'h23; address++) check_read(8'(address), $sformatf("saturated %h", address));
    check_read(8'h0A, "decode cycles");
    check_read(8'h0B, "codewords");
    for (int address = 8'h15; address <= 8'h23; address++) clear_counter(8'(address));

    // Receive counters through the Gray crossing
    rx_rate   = 40;
    rx_enable = 1'b1;
    #(20_000_000);
    settle_rx();
    check_rx("rx");
    clear_rx();
    rx_rate   = 100;
    rx_enable = 1'b1;
    #(100_000 * 2 * NET_HALF);
    settle_rx();
    check_rx("rx saturated");
    clear_rx();

    // Net reset while counters are non-zero: no false counts
    rx_rate   = 50;
    rx_enable = 1'b1;
    #(5_000_000);
    settle_rx();
    for (int offset = 0; offset < 8; offset++) begin
      #(offset * 997);
      net_reset_raw = 1'b0;
      #(RESET_LENGTH);
      net_reset_raw = 1'b1;
      #(1_000_000);
      check_rx($sformatf("after net reset %0d", offset));
      rx_enable = 1'b1;
      #(2_000_000 + $urandom % 1_000_000);
      settle_rx();
    end

    // Net reset in the middle of a request: only whole requests execute
    for (int offset = 0; offset < 12; offset++) begin
      request_bytes(packet, 8'h20 + 8'(offset), 8'd2, 8'h01, 32'h0);
      queue_packet(packet, 1'b0, 1'b1);
      repeat (offset) @(posedge net_clock);
      net_reset_raw = 1'b0;
      write_queue.delete();
      #(RESET_LENGTH);
      net_reset_raw = 1'b1;
      #(1_000_000);
      replies.delete();
      access(8'd2, 8'h01, 32'h1, 0, 32'd1, $sformatf("after cut request %0d", offset));
    end

    // Reply FIFO reset in the middle of a reply drops the rest of it
    for (int offset = 0; offset < 14; offset++) begin
      request_bytes(packet, 8'h30, 8'd1, 8'h00, 32'h0);
      queue_packet(packet, 1'b0, 1'b1);
      do @(posedge core_clock); while (!(reply_valid && reply_ready));
      repeat (offset) @(posedge core_clock);
      @(negedge core_clock);
      reply_in_reset = 1'b1;
      repeat (20) @(posedge core_clock);
      @(negedge core_clock);
      reply_in_reset = 1'b0;
      if (offset < 9 && replies.size() != 0) begin
        logic [7:0] cut [$];
        cut = replies.pop_front();
        if (offset < 8) fail($sformatf("reply cut at %0d still ended", offset));
      end
      replies.delete();
      access(8'd1, 8'h00, 32'd0, 0, 32'h4D464514, $sformatf("after reply reset %0d", offset));
    end

    // Core reset alone: settings back to reset, no count from the crossing
    access(8'd2, 8'h01, 32'h0, 0, 32'd0, "control off before core reset");
    access(8'd2, 8'h02, 32'd77, 0, 32'd77, "net delay before core reset");
    rx_rate   = 50;
    rx_enable = 1'b1;
    #(3_000_000);
    settle_rx();

    // Leave every Gray counter away from zero, so a false count would show
    while (rx_binary[0] == 0 || rx_binary[1] == 0 || rx_binary[2] == 0 || rx_binary[3] == 0 || rx_binary[4] == 0) begin
      @(negedge net_clock);
      rx_enable = 1'b1;
      @(negedge net_clock);
      rx_enable = 1'b0;
    end
    #(500_000);
    core_reset_raw = 1'b0;
    #(RESET_LENGTH);
    core_reset_raw = 1'b1;
    for (int c = 0; c < 5; c++) rx_events[c] = 0;
    #(1_000_000);
    if (!enable || net_delay != 0) fail("settings kept through core reset");
    check_rx("after core reset");
    access(8'd1, 8'h02, 32'd0, 0, 32'd0, "net delay after core reset");

    $display("FIGURE requests %0d", executions);
    if (errors == 0) $display("PASS vigor_config_tb");
    else             $display("FAIL vigor_config_tb errors %0d", errors);
    $finish;
  end

endmodule
