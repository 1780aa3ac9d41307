// ============================================================================
// vigor_mfe_tb.sv : self-checking top-level testbench of vigor_mfe
// ============================================================================

// Bench monitors update their state with blocking assignments on clock edges, clock and reset
// delays come from variables, and the resets are sampled by the checks as data
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
module vigor_mfe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int EDI_LINES_MAX = 1 << 19;
  localparam int PKT_MAX       = 8192;
  localparam int CIF_WORDS_MAX = 1 << 17;
  localparam int META_MAX      = 64;
  localparam int COUNT_MAX     = 64;
  localparam int SEND_MAX      = 4096;
  localparam int FRAME_WORDS   = 1800;
  localparam int MUTE_TICKS    = 393216;
  localparam int PREFIX_LEAD   = 8192;

  localparam logic [7:0] OP_READ  = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;

  localparam logic [7:0] REG_ID                 = 8'h00;
  localparam logic [7:0] REG_CONTROL            = 8'h01;
  localparam logic [7:0] REG_NET_DELAY          = 8'h02;
  localparam logic [7:0] REG_TIME_SET           = 8'h03;
  localparam logic [7:0] REG_TIME_STATUS        = 8'h04;
  localparam logic [7:0] REG_TIME_SECONDS       = 8'h05;
  localparam logic [7:0] REG_TIME_TICKS         = 8'h06;
  localparam logic [7:0] REG_RELEASE_LATENCY    = 8'h07;
  localparam logic [7:0] REG_NEXT_COUNT         = 8'h08;
  localparam logic [7:0] REG_SLOT_STATE         = 8'h09;
  localparam logic [7:0] REG_DECODE_CYCLES      = 8'h0A;
  localparam logic [7:0] REG_CODEWORDS          = 8'h0B;
  localparam logic [7:0] REG_RX_PACKETS         = 8'h10;
  localparam logic [7:0] REG_RX_UNKNOWN         = 8'h11;
  localparam logic [7:0] REG_RX_HEADER_ERROR    = 8'h12;
  localparam logic [7:0] REG_RX_NO_ROOM         = 8'h13;
  localparam logic [7:0] REG_RX_FRAME_ERROR     = 8'h14;
  localparam logic [7:0] REG_FS_DROPPED         = 8'h15;
  localparam logic [7:0] REG_FS_TIMEOUT         = 8'h16;
  localparam logic [7:0] REG_RS_UNCORRECTABLE   = 8'h17;
  localparam logic [7:0] REG_RS_INCOMPLETE      = 8'h18;
  localparam logic [7:0] REG_AF_ERROR           = 8'h19;
  localparam logic [7:0] REG_ETI_ERROR          = 8'h1A;
  localparam logic [7:0] REG_FRAME_LATE         = 8'h1B;
  localparam logic [7:0] REG_FRAME_FAR          = 8'h1C;
  localparam logic [7:0] REG_FRAME_NO_SLOT      = 8'h1D;
  localparam logic [7:0] REG_FRAME_DUPLICATE    = 8'h1E;
  localparam logic [7:0] REG_FRAME_INVALID_TIME = 8'h1F;
  localparam logic [7:0] REG_FRAMES_RELEASED    = 8'h20;
  localparam logic [7:0] REG_FRAMES_MUTED       = 8'h21;
  localparam logic [7:0] REG_FRAMES_STALE       = 8'h22;
  localparam logic [7:0] REG_STREAM_ERROR       = 8'h23;

  localparam logic [27:0] ID_UPPER       = 28'h4D46451;
  localparam int          NET_DELAY_MAX  = 3145728;

  typedef logic [7:0] byte_queue_t[$];

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        net_clk    = 1'b0;
  logic        ref_clk    = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        net_rst_n  = 1'b1;
  logic        ref_rst_n  = 1'b1;

  logic [7:0]  edi_tdata  = 8'h00;
  logic        edi_tvalid = 1'b0;
  logic        edi_tlast  = 1'b0;
  logic        edi_tuser  = 1'b0;
  logic        edi_tready;

  logic [7:0]  ret_tdata;
  logic        ret_tvalid;
  logic        ret_tlast;
  logic        ret_tready = 1'b1;

  logic [31:0] cif_data;
  logic        cif_valid;
  logic        cif_first;
  logic        cif_last;
  logic        cif_fic;
  logic [1:0]  cif_phase;
  logic        cif_ready  = 1'b1;

  logic        pps        = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = 8'h00;
  // scan_out is low in the RTL and carries the chains in a scan-inserted netlist, so it is not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  vigor_mfe dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .net_clk    (net_clk),
    .net_rst_n  (net_rst_n),
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .edi_tdata  (edi_tdata),
    .edi_tvalid (edi_tvalid),
    .edi_tlast  (edi_tlast),
    .edi_tuser  (edi_tuser),
    .edi_tready (edi_tready),
    .ret_tdata  (ret_tdata),
    .ret_tvalid (ret_tvalid),
    .ret_tlast  (ret_tlast),
    .ret_tready (ret_tready),
    .cif_data   (cif_data),
    .cif_valid  (cif_valid),
    .cif_first  (cif_first),
    .cif_last   (cif_last),
    .cif_fic    (cif_fic),
    .cif_phase  (cif_phase),
    .cif_ready  (cif_ready),
    .pps        (pps),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run control and failure reporting
  // ==========================================================================

  string       test_name    = "workload";
  int unsigned seed         = 1;
  int          error_count  = 0;
  bit          monitors_on  = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %0.3f us %s: %s", $realtime / 1000.0, test_name, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f us %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // The bench keeps its own generator so that runs repeat under any simulator seed
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : (random_next() % limit);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_period_ps = 11625;
  int net_period_ps  = 8000;
  int ref_period_ps  = 61035;
  int scan_period_ps = 40000;
  bit ref_on_net     = 1'b0;

  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  initial begin
    #2.0;
    forever begin
      net_clk = 1'b1;
      #((net_period_ps / 2) * 1ps);
      net_clk = 1'b0;
      #((net_period_ps - net_period_ps / 2) * 1ps);
    end
  end

  // A sped-up ref_clk starts with net_clk, so that net_clk edges fall on its edges
  initial begin
    #2.0;
    if (!ref_on_net) #1.0;
    forever begin
      ref_clk = 1'b1;
      #((ref_period_ps / 2) * 1ps);
      ref_clk = 1'b0;
      #((ref_period_ps - ref_period_ps / 2) * 1ps);
    end
  end

  // scan_clk runs at its own period with test_mode and scan_en low. Its edges fall on net_clk
  // edges (40 ns is five net_clk periods) so that it adds no simulation time steps.
  initial begin
    #2.0;
    forever begin
      scan_clk = 1'b1;
      #((scan_period_ps / 2) * 1ps);
      scan_clk = 1'b0;
      #((scan_period_ps - scan_period_ps / 2) * 1ps);
    end
  end

  // ==========================================================================
  // Bench local time
  // ==========================================================================

  longint ref_count  = 0;
  longint send_shift = 0;
  longint pps_tick  = 0;
  bit     pps_mark  = 1'b0;

  always @(posedge ref_clk) begin
    ref_count = ref_count + 1;
    if (pps_mark) begin
      pps_tick = ref_count;
      pps_mark = 1'b0;
    end
  end

  function automatic longint local_ticks();
    return ref_count - pps_tick;
  endfunction

  // TIME_SET reaches ref_clk through a handshake and is then held for 1 us, so a pps edge is
  // given 2 us after the request
  task automatic raise_pps();
    wait_ns(2000);
    @(negedge ref_clk);
    pps      = 1'b1;
    pps_mark = 1'b1;
    repeat (8) @(negedge ref_clk);
    pps = 1'b0;
  endtask

  // Most of the wait is one delay, so that the bench adds no work to every ref_clk edge
  task automatic wait_ticks_reach(input longint target);
    longint remaining;
    remaining = target - local_ticks();
    if (remaining > 4) #((remaining - 2) * ref_period_ps * 1ps);
    while (local_ticks() < target) begin
      @(posedge ref_clk);
    end
  endtask

  task automatic wait_ns(input int nanoseconds);
    #(nanoseconds * 1ns);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [9:0]  edi_mem   [0:EDI_LINES_MAX-1];
  logic [31:0] pkt_mem   [0:PKT_MAX-1];
  logic [39:0] cif_mem   [0:CIF_WORDS_MAX-1];
  logic [31:0] meta      [0:META_MAX-1];
  logic [39:0] count_mem [0:COUNT_MAX-1];
  logic [31:0] send_mem  [0:SEND_MAX-1];

  string case_name;
  string case_folder = "tests/cases";
  int    edi_lines;
  int    cif_words;
  int    packet_count;
  int    count_lines;
  int    pkt_first [0:PKT_MAX-1];
  int    pkt_last  [0:PKT_MAX-1];
  int    pkt_frame [0:PKT_MAX-1];
  int    frame_first_packet [0:4095];
  int    unknown_packets;
  int    flagged_packets;
  int    config_packets;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;
    int    line;
    int    index;
    int    nominal_ps;

    case_name = name;
    base      = {case_folder, "/", name};
    foreach (meta[i]) meta[i] = 32'hFFFF_FFFF;
    foreach (count_mem[i]) count_mem[i] = 40'hFF_FFFF_FFFF;
    for (int i = 0; i < PKT_MAX; i++) pkt_mem[i] = 32'hFFFF_FFFF;
    foreach (send_mem[i]) send_mem[i] = 32'hFFFF_FFFF;

    if (!file_exists({base, ".meta.mem"}) || !file_exists({base, ".edi.mem"}) ||
        !file_exists({base, ".pkt.mem"}) || !file_exists({base, ".cif.mem"}) ||
        !file_exists({base, ".send.mem"})) begin
      fail({"case files missing: ", base, ".{meta,edi,pkt,cif,send}.mem"});
      finish_run();
    end
    $readmemh({base, ".meta.mem"}, meta);
    $readmemh({base, ".edi.mem"}, edi_mem);
    $readmemh({base, ".pkt.mem"}, pkt_mem);
    $readmemh({base, ".cif.mem"}, cif_mem);
    $readmemh({base, ".send.mem"}, send_mem);
    count_lines = 0;
    if (file_exists({base, ".count.mem"})) begin
      $readmemh({base, ".count.mem"}, count_mem);
      while (count_lines < COUNT_MAX && count_mem[count_lines] != 40'hFF_FFFF_FFFF) count_lines++;
    end

    edi_lines = int'(meta[0]);
    cif_words = int'(meta[1]);
    if (meta[0] == 32'hFFFF_FFFF || meta[13] == 32'hFFFF_FFFF || edi_lines <= 0 ||
        edi_lines > EDI_LINES_MAX || cif_words > CIF_WORDS_MAX || meta[11] == 0) begin
      fail("case meta incomplete or out of the bench's range");
      finish_run();
    end
    if (cif_words != int'(meta[13]) * FRAME_WORDS) begin
      fail($sformatf("meta[1] %0d is not meta[13] x 1800", cif_words));
    end

    // One send tick per frame and one for the closing packet, rising
    if (meta[4] >= SEND_MAX || send_mem[meta[4]] == 32'hFFFF_FFFF || send_mem[0] != meta[5]) begin
      fail($sformatf("send.mem does not hold %0d rising ticks from meta[5]", meta[4] + 1));
      finish_run();
    end
    for (int f = 1; f <= int'(meta[4]); f++) begin
      if (send_mem[f] <= send_mem[f - 1]) fail($sformatf("send.mem tick of frame %0d does not rise", f));
    end

    // Packets from the tlast lines, cross-checked with pkt.mem
    packet_count    = 0;
    unknown_packets = 0;
    flagged_packets = 0;
    config_packets  = 0;
    line            = 0;
    while (line < edi_lines) begin
      index = line;
      while (index < edi_lines && !edi_mem[index][8]) index++;
      if (index >= edi_lines) begin
        fail("edi.mem ends inside a packet");
        break;
      end
      if (packet_count >= PKT_MAX) begin
        fail("too many packets for the bench");
        break;
      end
      pkt_first[packet_count] = line;
      pkt_last[packet_count]  = index;
      pkt_frame[packet_count] = int'(pkt_mem[packet_count][15:0]);
      if (pkt_frame[packet_count] != 'hFFFF && pkt_frame[packet_count] > int'(meta[4])) begin
        fail($sformatf("pkt.mem line %0d names frame %0d of %0d", packet_count, pkt_frame[packet_count], meta[4]));
      end
      if (pkt_mem[packet_count][31:16] != line[15:0]) begin
        fail($sformatf("pkt.mem line %0d gives start %0d, edi.mem has %0d", packet_count,
                       pkt_mem[packet_count][31:16], line[15:0]));
      end
      if (edi_mem[index][9]) begin
        flagged_packets++;
      end else if (packet_class(packet_count) == 0) begin
        unknown_packets++;
      end else if (packet_class(packet_count) == 3) begin
        config_packets++;
      end
      packet_count++;
      line = index + 1;
    end
    if (meta[12] != 32'hFFFF_FFFF && packet_count != int'(meta[12])) begin
      fail($sformatf("edi.mem holds %0d packets, meta[12] says %0d", packet_count, meta[12]));
    end

    for (int f = 0; f < 4096; f++) frame_first_packet[f] = -1;
    for (int p = packet_count - 1; p >= 0; p--) begin
      if (pkt_frame[p] < 4096) frame_first_packet[pkt_frame[p]] = p;
    end

    // A sped-up ref_clk may run up to 5% slower than meta[11] asks, at a whole fraction of the
    // net_clk period, which only widens the case's margins
    nominal_ps    = (61035 + int'(meta[11]) / 2) / int'(meta[11]);
    ref_period_ps = nominal_ps;
    if (meta[11] > 1) begin
      for (int k = 1; k <= 16; k++) begin
        if (net_period_ps % k == 0 && net_period_ps / k >= nominal_ps &&
            net_period_ps / k * 100 <= nominal_ps * 105) begin
          ref_period_ps = net_period_ps / k;
          ref_on_net    = 1'b1;
        end
      end
    end
    note($sformatf("case %s: %0d lines, %0d packets, %0d CIF words, %0d frames, ref_clk %0d ps",
                   name, edi_lines, packet_count, cif_words, meta[4], ref_period_ps));
  endtask

  // 0 unknown, 1 PFT, 2 AF, 3 configuration
  function automatic int packet_class(input int p);
    logic [7:0] first;
    logic [7:0] second;
    if (pkt_last[p] == pkt_first[p]) return 0;
    first  = edi_mem[pkt_first[p]][7:0];
    second = edi_mem[pkt_first[p] + 1][7:0];
    if (first == "P" && second == "F") return 1;
    if (first == "A" && second == "F") return 2;
    if (first == "C" && second == "F") return 3;
    return 0;
  endfunction

  function automatic logic [15:0] packet_pseq(input int p);
    return {edi_mem[pkt_first[p] + 2][7:0], edi_mem[pkt_first[p] + 3][7:0]};
  endfunction

  // Frame meta[4] stands for the closing packet
  function automatic longint frame_send_tick(input int frame);
    return longint'(send_mem[frame]);
  endfunction

  // The workload stamps each frame for release meta[14] ticks after its send tick under NET_DELAY
  // meta[3], or 3 ms when meta[14] is zero
  function automatic longint workload_release_tick(input int frame);
    longint advance;
    advance = (meta[14] != 0 && meta[14] != 32'hFFFF_FFFF) ? longint'(meta[14]) : 64'd49152;
    return frame_send_tick(frame) + advance;
  endfunction

  // ==========================================================================
  // CRC and packet builders
  // ==========================================================================

  function automatic logic [15:0] crc16(input byte_queue_t data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return ~crc;
  endfunction

  function automatic byte_queue_t config_request(input logic [7:0] tag, input logic [7:0] opcode,
                                                  input logic [7:0] address, input logic [31:0] value);
    byte_queue_t bytes;
    bytes = '{8'h43, 8'h46, tag, opcode, address, value[31:24], value[23:16], value[15:8], value[7:0]};
    return bytes;
  endfunction

  // Single-fragment PFT packet without FEC
  function automatic byte_queue_t pft_packet(input logic [15:0] pseq, input byte_queue_t payload,
                                              input int plen, input bit bad_crc);
    byte_queue_t bytes;
    logic [15:0] crc;
    bytes = '{8'h50, 8'h46, pseq[15:8], pseq[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
              {2'b00, plen[13:8]}, plen[7:0]};
    crc = crc16(bytes);
    if (bad_crc) crc = crc ^ 16'h0001;
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    foreach (payload[i]) bytes.push_back(payload[i]);
    return bytes;
  endfunction

  // Bare AF packet around a TAG payload
  function automatic byte_queue_t af_packet(input byte_queue_t payload, input bit bad_crc);
    byte_queue_t bytes;
    logic [15:0] crc;
    int          length;
    length = payload.size();
    bytes = '{8'h41, 8'h46, length[31:24], length[23:16], length[15:8], length[7:0], 8'h00, 8'h01,
              8'h90, 8'h54};
    foreach (payload[i]) bytes.push_back(payload[i]);
    crc = crc16(bytes);
    if (bad_crc) crc = crc ^ 16'h8000;
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    return bytes;
  endfunction

  // ==========================================================================
  // EDI driver
  // ==========================================================================

  bit     edi_busy     = 1'b0;
  bit     edi_abort    = 1'b0;
  bit     edi_gaps     = 1'b0;
  int     edi_packet   = -1;
  int     edi_byte     = 0;
  longint edi_packets_sent = 0;

  realtime net_fall_time = 0;

  always @(negedge net_clk) net_fall_time = $realtime;

  // Drives at once when net_clk has just fallen, so that a packet can follow a reset release
  // in the first cycle, else waits for the next falling edge
  task automatic edi_acquire();
    while (edi_busy) @(negedge net_clk);
    edi_busy = 1'b1;
    if (net_clk || $realtime - net_fall_time > 2.0) @(negedge net_clk);
  endtask

  task automatic edi_release();
    edi_tvalid = 1'b0;
    edi_tlast  = 1'b0;
    edi_tuser  = 1'b0;
    edi_busy   = 1'b0;
  endtask

  // Offers one byte from a falling edge and returns at the falling edge after its transfer
  task automatic edi_put(input logic [7:0] data, input logic last, input logic user, output bit sent);
    sent = 1'b0;
    if (edi_gaps && random_below(16) == 0) begin
      edi_tvalid = 1'b0;
      repeat (1 + random_below(4)) @(negedge net_clk);
    end
    if (edi_abort) return;
    edi_tdata  = data;
    edi_tlast  = last;
    edi_tuser  = user;
    edi_tvalid = 1'b1;
    forever begin
      @(posedge net_clk);
      if (edi_tready && edi_tvalid) begin
        sent = 1'b1;
        break;
      end
      if (edi_abort) break;
    end
    @(negedge net_clk);
    if (edi_abort) edi_tvalid = 1'b0;
  endtask

  // Packet server: every packet leaves through one process, so call sites stay small and
  // packets never interleave
  bit          packet_job_start    = 1'b0;
  bit          packet_job_busy     = 1'b0;
  bit          packet_job_complete = 1'b0;
  int          packet_job_case     = -1;
  bit          packet_job_user     = 1'b0;
  byte_queue_t packet_job_bytes;

  task automatic edi_send_bytes(input byte_queue_t bytes, input bit user, output bit complete);
    while (packet_job_busy) @(negedge net_clk);
    packet_job_busy  = 1'b1;
    packet_job_case  = -1;
    packet_job_bytes = bytes;
    packet_job_user  = user;
    packet_job_start = 1'b1;
    wait (!packet_job_start);
    complete        = packet_job_complete;
    packet_job_busy = 1'b0;
  endtask

  task automatic edi_send_case_packet(input int p, output bit complete);
    while (packet_job_busy) @(negedge net_clk);
    packet_job_busy  = 1'b1;
    packet_job_case  = p;
    packet_job_start = 1'b1;
    wait (!packet_job_start);
    complete        = packet_job_complete;
    packet_job_busy = 1'b0;
  endtask

  initial begin
    bit complete;
    forever begin
      wait (packet_job_start);
      if (packet_job_case >= 0) serve_case_packet(packet_job_case, complete);
      else serve_bytes(packet_job_bytes, packet_job_user, complete);
      packet_job_complete = complete;
      packet_job_start    = 1'b0;
    end
  end

  task automatic serve_bytes(input byte_queue_t bytes, input bit user, output bit complete);
    bit sent;
    complete = 1'b0;
    edi_acquire();
    edi_byte = 0;
    foreach (bytes[i]) begin
      edi_byte = i;
      edi_put(bytes[i], i == bytes.size() - 1, user && (i == bytes.size() - 1), sent);
      if (!sent) break;
    end
    complete = sent;
    if (sent) edi_packets_sent++;
    edi_release();
  endtask

  task automatic serve_case_packet(input int p, output bit complete);
    bit sent;
    complete   = 1'b0;
    edi_acquire();
    edi_packet = p;
    edi_byte   = 0;
    if (packet_class(p) == 3 && !edi_mem[pkt_last[p]][9]) begin
      expect_reply(edi_mem[pkt_first[p] + 2][7:0], 1'b1);
    end
    for (int line = pkt_first[p]; line <= pkt_last[p]; line++) begin
      edi_byte = line - pkt_first[p];
      edi_put(edi_mem[line][7:0], edi_mem[line][8], edi_mem[line][9], sent);
      if (!sent) break;
    end
    complete = sent;
    if (sent) edi_packets_sent++;
    edi_packet = -1;
    edi_release();
  endtask

  // ==========================================================================
  // Return stream monitor and configuration access
  // ==========================================================================

  logic [7:0]  reply_bytes [0:15];
  int          reply_length = 0;
  logic [71:0] reply_store [0:255];
  bit          reply_seen  [0:255];
  int          expect_tag  [$];
  bit          expect_lossy[$];
  bit          expect_loose[$];
  logic [7:0]  next_tag = 8'h01;
  longint      replies_seen = 0;
  bit          ret_stalled = 1'b0;
  logic [8:0]  ret_held;
  longint      reply_first_time = 0;

  task automatic expect_reply(input logic [7:0] tag, input bit loose);
    reply_seen[tag] = 1'b0;
    expect_tag.push_back(int'(tag));
    expect_lossy.push_back(1'b0);
    expect_loose.push_back(loose);
  endtask

  // Requests in flight when a reset hits may lose their reply
  task automatic mark_replies_lossy();
    foreach (expect_lossy[i]) expect_lossy[i] = 1'b1;
  endtask

  task automatic reply_complete();
    logic [7:0] tag;
    bit         matched;
    replies_seen++;
    if (reply_length != 9) begin
      fail($sformatf("reply of %0d bytes", reply_length));
      return;
    end
    if (reply_bytes[0] != "C" || reply_bytes[1] != "R") begin
      fail($sformatf("reply starts with %02h %02h, not \"CR\"", reply_bytes[0], reply_bytes[1]));
    end
    tag     = reply_bytes[2];
    matched = 1'b0;
    while (expect_tag.size() > 0) begin
      if (expect_tag[0] == int'(tag)) begin
        matched = 1'b1;
        void'(expect_tag.pop_front());
        void'(expect_lossy.pop_front());
        void'(expect_loose.pop_front());
        break;
      end
      if (!expect_lossy[0]) break;
      void'(expect_tag.pop_front());
      void'(expect_lossy.pop_front());
      void'(expect_loose.pop_front());
    end
    if (!matched) begin
      fail($sformatf("reply with tag %02h out of order or unexpected", tag));
      return;
    end
    reply_store[tag] = {reply_bytes[0], reply_bytes[1], reply_bytes[2], reply_bytes[3], reply_bytes[4],
                        reply_bytes[5], reply_bytes[6], reply_bytes[7], reply_bytes[8]};
    reply_seen[tag]  = 1'b1;
  endtask

  always @(posedge net_clk) begin
    if (!net_rst_n || !monitors_on) begin
      reply_length = 0;
      ret_stalled  = 1'b0;
    end else begin
      if (monitors_on && ret_stalled && (!ret_tvalid || {ret_tlast, ret_tdata} != ret_held)) begin
        fail("return stream changed while stalled");
      end
      if (ret_tvalid && ret_tready) begin
        if (reply_length == 0) reply_first_time = $time;
        if (reply_length < 16) reply_bytes[reply_length] = ret_tdata;
        reply_length++;
        if (ret_tlast) begin
          reply_complete();
          reply_length = 0;
        end else if (reply_length > 9) begin
          fail("reply longer than 9 bytes");
          reply_length = 0;
        end
      end
      ret_stalled = ret_tvalid && !ret_tready;
      ret_held    = {ret_tlast, ret_tdata};
    end
  end

  task automatic cfg_send(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] value,
                          output logic [7:0] tag);
    bit complete;
    tag      = next_tag;
    next_tag = next_tag + 8'd1;
    expect_reply(tag, 1'b0);
    edi_send_bytes(config_request(tag, opcode, address, value), 1'b0, complete);
  endtask

  task automatic cfg_wait(input logic [7:0] tag, output logic [7:0] status, output logic [31:0] value,
                          output bit got);
    int cycles;
    got    = 1'b0;
    status = 8'hFF;
    value  = 32'h0;
    cycles = 0;
    while (!reply_seen[tag] && cycles < 50000) begin
      @(posedge net_clk);
      cycles++;
    end
    if (!reply_seen[tag]) return;
    got    = 1'b1;
    status = reply_store[tag][47:40];
    value  = reply_store[tag][31:0];
    if (reply_store[tag][39:32] == 8'h00) begin
      // Address echo is checked by the callers that know it
    end
  endtask

  // Configuration server, for the same reason as the packet server
  bit          cfg_job_start = 1'b0;
  bit          cfg_job_busy  = 1'b0;
  logic [7:0]  cfg_job_opcode;
  logic [7:0]  cfg_job_address;
  logic [31:0] cfg_job_value;
  logic [7:0]  cfg_job_status;
  logic [31:0] cfg_job_result;

  task automatic cfg_access(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] value,
                            output logic [7:0] status, output logic [31:0] result);
    while (cfg_job_busy) @(negedge net_clk);
    cfg_job_busy    = 1'b1;
    cfg_job_opcode  = opcode;
    cfg_job_address = address;
    cfg_job_value   = value;
    cfg_job_start   = 1'b1;
    wait (!cfg_job_start);
    status       = cfg_job_status;
    result       = cfg_job_result;
    cfg_job_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (cfg_job_start);
      serve_access(cfg_job_opcode, cfg_job_address, cfg_job_value, cfg_job_status, cfg_job_result);
      cfg_job_start = 1'b0;
    end
  end

  task automatic serve_access(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] value,
                              output logic [7:0] status, output logic [31:0] result);
    logic [7:0] tag;
    bit         got;
    cfg_send(opcode, address, value, tag);
    cfg_wait(tag, status, result, got);
    if (!got) begin
      fail($sformatf("no reply to opcode %0d at %02h (tag %02h)", opcode, address, tag));
      return;
    end
    if (reply_store[tag][39:32] != address) begin
      fail($sformatf("reply echoes address %02h for %02h", reply_store[tag][39:32], address));
    end
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    cfg_access(OP_READ, address, 32'h0, status, value);
    if (status != 8'h00) fail($sformatf("read of %02h gave status %0d", address, status));
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] result;
    cfg_access(OP_WRITE, address, value, status, result);
    if (status != 8'h00) fail($sformatf("write of %02h gave status %0d", address, status));
    if (result != value) fail($sformatf("write of %08h to %02h replied %08h", value, address, result));
  endtask

  task automatic cfg_check(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %0d (%08h), expected %0d", name, value, value, expected));
    end
  endtask

  task automatic cfg_check_status(input logic [7:0] opcode, input logic [7:0] address,
                                  input logic [31:0] value, input logic [7:0] expected_status,
                                  input string what);
    logic [7:0]  status;
    // The value of a refused request is not defined
    logic [31:0] result;
    cfg_access(opcode, address, value, status, result);
    if (status != expected_status) begin
      fail($sformatf("%s: status %0d, expected %0d", what, status, expected_status));
    end
  endtask

  // ==========================================================================
  // CIF port monitor
  // ==========================================================================

  int     cif_index        = 0;
  int     cif_limit        = 0;
  bit     cif_compare      = 1'b1;
  longint cif_frames_begun = 0;
  int     cif_mismatches   = 0;
  bit     cif_stalled      = 1'b0;
  logic [39:0] cif_held;
  int     cif_ready_mode   = 0;
  int     ret_ready_mode   = 0;
  longint frame_cycles_max = 0;

  function automatic longint max_of(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [39:0] cif_word();
    return {cif_phase, cif_first, cif_last, cif_fic, 3'b000, cif_data};
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (monitors_on && cif_valid) fail("cif_valid high while core_rst_n is low");
      cif_stalled = 1'b0;
    end else begin
      if (monitors_on && cif_stalled && (!cif_valid || cif_word() != cif_held)) begin
        fail("CIF word changed while stalled");
      end
      if (cif_valid && cif_ready && monitors_on) begin
        if (cif_first) cif_frames_begun++;
        if (cif_last) begin
          frame_cycles_max = max_of(frame_cycles_max, (local_ticks() - workload_release_tick(cif_index / FRAME_WORDS))
                                                      * ref_period_ps / core_period_ps);
        end
        if (cif_compare) begin
          if (cif_index >= cif_limit) begin
            fail($sformatf("CIF word %0d beyond the %0d expected (%010h)", cif_index, cif_limit, cif_word()));
          end else if (cif_word() != cif_mem[cif_index]) begin
            cif_mismatches++;
            if (cif_mismatches <= 8) begin
              fail($sformatf("CIF word %0d (frame %0d word %0d): seen %010h, expected %010h", cif_index,
                             cif_index / FRAME_WORDS, cif_index % FRAME_WORDS, cif_word(),
                             cif_mem[cif_index]));
            end
          end
        end
        cif_index++;
      end
      cif_stalled = cif_valid && !cif_ready;
      cif_held    = cif_word();
    end
  end

  // cif_ready: 0 always high, 1 short random stalls, 2 held low. Mode 1 also stalls on words
  // 1796 and 1797 of every frame, so that the last word waits inside the block while the
  // encoder turns idle.
  int cif_stall_left = 0;
  int cif_end_stall  = -1;

  always @(negedge core_clk) begin
    case (cif_ready_mode)
      0: cif_ready = 1'b1;
      1: begin
        if (cif_stall_left > 0) begin
          cif_stall_left--;
          cif_ready = 1'b0;
        end else if (cif_valid && cif_index != cif_end_stall && cif_index % FRAME_WORDS >= FRAME_WORDS - 4 &&
                     cif_index % FRAME_WORDS < FRAME_WORDS - 2) begin
          cif_end_stall  = cif_index;
          cif_stall_left = 11;
          cif_ready      = 1'b0;
        end else if (random_below(256) == 0) begin
          cif_stall_left = random_below(16);
          cif_ready      = 1'b0;
        end else begin
          cif_ready = 1'b1;
        end
      end
      2: cif_ready = 1'b0;
      default: cif_ready = random_next() % 2 == 1;
    endcase
  end

  // ret_tready: 0 always high, 1 random, 2 held low
  always @(negedge net_clk) begin
    case (ret_ready_mode)
      0:       ret_tready = 1'b1;
      1:       ret_tready = random_below(4) != 0;
      default: ret_tready = 1'b0;
    endcase
  end

  task automatic wait_cif_words(input int count, input longint tick_limit, input string what);
    while (cif_index < count && local_ticks() < tick_limit) #(200ns);
    if (cif_index < count) begin
      fail($sformatf("%s: %0d of %0d CIF words out by tick %0d", what, cif_index, count, tick_limit));
    end
  endtask

  // ==========================================================================
  // Reset checks on the EDI port
  // ==========================================================================

  realtime core_fall_time = 0;
  realtime clear_since    = 0;

  always @(negedge core_rst_n) core_fall_time = $realtime;

  always @(posedge core_rst_n or posedge net_rst_n) begin
    if (core_rst_n && net_rst_n) clear_since = $realtime;
  end

  always @(posedge net_clk) begin
    if (monitors_on) begin
      if (!net_rst_n && (edi_tready || ret_tvalid)) begin
        fail($sformatf("edi_tready %0b ret_tvalid %0b while net_rst_n is low", edi_tready, ret_tvalid));
      end
      if (!core_rst_n && $realtime - core_fall_time > 60.0 && edi_tready) begin
        fail("edi_tready high while core_rst_n is low");
      end
      if (core_rst_n && net_rst_n && $realtime - clear_since > 300.0 && !edi_tready) begin
        fail("edi_tready low outside reset");
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserts the selected resets (bit 0 core, 1 net, 2 ref) for the given time
  task automatic pulse_reset(input logic [2:0] which, input int length_ns);
    if (which[0] || which[1]) mark_replies_lossy();
    if (which[1]) edi_abort = 1'b1;
    if (which[0]) core_rst_n = 1'b0;
    if (which[1]) net_rst_n  = 1'b0;
    if (which[2]) ref_rst_n  = 1'b0;
    #(length_ns * 1ns);
    core_rst_n = 1'b1;
    net_rst_n  = 1'b1;
    ref_rst_n  = 1'b1;
  endtask

  task automatic bench_start();
    @(negedge net_clk);
    #1.0;
    pulse_reset(3'b111, 1000);
    edi_abort = 1'b0;
    wait_ns(1000);
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================

  task automatic set_time(input logic [31:0] seconds);
    logic [31:0] status;
    cfg_write(REG_TIME_SET, seconds);
    cfg_read(REG_TIME_STATUS, status);
    if (!status[1]) fail($sformatf("TIME_STATUS %08h has no set pending after TIME_SET", status));
    raise_pps();
    wait_ns(2500);
    cfg_read(REG_TIME_STATUS, status);
    if (status[1:0] != 2'b01) fail($sformatf("TIME_STATUS %08h after pps, expected valid", status));
    cfg_check(REG_TIME_SECONDS, seconds, "TIME_SECONDS after pps");
  endtask

  task automatic case_setup();
    cfg_write(REG_NET_DELAY, meta[3]);
    set_time(meta[2]);
  endtask

  // Sends packets first .. last, each frame's packets at its send tick
  task automatic send_packets(input int first, input int last);
    bit complete;
    for (int p = first; p <= last && p < packet_count; p++) begin
      if (pkt_frame[p] != 'hFFFF) begin
        wait_ticks_reach(frame_send_tick(pkt_frame[p]) - send_shift);
        if (case_name == "mute" && meta[14] != 32'hFFFF_FFFF && pkt_frame[p] == int'(meta[14]) &&
            frame_first_packet[pkt_frame[p]] == p) begin
          cfg_write(REG_NET_DELAY, meta[15]);
        end
      end
      edi_send_case_packet(p, complete);
      if (!complete) fail($sformatf("case packet %0d not sent whole", p));
    end
  endtask

  // Sends packets first .. last at once, whatever their send ticks
  task automatic send_packets_now(input int first, input int last);
    bit complete;
    for (int p = first; p <= last; p++) begin
      edi_send_case_packet(p, complete);
      if (!complete) fail($sformatf("case packet %0d not sent whole", p));
    end
  endtask

  // Last packet of frames 0 .. frame
  function automatic int last_packet_of(input int frame);
    int last;
    last = -1;
    for (int p = 0; p < packet_count; p++) begin
      if (pkt_frame[p] != 'hFFFF && pkt_frame[p] <= frame) last = p;
    end
    return last;
  endfunction

  // A case without muted frames has every word out within a frame period of its last release
  function automatic longint drain_ticks();
    longint delay;
    delay = longint'(meta[3]);
    if (case_name == "mute" && meta[15] != 32'hFFFF_FFFF && longint'(meta[15]) > delay) delay = longint'(meta[15]);
    return frame_send_tick(int'(meta[4])) + delay + ((meta[10] == 0) ? 1 : 3) * MUTE_TICKS;
  endfunction

  // Frames admitted so far, from two equal SLOT_STATE reads around FRAMES_RELEASED
  task automatic wait_admitted(input int frames, input int timeout_us);
    logic [31:0] state_before;
    logic [31:0] state_after;
    logic [31:0] released;
    int          full;
    realtime     limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      cfg_read(REG_SLOT_STATE, state_before);
      cfg_read(REG_FRAMES_RELEASED, released);
      cfg_read(REG_SLOT_STATE, state_after);
      if (state_before == state_after) begin
        full = 0;
        for (int s = 0; s < 8; s++) if (state_before[2*s +: 2] == 2'd2) full++;
        if (int'(released) + full >= frames) break;
      end
      if ($realtime > limit) begin
        fail($sformatf("%0d frames not admitted after %0d us", frames, timeout_us));
        break;
      end
      wait_ns(5000);
    end
  endtask

  // Expected value of a register at the end of a case, or -1 when not checked
  function automatic longint case_default(input logic [7:0] address);
    logic [7:0] listed [12] = '{REG_RX_UNKNOWN, REG_RX_HEADER_ERROR, REG_RX_FRAME_ERROR, REG_RS_UNCORRECTABLE,
                                REG_RS_INCOMPLETE, REG_AF_ERROR, REG_ETI_ERROR, REG_FRAME_LATE, REG_FRAME_FAR,
                                REG_FRAME_DUPLICATE, REG_FRAMES_STALE, REG_STREAM_ERROR};
    for (int i = 0; i < count_lines; i++) begin
      if (count_mem[i][39:32] == address) return longint'(count_mem[i][31:0]);
    end
    foreach (listed[i]) begin
      if (listed[i] == address && meta[16 + i] != 32'hFFFF_FFFF) return longint'(meta[16 + i]);
    end
    case (address)
      REG_FRAMES_RELEASED:    return longint'(meta[9]);
      REG_FRAMES_MUTED:       return longint'(meta[10]);
      // The cases are paced for the buffers and sent with valid local time
      REG_RX_NO_ROOM, REG_FS_DROPPED, REG_FRAME_NO_SLOT, REG_FRAME_INVALID_TIME: return 0;
      default:                return -1;
    endcase
  endfunction

  task automatic check_case_counters();
    logic [31:0] value;
    longint      expected;
    string       names [logic [7:0]];
    names[REG_RX_UNKNOWN]         = "RX_UNKNOWN";
    names[REG_RX_HEADER_ERROR]    = "RX_HEADER_ERROR";
    names[REG_RX_NO_ROOM]         = "RX_NO_ROOM";
    names[REG_RX_FRAME_ERROR]     = "RX_FRAME_ERROR";
    names[REG_FS_DROPPED]         = "FS_DROPPED";
    names[REG_FS_TIMEOUT]         = "FS_TIMEOUT";
    names[REG_RS_UNCORRECTABLE]   = "RS_UNCORRECTABLE";
    names[REG_RS_INCOMPLETE]      = "RS_INCOMPLETE";
    names[REG_AF_ERROR]           = "AF_ERROR";
    names[REG_ETI_ERROR]          = "ETI_ERROR";
    names[REG_FRAME_LATE]         = "FRAME_LATE";
    names[REG_FRAME_FAR]          = "FRAME_FAR";
    names[REG_FRAME_NO_SLOT]      = "FRAME_NO_SLOT";
    names[REG_FRAME_DUPLICATE]    = "FRAME_DUPLICATE";
    names[REG_FRAME_INVALID_TIME] = "FRAME_INVALID_TIME";
    names[REG_FRAMES_RELEASED]    = "FRAMES_RELEASED";
    names[REG_FRAMES_MUTED]       = "FRAMES_MUTED";
    names[REG_FRAMES_STALE]       = "FRAMES_STALE";
    names[REG_STREAM_ERROR]       = "STREAM_ERROR";
    for (int a = 0; a < 256; a++) begin
      if (!names.exists(a[7:0])) begin
        // Registers outside the counter list may still be named by count.mem
        for (int i = 0; i < count_lines; i++) begin
          if (count_mem[i][39:32] == a[7:0]) begin
            cfg_check(a[7:0], count_mem[i][31:0], $sformatf("register %02h", a));
          end
        end
        continue;
      end
      expected = case_default(a[7:0]);
      if (expected < 0) continue;
      cfg_read(a[7:0], value);
      if (longint'(value) != expected) begin
        fail($sformatf("%s reads %0d, expected %0d", names[a[7:0]], value, expected));
      end else begin
        note($sformatf("%s %0d", names[a[7:0]], value));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Whole case, every CIF word and the case's counters
  task automatic run_case(input string name);
    monitors_on      = 1'b0;
    cif_index        = 0;
    cif_mismatches   = 0;
    cif_frames_begun = 0;
    frame_cycles_max = 0;
    cif_end_stall    = -1;
    cif_stall_left   = 0;
    send_shift       = 0;
    load_case(name);
    if (name == "workload" && meta[11] != 1) fail("the workload must run ref_clk at its real period");
    watchdog_ns = $time + drain_ticks() * ref_period_ps / 1000 + 5_000_000;
    cif_limit = cif_words;
    bench_start();
    monitors_on = 1'b1;
    case_setup();
    cif_ready_mode = 1;
    edi_gaps       = (name != "workload");
    send_packets(0, packet_count - 1);
    wait_cif_words(cif_words, drain_ticks(), name);
    wait_ns(2000);
    if (cif_index != cif_words) fail($sformatf("%0d CIF words out, %0d expected", cif_index, cif_words));
    check_case_counters();
    if (name == "workload") report_figures();
    report_counters();
  endtask

  // Every counter in the log, for the record
  task automatic report_counters();
    logic [31:0] value;
    string       line;
    line = "counters 10-23:";
    for (int a = 'h10; a <= 'h23; a++) begin
      cfg_read(a[7:0], value);
      line = {line, $sformatf(" %0d", value)};
    end
    note(line);
  endtask

  task automatic report_figures();
    logic [31:0] id;
    logic [31:0] cycles;
    logic [31:0] codewords;
    logic [31:0] latency;
    cfg_read(REG_ID, id);
    cfg_read(REG_DECODE_CYCLES, cycles);
    cfg_read(REG_CODEWORDS, codewords);
    cfg_read(REG_RELEASE_LATENCY, latency);
    if (id[31:4] != ID_UPPER) fail($sformatf("ID reads %08h", id));
    if (id[3:0] < 2 || id[3:0] > 8) fail($sformatf("ID gives %0d lanes", id[3:0]));
    if (codewords == 0 || codewords > meta[7]) begin
      fail($sformatf("CODEWORDS %0d, case has %0d", codewords, meta[7]));
    end else begin
      $display("FIGURE codeword_cycles %0d", (cycles + codewords - 1) / codewords);
    end
    $display("FIGURE lanes %0d", id[3:0]);
    $display("FIGURE release_latency %0d", latency);
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    if (latency == 0 || latency > 5) fail($sformatf("release latency %0d cycles, limit 5", latency));
  endtask

  task automatic send_raw(input byte_queue_t bytes, input bit user);
    bit complete;
    edi_send_bytes(bytes, user, complete);
    if (!complete) fail("packet not taken");
  endtask

  // One fill of the config FIFO for the configuration run: three reads stall the reply path,
  // then a request of length bytes, a NET_DELAY write of 9 bytes, and a NET_DELAY write whose
  // rest follows the pause. Gives whether the last two were taken whole.
  task automatic config_fifo_fill(input int length, output bit fill_whole, output bit next_whole);
    logic [7:0]  tags [$];
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] expected;
    bit          got;
    byte_queue_t bytes;

    ret_ready_mode = 2;
    for (int i = 0; i < 3; i++) begin
      cfg_send(OP_READ, REG_ID, 32'h0, tag);
      tags.push_back(tag);
      wait_ns(2000);
    end
    bytes = config_request(next_tag, OP_READ, REG_TIME_SET, 32'h0);
    if (length > 9) bytes.push_back(8'h00);
    while (bytes.size() > length) void'(bytes.pop_back());
    expect_reply(next_tag, 1'b0);
    tags.push_back(next_tag);
    next_tag = next_tag + 8'd1;
    send_raw(bytes, 1'b0);

    // The last two may be cut, so their replies may be missing
    for (int i = 0; i < 2; i++) begin
      bytes = config_request(next_tag, OP_WRITE, REG_NET_DELAY, 32'(1000 * (i + 2) + length));
      expect_reply(next_tag, 1'b0);
      expect_lossy[expect_lossy.size() - 1] = 1'b1;
      tags.push_back(next_tag);
      next_tag = next_tag + 8'd1;
      if (i == 0) begin
        send_raw(bytes, 1'b0);
        continue;
      end
      while (packet_job_busy) @(negedge net_clk);
      packet_job_busy = 1'b1;
      edi_acquire();
      foreach (bytes[b]) begin
        edi_put(bytes[b], b == bytes.size() - 1, 1'b0, got);
        if (!got) fail("paused request not taken");
        if (b == 1) begin
          edi_tvalid = 1'b0;
          wait_ns(3000);
          ret_ready_mode = 0;
          for (int t = 0; t < 4; t++) cfg_wait(tags[t], status, value, got);
          wait_ns(3000);
          @(negedge net_clk);
        end
      end
      edi_packets_sent++;
      edi_release();
      packet_job_busy = 1'b0;
    end

    cfg_read(REG_NET_DELAY, expected);
    fill_whole = reply_seen[tags[4]];
    next_whole = reply_seen[tags[5]];
    foreach (tags[i]) begin
      if (i >= 4 && !reply_seen[tags[i]]) continue;
      cfg_wait(tags[i], status, value, got);
      if (!got) begin
        fail($sformatf("fill of %0d bytes: request %0d got no reply", length + 9, i));
      end else if (i < 3 && (status != 8'd0 || value[31:4] != ID_UPPER)) begin
        fail($sformatf("fill of %0d bytes: read %0d gave status %0d value %08h", length + 9, i, status, value));
      end else if (i == 3 && status != ((length == 9) ? 8'd0 : 8'd4)) begin
        fail($sformatf("fill of %0d bytes: request of %0d bytes gave status %0d", length + 9, length, status));
      end else if (i >= 4 && (status != 8'd0 || value != 32'(1000 * (i - 2) + length))) begin
        fail($sformatf("fill of %0d bytes: write %0d gave status %0d value %0d", length + 9, i, status, value));
      end
    end
    if (next_whole && expected != 32'(3000 + length) || !next_whole && fill_whole && expected != 32'(2000 + length)) begin
      fail($sformatf("fill of %0d bytes: NET_DELAY %0d after the writes", length + 9, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // TIME_SET against a pps edge shortly after the request
  // --------------------------------------------------------------------------

  realtime edi_last_time = 0;

  always @(posedge net_clk) if (edi_tvalid && edi_tready && edi_tlast) edi_last_time = $realtime;

  // Writes TIME_SET, then raises pps so that ref_clk samples it first at least delay_ns after the
  // request's last byte. Gives that edge's delay and whether it loaded the seconds. An edge that
  // leaves the set pending starts the next second as usual, and the set loads at the next pps.
  task automatic time_set_edge(input logic [31:0] seconds, input int delay_ns, input bit time_valid,
                               output real edge_ns, output bit applied);
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] loaded;
    bit          got;
    realtime     request_end;
    realtime     low_ns;
    string       outcome;

    cfg_read(REG_TIME_SECONDS, previous);
    cfg_send(OP_WRITE, REG_TIME_SET, seconds, tag);
    request_end = edi_last_time;

    // pps rises after a falling edge of ref_clk and is sampled at the next rising one
    low_ns = (ref_period_ps - ref_period_ps / 2) / 1000.0;
    do @(negedge ref_clk);
    while ($realtime + low_ns < request_end + delay_ns);
    edge_ns  = $realtime + low_ns - request_end;
    pps      = 1'b1;
    pps_mark = 1'b1;
    repeat (8) @(negedge ref_clk);
    pps = 1'b0;

    cfg_wait(tag, status, value, got);
    if (!got || status != 8'd0) fail($sformatf("TIME_SET write gave status %0d", status));
    wait_ns(2500);
    cfg_read(REG_TIME_STATUS, value);
    cfg_read(REG_TIME_SECONDS, loaded);
    applied = (value == 32'h1) && (loaded == seconds);
    outcome = applied ? "loaded" : "pending";
    note($sformatf("pps edge %0.0f ns after TIME_SET: TIME_STATUS %0d, %s", edge_ns, value, outcome));
    if (applied) return;

    if (value != {30'h0, 1'b1, time_valid}) begin
      fail($sformatf("TIME_STATUS %0d after a pps edge %0.0f ns after TIME_SET, expected %0d", value, edge_ns,
                     {1'b1, time_valid}));
    end
    if (time_valid && loaded != previous + 32'd1) begin
      fail($sformatf("TIME_SECONDS %08h after a pps edge that left TIME_SET pending, was %08h", loaded, previous));
    end
    raise_pps();
    wait_ns(2500);
    cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS at the pps after a pending TIME_SET");
    cfg_check(REG_TIME_SECONDS, seconds, "TIME_SECONDS at the pps after a pending TIME_SET");
  endtask

  // pps edges from 0.3 to 2.5 us after TIME_SET in 50 ns steps with local time valid, and
  // four under 1 us with local time invalid after a ref reset. No edge under 1 us may load the
  // seconds, and every edge from 2 us on must. The earliest edge that loads them is reported.
  task automatic time_set_sweep();
    real   edge_ns;
    bit    applied;
    real   first_loaded;
    real   last_pending;
    string early;
    string late;

    first_loaded = -1.0;
    last_pending = -1.0;
    early        = "";
    late         = "";
    for (int delay = 300; delay <= 2500; delay += 50) begin
      time_set_edge(32'h0005_0000 + delay, delay, 1'b1, edge_ns, applied);
      if (applied && edge_ns < 1000.0) early = {early, $sformatf(" %0.0f", edge_ns)};
      if (applied && (first_loaded < 0.0 || edge_ns < first_loaded)) first_loaded = edge_ns;
      if (!applied && edge_ns > last_pending) last_pending = edge_ns;
      if (!applied && edge_ns >= 2000.0) late = {late, $sformatf(" %0.0f", edge_ns)};
    end
    note($sformatf("TIME_SET sweep: earliest pps edge that loaded it %0.0f ns, latest that left it pending %0.0f ns",
                   first_loaded, last_pending));
    if (late != "") fail({"pps edges 2 us or more after TIME_SET left it pending, at (ns):", late});

    for (int delay = 300; delay < 1000; delay += 200) begin
      pulse_reset(3'b100, 1000);
      wait_ns(2000);
      cfg_check(REG_TIME_STATUS, 32'h0, "TIME_STATUS after a ref reset");
      time_set_edge(32'h0006_0000 + delay, delay, 1'b0, edge_ns, applied);
      if (applied) early = {early, $sformatf(" %0.0f (time invalid)", edge_ns)};
    end
    if (early != "") fail({"pps edges under 1 us after TIME_SET loaded it, at (ns):", early});
  endtask

  // --------------------------------------------------------------------------
  // Configuration run
  // --------------------------------------------------------------------------

  task automatic run_config();
    logic [31:0] value;
    logic [31:0] first_ticks;
    logic [7:0]  tags [$];
    logic [7:0]  tag;
    logic [7:0]  status;
    bit          got;
    byte_queue_t bytes;
    byte_queue_t payload;
    longint      packets_before;
    logic [7:0]  bad_addresses [6] = '{8'h0C, 8'h0F, 8'h24, 8'h7F, 8'h80, 8'hFF};
    logic [7:0]  read_only [6] = '{REG_TIME_STATUS, REG_TIME_SECONDS, REG_TIME_TICKS, REG_RELEASE_LATENCY,
                                   REG_NEXT_COUNT, REG_SLOT_STATE};
    logic [7:0]  raised [5] = '{REG_RX_UNKNOWN, REG_RX_HEADER_ERROR, REG_RX_FRAME_ERROR, REG_AF_ERROR,
                                REG_ETI_ERROR};

    watchdog_ns = 20_000_000;
    bench_start();
    monitors_on = 1'b1;

    // Reset values
    cfg_read(REG_ID, value);
    if (value[31:4] != ID_UPPER || value[3:0] < 2 || value[3:0] > 8) fail($sformatf("ID reads %08h", value));
    cfg_check(REG_CONTROL, 32'h1, "CONTROL reset value");
    cfg_check(REG_NET_DELAY, 32'h0, "NET_DELAY reset value");
    cfg_check(REG_TIME_SET, 32'h0, "TIME_SET reset value");
    cfg_check(REG_TIME_STATUS, 32'h0, "TIME_STATUS reset value");
    cfg_check(REG_TIME_SECONDS, 32'h0, "TIME_SECONDS reset value");
    cfg_read(REG_TIME_TICKS, first_ticks);
    if (first_ticks >= 32'd16384000) fail($sformatf("TIME_TICKS %0d out of range", first_ticks));
    cfg_check(REG_RELEASE_LATENCY, 32'h0, "RELEASE_LATENCY reset value");
    cfg_check(REG_NEXT_COUNT, 32'h0, "NEXT_COUNT reset value");
    cfg_check(REG_SLOT_STATE, 32'h0, "SLOT_STATE reset value");
    cfg_check(REG_DECODE_CYCLES, 32'h0, "DECODE_CYCLES reset value");
    cfg_check(REG_CODEWORDS, 32'h0, "CODEWORDS reset value");
    cfg_read(REG_RX_PACKETS, value);
    if (value > 32'(edi_packets_sent)) fail($sformatf("RX_PACKETS %0d after %0d packets", value, edi_packets_sent));
    for (int a = 'h11; a <= 'h23; a++) begin
      cfg_check(a[7:0], 32'h0, $sformatf("counter %02h reset value", a));
    end

    // Bad addresses, bad opcodes
    foreach (bad_addresses[i]) begin
      cfg_check_status(OP_READ, bad_addresses[i], 32'h0, 8'd2, "read of a bad address");
    end
    cfg_check_status(OP_WRITE, 8'h0D, 32'h5A5A_5A5A, 8'd2, "write to a bad address");
    cfg_check_status(8'd0, REG_CONTROL, 32'h0, 8'd1, "opcode 0");
    cfg_check_status(8'd3, REG_CONTROL, 32'h0, 8'd1, "opcode 3");
    cfg_check_status(8'hFF, REG_NET_DELAY, 32'h1, 8'd1, "opcode FF");
    cfg_check(REG_CONTROL, 32'h1, "CONTROL after bad opcode");
    cfg_check(REG_NET_DELAY, 32'h0, "NET_DELAY after bad opcode");

    // Read-write registers
    cfg_write(REG_CONTROL, 32'h0);
    cfg_check(REG_CONTROL, 32'h0, "CONTROL written 0");
    cfg_write(REG_CONTROL, 32'h1);
    cfg_write(REG_NET_DELAY, 32'd12345);
    cfg_check(REG_NET_DELAY, 32'd12345, "NET_DELAY written");
    cfg_write(REG_NET_DELAY, NET_DELAY_MAX);
    cfg_access(OP_WRITE, REG_NET_DELAY, NET_DELAY_MAX + 1, status, value);
    if (status != 8'd3) fail($sformatf("NET_DELAY 3145729 gave status %0d", status));
    if (value != NET_DELAY_MAX) fail($sformatf("NET_DELAY 3145729 replied %0d", value));
    cfg_access(OP_WRITE, REG_NET_DELAY, 32'hFFFF_FFFF, status, value);
    if (status != 8'd3) fail($sformatf("NET_DELAY FFFFFFFF gave status %0d", status));
    cfg_check(REG_NET_DELAY, NET_DELAY_MAX, "NET_DELAY after values out of range");
    cfg_write(REG_TIME_SET, 32'h1234_5678);
    cfg_check(REG_TIME_SET, 32'h1234_5678, "TIME_SET written");
    cfg_check(REG_TIME_STATUS, 32'h2, "TIME_STATUS with a set pending");

    // Read-only registers keep their value
    cfg_access(OP_WRITE, REG_ID, 32'h0, status, value);
    if (status != 8'd2) fail($sformatf("write to ID gave status %0d", status));
    if (value[31:4] != ID_UPPER) fail($sformatf("write to ID replied %08h", value));
    foreach (read_only[i]) begin
      cfg_check_status(OP_WRITE, read_only[i], 32'hFFFF_FFFF, 8'd2, "write to a read-only register");
    end
    cfg_check(REG_TIME_STATUS, 32'h2, "TIME_STATUS after a write");
    cfg_check(REG_SLOT_STATE, 32'h0, "SLOT_STATE after a write");

    // Time runs and pps loads TIME_SET
    cfg_read(REG_TIME_TICKS, value);
    if (value <= first_ticks) fail($sformatf("TIME_TICKS does not advance (%0d then %0d)", first_ticks, value));
    raise_pps();
    wait_ns(2500);
    cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS after pps");
    cfg_check(REG_TIME_SECONDS, 32'h1234_5678, "TIME_SECONDS after pps");
    cfg_read(REG_TIME_TICKS, value);
    if (longint'(value) > local_ticks() || longint'(value) + 64 < local_ticks()) begin
      fail($sformatf("TIME_TICKS %0d, bench time %0d", value, local_ticks()));
    end

    // Bad lengths: missing bytes read as zero
    for (int length = 2; length <= 10; length++) begin
      if (length == 9) continue;
      bytes = config_request(next_tag, OP_READ, REG_CONTROL, 32'h0);
      if (length == 10) bytes.push_back(8'h00);
      while (bytes.size() > length) void'(bytes.pop_back());
      tag = (length >= 3) ? next_tag : 8'h00;
      next_tag = next_tag + 8'd1;
      expect_reply(tag, 1'b0);
      send_raw(bytes, 1'b0);
      cfg_wait(tag, status, value, got);
      if (!got) begin
        fail($sformatf("no reply to a request of %0d bytes", length));
      end else begin
        if (status != 8'd4) fail($sformatf("request of %0d bytes: status %0d", length, status));
        if (reply_store[tag][39:32] != ((length >= 5) ? REG_CONTROL : 8'h00)) begin
          fail($sformatf("request of %0d bytes: address echo %02h", length, reply_store[tag][39:32]));
        end
      end
    end

    // Replies in order through ret_tready stalls
    ret_ready_mode = 2;
    for (int i = 0; i < 3; i++) begin
      cfg_send(OP_READ, REG_TIME_SET, 32'h0, tag);
      tags.push_back(tag);
    end
    wait_ns(3000);
    if (ret_tvalid !== 1'b1) fail("no reply offered while ret_tready is held low");
    ret_ready_mode = 1;
    for (int i = 0; i < 24; i++) begin
      while (expect_tag.size() >= 3) @(posedge net_clk);
      cfg_send(OP_WRITE, REG_NET_DELAY, 32'(1000 + i), tag);
      tags.push_back(tag);
    end
    foreach (tags[i]) begin
      cfg_wait(tags[i], status, value, got);
      if (!got || status != 8'd0) fail($sformatf("reply %0d of the ordered burst missing or bad", i));
      else if (i < 3 && value != 32'h1234_5678) fail($sformatf("burst read %0d gave %08h", i, value));
      else if (i >= 3 && value != 32'(1000 + i - 3)) fail($sformatf("burst write %0d replied %0d", i, value));
    end
    ret_ready_mode = 0;
    cfg_check(REG_NET_DELAY, 32'd1023, "NET_DELAY after the burst");

    // Packets that raise counters, then clear on write
    // RX_PACKETS may count the clearing request itself after the clear
    for (int a = 'h11; a <= 'h23; a++) cfg_write(a[7:0], 32'h0);
    packets_before = edi_packets_sent;
    cfg_access(OP_WRITE, REG_RX_PACKETS, 32'h0, status, value);
    if (status != 8'd0 || value > 32'd1) fail($sformatf("RX_PACKETS clear: status %0d value %0d", status, value));
    send_raw('{8'h58, 8'h59, 8'h01, 8'h02, 8'h03, 8'h04}, 1'b0);
    payload = '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
    send_raw(pft_packet(16'h0100, payload, 8, 1'b1), 1'b0);
    payload = '{"a", "b", "c", "d", 8'h00, 8'h00, 8'h00, 8'h00};
    send_raw(af_packet(payload, 1'b1), 1'b0);
    wait_ns(20000);
    send_raw(af_packet(payload, 1'b0), 1'b0);
    wait_ns(20000);
    bytes = config_request(8'hEE, OP_WRITE, REG_NET_DELAY, 32'd999);
    send_raw(bytes, 1'b1);
    wait_ns(20000);
    cfg_check(REG_NET_DELAY, 32'd1023, "NET_DELAY after a flagged request");
    cfg_check(REG_RX_UNKNOWN, 32'd1, "RX_UNKNOWN");
    cfg_check(REG_RX_HEADER_ERROR, 32'd1, "RX_HEADER_ERROR");
    cfg_check(REG_RX_FRAME_ERROR, 32'd1, "RX_FRAME_ERROR");
    cfg_check(REG_AF_ERROR, 32'd1, "AF_ERROR");
    cfg_check(REG_ETI_ERROR, 32'd1, "ETI_ERROR");
    cfg_check(REG_FS_DROPPED, 32'd0, "FS_DROPPED");
    cfg_check(REG_RS_INCOMPLETE, 32'd0, "RS_INCOMPLETE");
    cfg_read(REG_RX_PACKETS, value);
    if (longint'(value) < edi_packets_sent - packets_before - 4 ||
        longint'(value) > edi_packets_sent - packets_before + 1) begin
      fail($sformatf("RX_PACKETS %0d after %0d packets", value, edi_packets_sent - packets_before));
    end
    foreach (raised[i]) begin
      cfg_access(OP_WRITE, raised[i], 32'hFFFF_FFFF, status, value);
      if (status != 8'd0 || value != 32'h0) begin
        fail($sformatf("clear of counter %02h: status %0d value %0d", raised[i], status, value));
      end
      cfg_check(raised[i], 32'h0, "counter after clear");
    end
    cfg_access(OP_WRITE, REG_RX_PACKETS, 32'h0, status, value);
    if (status != 8'd0 || value > 32'd1) fail($sformatf("RX_PACKETS clear: status %0d value %0d", status, value));

    // A fragment shorter than its Plen
    payload = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05};
    send_raw(pft_packet(16'h0200, payload, 8, 1'b0), 1'b0);
    wait_ns(5000);
    cfg_check(REG_RX_FRAME_ERROR, 32'd1, "RX_FRAME_ERROR after a short fragment");

    // DECODE_CYCLES and CODEWORDS clear on write; either status is read as allowed
    cfg_access(OP_WRITE, REG_CODEWORDS, 32'h0, status, value);
    if (!((status == 8'd0 && value == 0) || (status == 8'd2 && value == 0))) begin
      fail($sformatf("write to CODEWORDS: status %0d value %0d", status, value));
    end

    // Config FIFO full
    // With ret_tready low, one reply waits in vigor_reply_tx, the next one and seven bytes of a
    // third fill u_reply_fifo, and vigor_config holds the third request. A request of 6 to 10
    // bytes and a 9-byte request then go in back to back, followed by a request whose first
    // byte is pushed before a pause. Once the replies flow again, the rest of it is sent.
    // At the most bytes taken whole (total) the last one waits in the register ahead of the
    // FIFO. At one byte fewer the FIFO is full and the register empty, so the first byte of
    // the paused request waits there and the request completes; at total it is cut.
    cfg_check(REG_RX_NO_ROOM, 32'h0, "RX_NO_ROOM before the config FIFO fills");
    begin
      bit fill_whole [6:10];
      bit next_whole [6:10];
      int total;
      int cut;
      cut = 0;
      for (int length = 6; length <= 10; length++) begin
        config_fifo_fill(length, fill_whole[length], next_whole[length]);
        cut += !fill_whole[length] + !next_whole[length];
      end
      total = 0;
      for (int length = 6; length <= 10; length++) begin
        if (fill_whole[length] && (length == 6 || fill_whole[length - 1])) total = length + 9;
      end
      note($sformatf("config FIFO and register take %0d bytes", total));
      if (total < 16 || total > 18) begin
        fail($sformatf("config FIFO sweep does not find its limit (%0d bytes)", total));
      end
      for (int length = 6; length <= 10; length++) begin
        if (fill_whole[length] != (length + 9 <= total)) fail($sformatf("fill of %0d bytes not monotonic", length + 9));
        if (next_whole[length] != (length + 9 < total)) begin
          fail($sformatf("request after %0d bytes in the full config FIFO: whole %0b, expected %0b", length + 9,
                         next_whole[length], length + 9 < total));
        end
      end
      cfg_check(REG_RX_NO_ROOM, 32'(cut), "RX_NO_ROOM after the config FIFO fills");
    end

    time_set_sweep();

    wait_ns(2000);
    if (expect_tag.size() != 0) fail($sformatf("%0d replies outstanding at the end", expect_tag.size()));
  endtask

  // --------------------------------------------------------------------------
  // Reset runs on the workload case
  // --------------------------------------------------------------------------

  // These runs send a prefix of the workload. Each frame is closed at once by a closing packet,
  // so NET_DELAY is lowered to release every frame 0.5 ms after its send tick, and sending starts
  // meta[5] early, to keep the runs short.
  int     prefix_frames = 1;
  longint prefix_delay  = 0;

  function automatic longint run_length_ns();
    return (prefix_release_tick(prefix_frames) + 2 * MUTE_TICKS) * ref_period_ps / 1000;
  endfunction

  function automatic longint prefix_release_tick(input int frame);
    return workload_release_tick(frame) - longint'(meta[3]) + prefix_delay;
  endfunction

  task automatic begin_workload_prefix(input int frames);
    load_case("workload");
    prefix_frames = frames;
    prefix_delay  = longint'(meta[3]) - (workload_release_tick(0) - frame_send_tick(0) - PREFIX_LEAD);
    if (prefix_delay < 0) prefix_delay = 0;
    send_shift = longint'(meta[5]);
    cif_limit  = prefix_frames * FRAME_WORDS;
    if (cif_limit > cif_words) fail("workload case shorter than the reset runs' prefix");
    if (frame_first_packet[2] < 0 || packet_class(frame_first_packet[0]) != 1 ||
        frame_first_packet[1] - frame_first_packet[0] < 3) begin
      fail("workload case does not fit the reset runs");
    end
  endtask

  task automatic prefix_setup();
    cfg_write(REG_NET_DELAY, 32'(prefix_delay));
    set_time(meta[2]);
  endtask

  // A newer single-fragment packet without an AF packet closes the store of the frame before it
  task automatic send_closer(input int after_packet);
    byte_queue_t payload;
    payload = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    send_raw(pft_packet(packet_pseq(after_packet) + 16'h4000, payload, 12, 1'b0), 1'b0);
  endtask

  // Packets from first_packet to the end of frame prefix_frames - 1, each frame closed at once
  task automatic finish_workload_prefix(input int first_packet);
    int last;
    for (int frame = 0; frame < prefix_frames; frame++) begin
      last = frame_first_packet[frame + 1] - 1;
      if (last >= first_packet) begin
        send_packets(first_packet, last);
        send_closer(last);
        first_packet = last + 1;
      end
    end
    wait_prefix_out();
  endtask

  task automatic wait_prefix_out();
    wait_cif_words(cif_limit, prefix_release_tick(prefix_frames) + longint'(MUTE_TICKS), "prefix");
    wait_ns(2000);
    if (cif_index != cif_limit) fail($sformatf("%0d CIF words out, %0d expected", cif_index, cif_limit));
  endtask

  // A reply in flight, held by ret_tready, when the reset comes
  task automatic start_stalled_reply(output logic [7:0] tag);
    ret_ready_mode = 2;
    cfg_send(OP_READ, REG_ID, 32'h0, tag);
    while (!ret_tvalid) @(posedge net_clk);
    ret_ready_mode = 0;
    repeat (4) @(posedge net_clk);
    ret_ready_mode = 2;
  endtask

  // Reset of one or all domains inside a fragment with a reply in flight. The core and net runs
  // interrupt frame 0, the ref run frame 1 once frame 0, closed at once, waits in the release
  // buffer; frame 1 then follows without waiting for its send tick.
  task automatic run_reset(input logic [2:0] which);
    int          target;
    int          length;
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] value;
    bit          got;
    bit          complete;
    longint      begun;

    begin_workload_prefix(1);
    watchdog_ns = 2 * run_length_ns() + 5_000_000;
    bench_start();
    monitors_on = 1'b1;
    prefix_setup();
    cif_ready_mode = 1;

    if (which == 3'b100) begin
      target = frame_first_packet[1];
      send_packets(0, target - 1);
      send_closer(target - 1);
      wait_admitted(1, 2000);
      send_packets_now(target, target);
      target = target + 1;
    end else begin
      target = frame_first_packet[0] + 2;
      send_packets(0, target - 1);
    end

    start_stalled_reply(tag);
    length = pkt_last[target] - pkt_first[target] + 1;
    begun  = 0;
    fork
      begin
        edi_send_case_packet(target, complete);
      end
      begin
        while (edi_packet != target || edi_byte < length / 2) @(negedge net_clk);
        #1.0;
        pulse_reset(which, 1000);
        // First cycle after the reset: ret_tready and pps offered, the sender holds the EDI port
        ret_ready_mode = 0;
        if (which == 3'b100) begin
          raise_pps();
          wait_ns(2000);
          begun = cif_frames_begun;
        end
      end
    join

    if (which == 3'b010) begin
      // Net reset: the packet in flight and the reply are lost, core state is kept
      if (complete) fail("fragment in flight completed across a net reset");
      edi_abort = 1'b0;
      edi_send_case_packet(target, complete);
      if (!complete) fail("fragment not resent after the net reset");
      cfg_check(REG_NET_DELAY, 32'(prefix_delay), "NET_DELAY kept over a net reset");
      cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS kept over a net reset");
      finish_workload_prefix(target + 1);
    end else if (which == 3'b100) begin
      // Ref reset: time stays invalid past frame 0's release time, so frame 0 must wait; frame 1
      // still arrives. Time then restarts at tick 0 and frame 0 leaves at its release time.
      cfg_wait(tag, status, value, got);
      if (!got || value[31:4] != ID_UPPER) fail("reply in flight lost over a ref reset");
      cfg_check(REG_TIME_STATUS, 32'h0, "TIME_STATUS after a ref reset and a pps without TIME_SET");
      send_packets_now(target + 1, frame_first_packet[2] - 1);
      if (local_ticks() > prefix_release_tick(0) - 1638) fail("ref reset came after frame 0's release time");
      wait_ticks_reach(prefix_release_tick(0) + 3277);
      if (cif_frames_begun != begun) fail("frame released while local time was invalid");
      set_time(meta[2]);
      wait_prefix_out();
      cfg_check(REG_FRAME_INVALID_TIME, 32'h0, "FRAME_INVALID_TIME over a ref reset");
    end else begin
      // Core reset (alone or with the others): everything buffered is lost, start again from frame 0
      if (which == 3'b001) begin
        cfg_wait(tag, status, value, got);
        if (!got || value[31:4] != ID_UPPER) fail("reply in flight cut by a core reset");
      end
      edi_abort = 1'b0;
      if (which == 3'b001 && !complete) fail("fragment in flight not taken after the core reset");
      cfg_check(REG_NET_DELAY, 32'h0, "NET_DELAY after a core reset");
      cfg_check(REG_CONTROL, 32'h1, "CONTROL after a core reset");
      cfg_check(REG_FRAMES_RELEASED, 32'h0, "FRAMES_RELEASED after a core reset");
      if (which == 3'b001) begin
        cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS over a core reset");
        cfg_check(REG_TIME_SECONDS, meta[2], "TIME_SECONDS over a core reset");
      end
      cif_index = 0;
      prefix_setup();
      finish_workload_prefix(0);
    end
    cfg_check(REG_FRAMES_RELEASED, prefix_frames, "FRAMES_RELEASED");
    cfg_check(REG_FRAMES_MUTED, 32'h0, "FRAMES_MUTED");
  endtask

  // Resets together from a random start
  task automatic run_reset_all();
    int cycles;
    begin_workload_prefix(1);
    watchdog_ns = run_length_ns() + 5_000_000;
    @(negedge net_clk);
    cycles         = 200 + random_below(400);
    cif_ready_mode = 3;
    ret_ready_mode = 1;
    for (int i = 0; i < cycles; i++) begin
      edi_tdata  = 8'(random_next());
      edi_tvalid = random_next() % 2 == 1;
      edi_tlast  = random_below(8) == 0;
      edi_tuser  = random_below(4) == 0;
      pps        = random_below(64) == 0;
      scan_in    = 8'(random_next());
      @(negedge net_clk);
    end
    #(random_below(7000) * 1ps);
    edi_tvalid = 1'b0;
    edi_tlast  = 1'b0;
    edi_tuser  = 1'b0;
    pps        = 1'b0;
    pulse_reset(3'b111, 1000);
    monitors_on    = 1'b1;
    edi_abort      = 1'b0;
    ret_ready_mode = 0;
    cfg_check(REG_NET_DELAY, 32'h0, "NET_DELAY after the resets");
    cfg_check(REG_TIME_STATUS, 32'h0, "TIME_STATUS after the resets");
    cfg_check(REG_FRAMES_RELEASED, 32'h0, "FRAMES_RELEASED after the resets");
    prefix_setup();
    cif_ready_mode = 1;
    finish_workload_prefix(0);
    cfg_check(REG_FRAMES_RELEASED, prefix_frames, "FRAMES_RELEASED");
  endtask

  // --------------------------------------------------------------------------
  // Reset at every cycle of a transfer between clocks
  // --------------------------------------------------------------------------

  task automatic run_reset_sweep();
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] previous;
    int          round_trip;
    logic [2:0]  domain;

    watchdog_ns = 5_000_000;
    bench_start();
    monitors_on = 1'b1;

    // Round trip of one request in net_clk cycles
    fork
      cfg_access(OP_READ, REG_ID, 32'h0, status, value);
      begin
        round_trip = 0;
        @(posedge net_clk);
        while (expect_tag.size() != 0) begin
          @(posedge net_clk);
          round_trip++;
        end
      end
    join
    note($sformatf("configuration round trip %0d net_clk cycles", round_trip));

    for (int pass = 0; pass < 2; pass++) begin
      domain = (pass == 0) ? 3'b010 : 3'b001;
      for (int offset = 0; offset <= round_trip + 2; offset++) begin
        previous = 32'h100 + offset;
        cfg_write(REG_NET_DELAY, previous);
        fork
          begin
            cfg_send(OP_WRITE, REG_NET_DELAY, 32'h8000 + offset, tag);
          end
          begin
            @(posedge net_clk);
            repeat (offset) @(posedge net_clk);
            @(negedge net_clk);
            #0.5;
            pulse_reset(domain, 1000);
          end
        join
        edi_abort = 1'b0;
        cfg_read(REG_ID, value);
        if (value[31:4] != ID_UPPER) fail($sformatf("ID after reset at offset %0d reads %08h", offset, value));
        cfg_read(REG_NET_DELAY, value);
        if (domain == 3'b001 && value != 0) begin
          fail($sformatf("NET_DELAY %0h after a core reset at offset %0d", value, offset));
        end
        if (domain == 3'b010 && value != previous && value != 32'h8000 + offset) begin
          fail($sformatf("NET_DELAY %0h after a net reset at offset %0d", value, offset));
        end
        if (expect_tag.size() != 0) fail("stale reply expectation after a reset");
      end
    end

    // Ref reset at each ref_clk cycle after a TIME_SET, across its crossing to ref_clk and the time
    // snapshot handshake; the pending seconds must not survive the reset
    for (int offset = 0; offset < 20; offset++) begin
      cfg_write(REG_TIME_SET, 32'd100 + offset);
      raise_pps();
      wait_ns(2500);
      cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS before a ref reset");
      cfg_write(REG_TIME_SET, 32'd150 + offset);
      repeat (offset) @(posedge ref_clk);
      @(negedge ref_clk);
      #1.0;
      pulse_reset(3'b100, 1000);
      raise_pps();
      wait_ns(2500);
      cfg_read(REG_TIME_STATUS, value);
      if (value[0]) fail($sformatf("time valid after a ref reset at offset %0d and a pps", offset));
      cfg_write(REG_TIME_SET, 32'd200 + offset);
      raise_pps();
      wait_ns(2500);
      cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS after TIME_SET and pps");
      cfg_check(REG_TIME_SECONDS, 32'd200 + offset, "TIME_SECONDS after TIME_SET and pps");
    end
  endtask

  // --------------------------------------------------------------------------
  // Local time invalid at first, then a long stall on the CIF port
  // --------------------------------------------------------------------------

  task automatic run_stall();
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] value;
    bit          got;
    realtime     sent_at;
    longint      stall_end;
    int          held;

    begin_workload_prefix(2);
    watchdog_ns = 2 * run_length_ns() + 5_000_000;
    bench_start();
    monitors_on = 1'b1;
    cfg_write(REG_NET_DELAY, 32'(prefix_delay));
    cfg_check(REG_TIME_STATUS, 32'h0, "TIME_STATUS before any TIME_SET");

    // Frames 0 and 1 back to back while local time is invalid
    pps_tick = ref_count - 64'd100_000_000;
    send_packets(0, frame_first_packet[2] - 1);

    // TIME_SET right behind the fragments, answered while the decoder works
    sent_at = $realtime;
    cfg_send(OP_WRITE, REG_TIME_SET, meta[2], tag);
    cfg_wait(tag, status, value, got);
    if (!got || status != 0 || value != meta[2]) fail("TIME_SET not answered behind data");
    else if (reply_first_time - sent_at > 5000.0) begin
      fail($sformatf("TIME_SET reply took %0.0f ns behind data", reply_first_time - sent_at));
    end

    // Once frame 0 is dropped, a closing packet finds a free store, lets frame 1 be decoded and
    // leaves no store filling, so the frames can be sent again
    for (int polls = 0; polls < 100; polls++) begin
      cfg_read(REG_FRAME_INVALID_TIME, value);
      if (value >= 1) break;
      wait_ns(20000);
    end
    send_closer(frame_first_packet[2] - 1);
    for (int polls = 0; polls < 100; polls++) begin
      cfg_read(REG_FRAME_INVALID_TIME, value);
      if (value >= 2) break;
      wait_ns(20000);
    end
    cfg_check(REG_FRAME_INVALID_TIME, 32'd2, "FRAME_INVALID_TIME");
    cfg_check(REG_FRAMES_RELEASED, 32'd0, "FRAMES_RELEASED with time invalid");
    cfg_check(REG_TIME_STATUS, 32'h2, "TIME_STATUS with TIME_SET pending");
    raise_pps();
    wait_ns(2500);
    cfg_check(REG_TIME_STATUS, 32'h1, "TIME_STATUS after pps");

    // Frames 0 and 1 again; cif_ready is held low from inside frame 0 until past frame 1's
    // release time, longer than a frame period
    cif_ready_mode = 1;
    fork
      finish_workload_prefix(0);
      begin
        while (cif_index < 100) @(posedge core_clk);
        cif_ready_mode = 2;
        @(posedge core_clk);
        held = cif_index;
        stall_end      = prefix_release_tick(1) + longint'(meta[6]) / 2;
        if (stall_end < local_ticks() + longint'(meta[6]) + 1638) stall_end = local_ticks() + longint'(meta[6]) + 1638;
        wait_ticks_reach(stall_end);
        if (cif_index != held || cif_valid !== 1'b1) fail("CIF port moved or dropped its word during the stall");
        cif_ready_mode = 1;
      end
    join
    cfg_check(REG_FRAMES_RELEASED, 32'd2, "FRAMES_RELEASED");
    cfg_check(REG_FRAMES_MUTED, 32'h0, "FRAMES_MUTED");
    cfg_check(REG_FRAMES_STALE, 32'h0, "FRAMES_STALE");
    cfg_check(REG_FRAME_INVALID_TIME, 32'd2, "FRAME_INVALID_TIME at the end");
    cfg_check(REG_AF_ERROR, 32'd3, "AF_ERROR from the three closing packets");
    cfg_check(REG_FS_DROPPED, 32'd0, "FS_DROPPED");
  endtask

  `include "tb/vigor_mfe_horizon.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  longint watchdog_ns = 50_000_000;
  string  next_name;

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    if (random_state == 0) random_state = 1;
    if ($value$plusargs("period_ns=%f", period)) core_period_ps = int'(period * 1000.0);
    if ($value$plusargs("cases=%s", case_folder)) ;
    if (!$value$plusargs("next=%s", next_name)) next_name = "";
    $display("%s seed %0d core_clk %0d ps", test_name, seed, core_period_ps);

    case (test_name)
      "workload", "reconfig", "mute", "errors", "fragments", "move", "jump", "spread": run_case(test_name);
      "config":      run_config();
      "reset_core":  run_reset(3'b001);
      "reset_net":   run_reset(3'b010);
      "reset_ref":   run_reset(3'b100);
      "reset_all":   run_reset_all();
      "reset_sweep": run_reset_sweep();
      "stall":       run_stall();
      "horizon":     run_horizon();
      default:       fail({"unknown test ", test_name});
    endcase

    // A second case in the same run, from a fresh reset, keeps the bench
    // within its twelve runs. Its messages carry its own name.
    case (next_name)
      "":                                                   ;
      "workload", "reconfig", "mute", "errors", "fragments", "move", "jump", "spread": begin
        test_name = next_name;
        run_case(next_name);
      end
      default:       fail({"unknown next case ", next_name});
    endcase
    finish_run();
  end

  // Watchdog on simulated time; each run sets its own limit
  initial begin
    forever begin
      #(100us);
      if ($time > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0d ns", watchdog_ns));
        finish_run();
      end
    end
  end

endmodule
