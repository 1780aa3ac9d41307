// ============================================================================
// vigor_edi_rx.sv : EDI packet parser and FIFO word packer
// ============================================================================

module vigor_edi_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  edi_tdata,
  input  logic        edi_tvalid,
  input  logic        edi_tlast,
  input  logic        edi_tuser,
  output logic        edi_tready,
  output logic        data_wr_valid,
  output logic [73:0] data_wr_word,
  input  logic        data_wr_ready,
  input  logic        data_in_reset,
  output logic        cfg_wr_valid,
  output logic [10:0] cfg_wr_word,
  input  logic        cfg_wr_ready,
  input  logic        cfg_in_reset,
  output logic [19:0] event_gray
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0]  TYPE_DATA    = 2'd0;
  localparam logic [1:0]  TYPE_HEADER  = 2'd1;
  localparam logic [1:0]  TYPE_TRAILER = 2'd2;

  localparam logic [7:0]  CHAR_A       = 8'h41;
  localparam logic [7:0]  CHAR_C       = 8'h43;
  localparam logic [7:0]  CHAR_F       = 8'h46;
  localparam logic [7:0]  CHAR_P       = 8'h50;

  localparam logic [13:0] STORE_BYTES  = 14'd8192;
  localparam logic [7:0]  RSK_MAX      = 8'd207;
  localparam logic [7:0]  FCOUNT_MAX   = 8'd128;

  localparam int          EVENT_PACKETS      = 0;
  localparam int          EVENT_UNKNOWN      = 1;
  localparam int          EVENT_HEADER_ERROR = 2;
  localparam int          EVENT_NO_ROOM      = 3;
  localparam int          EVENT_FRAME_ERROR  = 4;

  // One-hot parser state, by bit
  localparam int          ST_START     = 0;
  localparam int          ST_CLASS     = 1;
  localparam int          ST_HEADER    = 2;
  localparam int          ST_PAYLOAD   = 3;
  localparam int          ST_CONFIG    = 4;
  localparam int          ST_SKIP      = 5;
  localparam int          STATES       = 6;

  function automatic logic [STATES-1:0] enter(input int next);
    return STATES'(1) << next;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [STATES-1:0] state;
  logic [4:0]        position;
  logic              first_p;
  logic              first_a;
  logic              first_c;
  logic [15:0]       crc;

  logic [15:0] pseq;
  logic [7:0]  findex;
  logic [7:0]  fcount;
  logic        findex_high;
  logic        fcount_high;
  logic        fec;
  logic        addr_present;
  logic [13:0] plen;
  logic [7:0]  rsk;
  logic [7:0]  rsz;
  logic        head_ok;
  logic        hcrc_low;

  logic        bare;
  logic [2:0]  lane;
  logic [63:0] acc_data;
  logic [7:0]  acc_enable;
  logic [13:0] payload_left;
  logic        excess;

  logic        trailer_pending;
  logic        trailer_want;
  logic        trailer_good;

  logic        want_data;
  logic        want_header;
  logic        want_bare;
  logic        dropping;
  logic        cfg_want;
  logic [10:0] cfg_want_word;
  logic        cfg_dropping;
  logic [1:0]  no_room_waiting;
  logic [1:0]  frame_error_waiting;
  logic [4:0]  parse_events;
  logic [1:0]  no_room_events;
  logic [1:0]  frame_error_events;

  logic [73:0] queue_word [3];
  logic [1:0]  queue_count;
  logic [2:0]  read_slot;

  logic        hold_valid;
  logic [10:0] hold_word;
  logic        cfg_out_valid;
  logic [10:0] cfg_out_word;

  // ==========================================================================
  // Next-state signals
  // ==========================================================================

  logic [STATES-1:0] state_next;
  logic [4:0]        position_next;
  logic [15:0]       crc_next;
  logic [15:0]       pseq_next;
  logic [7:0]        findex_next;
  logic [7:0]        fcount_next;
  logic              findex_high_next;
  logic              fcount_high_next;
  logic              fec_next;
  logic              addr_present_next;
  logic [13:0]       plen_next;
  logic [7:0]        rsk_next;
  logic [7:0]        rsz_next;
  logic              head_ok_next;
  logic              hcrc_low_next;
  logic              bare_next;
  logic [2:0]        lane_next;
  logic [63:0]       acc_data_next;
  logic [7:0]        acc_enable_next;
  logic [13:0]       payload_left_next;
  logic              excess_next;
  logic              trailer_pending_next;
  logic              trailer_good_next;
  logic              dropping_next;
  logic              cfg_dropping_next;
  logic [1:0]        no_room_waiting_next;
  logic [1:0]        frame_error_waiting_next;
  logic [4:0]        event_all;
  logic [73:0]       queue_word_next [3];
  logic [1:0]        queue_count_next;
  logic              hold_valid_next;
  logic [10:0]       hold_word_next;
  logic              cfg_out_valid_next;
  logic [10:0]       cfg_out_word_next;
  logic [4:0]        event_pulse;

  // ==========================================================================
  // Byte handshake and input register
  // ==========================================================================

  // The port bytes and the FIFO reset flags are registered together, so the
  // parser runs one cycle behind the port with its own copy of the reset
  logic       in_reset;
  logic       in_valid;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_user;
  logic       fifo_reset;
  logic       byte_valid;

  assign in_reset   = data_in_reset | cfg_in_reset;
  assign edi_tready = ~in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      byte_data  <= '0;
      byte_last  <= 1'b0;
      byte_user  <= 1'b0;
      fifo_reset <= 1'b0;
    end else begin
      in_valid   <= edi_tvalid;
      byte_data  <= edi_tdata;
      byte_last  <= edi_tlast;
      byte_user  <= edi_tuser;
      fifo_reset <= in_reset;
    end
  end

  assign byte_valid = in_valid & ~fifo_reset;

  // ==========================================================================
  // Header checks
  // ==========================================================================

  logic [15:0] crc_seed;
  logic [15:0] crc_step;
  logic [4:0]  hcrc_position;
  logic        header_fields_ok;
  logic        hcrc_high_ok;
  logic        header_ok;
  logic [2:0]  first_lane;
  logic [2:0]  index_product;
  logic        final_fragment;

  // A packet's CRC starts from all ones on its first byte
  assign crc_seed = state[ST_START] ? 16'hFFFF : crc;

  vigor_edi_crc_step u_crc_step (
    .crc_in  (crc_seed),
    .data    (byte_data),
    .crc_out (crc_step)
  );

  always_comb begin
    hcrc_position = 5'd12;
    if (fec) begin
      hcrc_position = hcrc_position + 5'd2;
    end
    if (addr_present) begin
      hcrc_position = hcrc_position + 5'd4;
    end
  end

  // Fields and the high HCRC byte are judged on that byte, so only the low
  // byte compare is left for the last header byte
  assign header_fields_ok = ~findex_high
                          & ~fcount_high
                          & (fcount != 8'd0)
                          & (fcount <= FCOUNT_MAX)
                          & (findex < fcount)
                          & (plen != 14'd0)
                          & (~fec | ((rsk != 8'd0) & (rsk <= RSK_MAX)));

  assign hcrc_high_ok = header_fields_ok & (byte_data == ~crc[15:8]);
  assign header_ok    = head_ok & (byte_data == ~crc[7:0]);

  // First byte lane from the fragment placement
  assign index_product  = findex[2:0] * plen[2:0];
  assign final_fragment = (findex == fcount - 8'd1);

  always_comb begin
    if (fcount == 8'd1) begin
      first_lane = 3'd0;
    end else if (final_fragment) begin
      first_lane = 3'd0 - plen[2:0];
    end else begin
      first_lane = index_product;
    end
  end

  // ==========================================================================
  // FIFO words
  // ==========================================================================

  // Bytes written, from the bytes left. The packet's Plen and bytes left
  // hold until the trailer is queued, two cycles after its last byte.
  logic [13:0] trailer_count;

  assign trailer_count = (bare ? STORE_BYTES : plen) - payload_left;

  logic [73:0] header_word;
  logic [73:0] bare_word;
  logic [73:0] trailer_word;
  logic [73:0] data_word;

  assign header_word  = {TYPE_HEADER, 8'h00, rsz, rsk, 1'b0, fec, plen, fcount, findex, pseq};
  assign bare_word    = {TYPE_HEADER, 8'h00, 8'h00, 8'h00, 1'b1, 1'b0, 14'd0, 8'd1, 8'd0, 16'd0};
  assign trailer_word = {TYPE_TRAILER, 8'h00, 34'd0, trailer_count, 15'd0, trailer_good};
  assign data_word    = {TYPE_DATA, acc_enable, acc_data};

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic        class_f;
  logic        payload_full;
  logic        payload_one_left;
  logic        payload_write;
  logic        bare_start;
  logic        push_header;
  logic        push_bare;
  logic        push_data;
  logic        end_trailer;
  logic        end_good;
  logic        cfg_push;
  logic [10:0] cfg_push_word;

  assign class_f          = (byte_data == CHAR_F);
  assign payload_full     = (payload_left == 14'd0);
  assign payload_one_left = (payload_left == 14'd1);
  assign payload_write    = byte_valid & state[ST_PAYLOAD] & ~payload_full;
  assign bare_start       = byte_valid & state[ST_CLASS] & first_a & class_f;

  always_comb begin
    state_next           = state;
    position_next        = position;
    crc_next             = crc;
    pseq_next            = pseq;
    findex_next          = findex;
    fcount_next          = fcount;
    findex_high_next     = findex_high;
    fcount_high_next     = fcount_high;
    fec_next             = fec;
    addr_present_next    = addr_present;
    plen_next            = plen;
    rsk_next             = rsk;
    rsz_next             = rsz;
    head_ok_next         = head_ok;
    hcrc_low_next        = hcrc_low;
    bare_next            = bare;
    lane_next            = lane;
    payload_left_next    = payload_left;
    excess_next          = excess;
    hold_valid_next      = hold_valid;
    hold_word_next       = hold_word;
    event_pulse          = '0;
    push_header          = 1'b0;
    push_bare            = 1'b0;
    push_data            = 1'b0;
    end_trailer          = 1'b0;
    end_good             = 1'b0;
    cfg_push             = 1'b0;
    cfg_push_word        = hold_word;

    // Last configuration byte leaves the hold register
    if (hold_valid & hold_word[9]) begin
      cfg_push        = 1'b1;
      cfg_push_word   = hold_word;
      hold_valid_next = 1'b0;
    end

    if (byte_valid) begin
      unique case (1'b1)
        state[ST_START]: begin
          crc_next      = crc_step;
          position_next = 5'd1;
          if (byte_last) begin
            event_pulse[EVENT_UNKNOWN] = 1'b1;
          end else begin
            state_next = enter(ST_CLASS);
          end
        end

        state[ST_CLASS]: begin
          position_next = 5'd2;
          crc_next      = crc_step;
          if (first_p && class_f) begin
            event_pulse[EVENT_PACKETS] = 1'b1;
            findex_high_next           = 1'b0;
            fcount_high_next           = 1'b0;
            hcrc_low_next              = 1'b0;
            bare_next                  = 1'b0;
            if (byte_last) begin
              event_pulse[EVENT_HEADER_ERROR] = ~byte_user;
              event_pulse[EVENT_FRAME_ERROR]  = byte_user;
              state_next                      = enter(ST_START);
            end else begin
              state_next = enter(ST_HEADER);
            end
          end else if (first_a && class_f) begin
            event_pulse[EVENT_PACKETS] = 1'b1;
            push_bare                  = 1'b1;
            bare_next                  = 1'b1;
            lane_next                  = 3'd2;
            payload_left_next          = STORE_BYTES - 14'd2;
            excess_next                = 1'b0;
            if (byte_last) begin
              push_data   = 1'b1;
              end_trailer = 1'b1;
              end_good    = ~byte_user;
              state_next  = enter(ST_START);
            end else begin
              state_next = enter(ST_PAYLOAD);
            end
          end else if (first_c && class_f) begin
            event_pulse[EVENT_PACKETS] = 1'b1;
            cfg_push                   = 1'b1;
            cfg_push_word              = {1'b1, 1'b0, 1'b0, CHAR_C};
            hold_valid_next            = 1'b1;
            hold_word_next             = {1'b0, byte_last, byte_last & byte_user, byte_data};
            if (byte_last) begin
              state_next = enter(ST_START);
            end else begin
              state_next = enter(ST_CONFIG);
            end
          end else begin
            event_pulse[EVENT_UNKNOWN] = 1'b1;
            if (byte_last) begin
              state_next = enter(ST_START);
            end else begin
              state_next = enter(ST_SKIP);
            end
          end
        end

        state[ST_HEADER]: begin
          position_next = position + 5'd1;
          if (position < hcrc_position) begin
            crc_next = crc_step;
          end
          case (position)
            5'd2:    pseq_next[15:8]  = byte_data;
            5'd3:    pseq_next[7:0]   = byte_data;
            5'd4:    findex_high_next = (byte_data != 8'd0);
            5'd5:    findex_high_next = findex_high | (byte_data != 8'd0);
            5'd6:    findex_next      = byte_data;
            5'd7:    fcount_high_next = (byte_data != 8'd0);
            5'd8:    fcount_high_next = fcount_high | (byte_data != 8'd0);
            5'd9:    fcount_next      = byte_data;
            5'd10: begin
              fec_next          = byte_data[7];
              addr_present_next = byte_data[6];
              plen_next[13:8]   = byte_data[5:0];
            end
            5'd11:   plen_next[7:0]   = byte_data;
            default: begin
            end
          endcase
          if (fec && (position == 5'd12)) begin
            rsk_next = byte_data;
          end
          if (fec && (position == 5'd13)) begin
            rsz_next = byte_data;
          end
          if ((position == 5'd10) && !byte_data[7]) begin
            rsk_next = 8'd0;
            rsz_next = 8'd0;
          end
          hcrc_low_next = (position == hcrc_position);
          if (position == hcrc_position) begin
            head_ok_next = hcrc_high_ok;
            lane_next    = first_lane;
          end

          if (hcrc_low) begin
            if (header_ok) begin
              push_header        = 1'b1;
              payload_left_next  = plen;
              excess_next        = 1'b0;
              if (byte_last) begin
                end_trailer = 1'b1;
                end_good    = 1'b0;
                state_next  = enter(ST_START);
              end else begin
                state_next = enter(ST_PAYLOAD);
              end
            end else begin
              event_pulse[EVENT_HEADER_ERROR] = 1'b1;
              if (byte_last) begin
                state_next = enter(ST_START);
              end else begin
                state_next = enter(ST_SKIP);
              end
            end
          end else if (byte_last) begin
            event_pulse[EVENT_HEADER_ERROR] = ~byte_user;
            event_pulse[EVENT_FRAME_ERROR]  = byte_user;
            state_next                      = enter(ST_START);
          end
        end

        state[ST_PAYLOAD]: begin
          if (payload_full) begin
            excess_next = 1'b1;
          end else begin
            lane_next          = lane + 3'd1;
            payload_left_next  = payload_left - 14'd1;
            if ((lane == 3'd7) || payload_one_left || byte_last) begin
              push_data = 1'b1;
            end
          end
          if (byte_last) begin
            end_trailer = 1'b1;
            end_good    = ~byte_user & ~excess_next & (bare | payload_one_left);
            state_next  = enter(ST_START);
          end
        end

        state[ST_CONFIG]: begin
          cfg_push        = 1'b1;
          cfg_push_word   = hold_word;
          hold_valid_next = 1'b1;
          hold_word_next  = {1'b0, byte_last, byte_last & byte_user, byte_data};
          if (byte_last) begin
            state_next = enter(ST_START);
          end
        end

        default: begin
          if (byte_last) begin
            state_next = enter(ST_START);
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Data word accumulator
  // ==========================================================================

  // The accumulator is all zero at every packet start, because each packet's
  // bytes end in a push and a FIFO reset clears it. A pushed word is still
  // read from it by the queue in the next cycle, so it restarts from zero
  // only then.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      acc_data_next[8*b +: 8] = want_data ? 8'h00 : acc_data[8*b +: 8];
      acc_enable_next[b]      = ~want_data & acc_enable[b];
      if (payload_write && (lane == 3'(b))) begin
        acc_data_next[8*b +: 8] = byte_data;
        acc_enable_next[b]      = 1'b1;
      end
    end
    if (bare_start) begin
      acc_data_next[15:0]  = {byte_data, CHAR_A};
      acc_enable_next[1:0] = 2'b11;
    end
  end

  // ==========================================================================
  // Data word queue
  // ==========================================================================

  // Pushes of a parsed byte reach the queue in the next cycle, and a trailer
  // one cycle after the last data word, so a trailer never meets another
  // push. Two words can be due in one cycle (header and data of a two-byte
  // bare AF packet), so a two-word queue sits ahead of the FIFO. A push that
  // finds the queue full is the no-room case, and the rest of that packet up
  // to its trailer is then dropped here.
  //
  // The two-word queue is held in a ring of three slots. A pop moves no word,
  // and a word is written to a slot that is free even before the pop of the
  // same cycle, so data_wr_ready, which comes late from the FIFO, reaches
  // only the count, the read slot and the events.
  logic        pop;
  logic        write_first;
  logic        write_second;
  logic [2:0]  first_slot;
  logic [2:0]  second_slot;
  logic [1:0]  count_left;
  logic        room_first;
  logic        room_second;
  logic [73:0] first_word;
  logic        trailer_done;
  logic        data_cut;
  logic        trailer_lost;

  assign pop          = data_wr_valid & data_wr_ready;
  assign write_first  = (trailer_want | want_header | want_data) & ~dropping;
  assign write_second = write_first & want_header & want_data;

  always_comb begin
    // One-hot slots, the next slot by rotation
    case (queue_count)
      2'd0:    first_slot = read_slot;
      2'd1:    first_slot = {read_slot[1:0], read_slot[2]};
      default: first_slot = {read_slot[0], read_slot[2:1]};
    endcase
    second_slot = {first_slot[1:0], first_slot[2]};

    if (trailer_want) begin
      first_word = trailer_word;
    end else if (want_header) begin
      first_word = want_bare ? bare_word : header_word;
    end else begin
      first_word = data_word;
    end

    // The second slot is the read slot when two words are held
    for (int e = 0; e < 3; e++) begin
      queue_word_next[e] = queue_word[e];
      if (write_first && first_slot[e]) begin
        queue_word_next[e] = first_word;
      end
      if (write_second && (queue_count != 2'd2) && second_slot[e]) begin
        queue_word_next[e] = data_word;
      end
    end
  end

  // Room and count
  always_comb begin
    count_left       = queue_count - {1'b0, pop};
    room_first       = (count_left != 2'd2);
    room_second      = (count_left == 2'd0);
    queue_count_next = count_left;
    trailer_done     = 1'b0;
    trailer_lost     = 1'b0;
    data_cut         = 1'b0;
    dropping_next    = dropping & ~trailer_want;
    if (write_first) begin
      if (room_first) begin
        queue_count_next = queue_count_next + 2'd1;
        trailer_done     = trailer_want;
      end else if (trailer_want) begin
        trailer_lost = 1'b1;
      end else begin
        data_cut = 1'b1;
      end
    end
    if (write_second) begin
      if (room_second) begin
        queue_count_next = queue_count_next + 2'd1;
      end else begin
        data_cut = 1'b1;
      end
    end
    if (data_cut) begin
      dropping_next = 1'b1;
    end
  end

  // Words left from before a FIFO reset are never offered after it
  assign data_wr_valid = (queue_count != 2'd0) & ~fifo_reset;
  assign data_wr_word  = ({74{read_slot[0]}} & queue_word[0])
                       | ({74{read_slot[1]}} & queue_word[1])
                       | ({74{read_slot[2]}} & queue_word[2]);

  // ==========================================================================
  // Configuration word register
  // ==========================================================================

  // A configuration byte waits one cycle in cfg_want before the output
  // register, like a data word before the queue. A cut drops the rest of the
  // packet here, up to and including its last byte.
  logic cfg_room;
  logic cfg_load;
  logic cfg_cut;

  assign cfg_room = ~cfg_out_valid | cfg_wr_ready;
  assign cfg_load = cfg_want & ~cfg_dropping & cfg_room;
  assign cfg_cut  = cfg_want & ~cfg_dropping & ~cfg_room;

  always_comb begin
    cfg_out_valid_next = cfg_out_valid & ~cfg_wr_ready;
    cfg_out_word_next  = cfg_out_word;
    if (cfg_load) begin
      cfg_out_valid_next = 1'b1;
      cfg_out_word_next  = cfg_want_word;
    end

    cfg_dropping_next = cfg_dropping;
    if (cfg_want && cfg_want_word[9]) begin
      cfg_dropping_next = 1'b0;
    end else if (cfg_cut) begin
      cfg_dropping_next = 1'b1;
    end
  end

  assign cfg_wr_valid = cfg_out_valid & ~fifo_reset;
  assign cfg_wr_word  = cfg_out_word;

  // ==========================================================================
  // Outcome of each cycle
  // ==========================================================================

  logic       no_room_queue;
  logic       no_room_cfg;
  logic       frame_error_queue;
  logic       frame_error_cfg;
  logic [2:0] no_room_total;
  logic [2:0] frame_error_total;

  always_comb begin
    trailer_pending_next = 1'b0;
    trailer_good_next    = trailer_good;
    if (end_trailer) begin
      trailer_pending_next = 1'b1;
      trailer_good_next    = end_good;
    end

    no_room_queue     = ~fifo_reset & (data_cut | trailer_lost);
    no_room_cfg       = ~fifo_reset & cfg_cut;
    frame_error_queue = ~fifo_reset & trailer_done & ~trailer_good;
    frame_error_cfg   = ~fifo_reset & cfg_load & cfg_want_word[9] & cfg_want_word[8];
  end

  // Event sources, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_events       <= '0;
      no_room_events     <= '0;
      frame_error_events <= '0;
    end else begin
      parse_events       <= event_pulse;
      no_room_events     <= {no_room_cfg, no_room_queue};
      frame_error_events <= {frame_error_cfg, frame_error_queue};
    end
  end

  // The parser, the queue and the configuration register see different
  // packets in one cycle, so their events can meet. One is counted a cycle,
  // the rest wait in a small count.
  always_comb begin
    no_room_total     = {1'b0, no_room_waiting}
                      + {2'd0, no_room_events[0]}
                      + {2'd0, no_room_events[1]};
    frame_error_total = {1'b0, frame_error_waiting}
                      + {2'd0, parse_events[EVENT_FRAME_ERROR]}
                      + {2'd0, frame_error_events[0]}
                      + {2'd0, frame_error_events[1]};

    event_all                    = parse_events;
    event_all[EVENT_NO_ROOM]     = (no_room_total != 3'd0);
    event_all[EVENT_FRAME_ERROR] = (frame_error_total != 3'd0);
    no_room_waiting_next         = 2'(no_room_total - {2'd0, event_all[EVENT_NO_ROOM]});
    frame_error_waiting_next     = 2'(frame_error_total - {2'd0, event_all[EVENT_FRAME_ERROR]});
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= enter(ST_START);
      position        <= '0;
      first_p         <= 1'b0;
      first_a         <= 1'b0;
      first_c         <= 1'b0;
      crc             <= '0;
      pseq            <= '0;
      findex          <= '0;
      fcount          <= '0;
      findex_high     <= 1'b0;
      fcount_high     <= 1'b0;
      fec             <= 1'b0;
      addr_present    <= 1'b0;
      plen            <= '0;
      rsk             <= '0;
      rsz             <= '0;
      head_ok         <= 1'b0;
      hcrc_low        <= 1'b0;
      bare            <= 1'b0;
      lane            <= '0;
      acc_data        <= '0;
      acc_enable      <= '0;
      payload_left    <= '0;
      excess          <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_want    <= 1'b0;
      trailer_good    <= 1'b0;
      want_data       <= 1'b0;
      want_header     <= 1'b0;
      want_bare       <= 1'b0;
      dropping        <= 1'b0;
      cfg_want        <= 1'b0;
      cfg_want_word   <= '0;
      cfg_dropping    <= 1'b0;
      queue_word[0]   <= '0;
      queue_word[1]   <= '0;
      queue_word[2]   <= '0;
      queue_count     <= '0;
      read_slot       <= 3'b001;
      hold_valid      <= 1'b0;
      hold_word       <= '0;
      cfg_out_valid   <= 1'b0;
      cfg_out_word    <= '0;
    end else if (fifo_reset) begin
      // FIFO side in reset: lose the words and skip the rest of the packet
      if (!state[ST_START]) begin
        state <= enter(ST_SKIP);
      end
      acc_data        <= '0;
      acc_enable      <= '0;
      trailer_pending <= 1'b0;
      trailer_want    <= 1'b0;
      want_data       <= 1'b0;
      want_header     <= 1'b0;
      dropping        <= 1'b0;
      queue_count     <= '0;
      hold_valid      <= 1'b0;
      cfg_want        <= 1'b0;
      cfg_dropping    <= 1'b0;
      cfg_out_valid   <= 1'b0;
    end else begin
      state           <= state_next;
      position        <= position_next;
      crc             <= crc_next;
      pseq            <= pseq_next;
      findex          <= findex_next;
      fcount          <= fcount_next;
      findex_high     <= findex_high_next;
      fcount_high     <= fcount_high_next;
      fec             <= fec_next;
      addr_present    <= addr_present_next;
      plen            <= plen_next;
      rsk             <= rsk_next;
      rsz             <= rsz_next;
      head_ok         <= head_ok_next;
      hcrc_low        <= hcrc_low_next;
      bare            <= bare_next;
      lane            <= lane_next;
      acc_data        <= acc_data_next;
      acc_enable      <= acc_enable_next;
      payload_left    <= payload_left_next;
      excess          <= excess_next;
      trailer_pending <= trailer_pending_next;
      trailer_want    <= trailer_pending;
      trailer_good    <= trailer_good_next;
      want_data       <= push_data;
      want_header     <= push_header | push_bare;
      want_bare       <= push_bare;
      dropping        <= dropping_next;
      cfg_want        <= cfg_push;
      cfg_want_word   <= cfg_push_word;
      cfg_dropping    <= cfg_dropping_next;
      queue_word[0]   <= queue_word_next[0];
      queue_word[1]   <= queue_word_next[1];
      queue_word[2]   <= queue_word_next[2];
      queue_count     <= queue_count_next;
      if (pop) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
      hold_valid      <= hold_valid_next;
      hold_word       <= hold_word_next;
      cfg_out_valid   <= cfg_out_valid_next;
      cfg_out_word    <= cfg_out_word_next;

      // Class of the packet from its first byte
      if (byte_valid && state[ST_START]) begin
        first_p <= (byte_data == CHAR_P);
        first_a <= (byte_data == CHAR_A);
        first_c <= (byte_data == CHAR_C);
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Events that wait are counted even while the FIFO side is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_room_waiting     <= '0;
      frame_error_waiting <= '0;
    end else begin
      no_room_waiting     <= no_room_waiting_next;
      frame_error_waiting <= frame_error_waiting_next;
    end
  end

  // Each counter is kept in Gray code only
  for (genvar e = 0; e < 5; e++) begin : g_event
    logic [3:0] count;
    logic [3:0] count_next;

    assign count[3] = event_gray[4*e + 3];
    assign count[2] = count[3] ^ event_gray[4*e + 2];
    assign count[1] = count[2] ^ event_gray[4*e + 1];
    assign count[0] = count[1] ^ event_gray[4*e];

    assign count_next = count + {3'd0, event_all[e]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_gray[4*e +: 4] <= '0;
      end else begin
        event_gray[4*e +: 4] <= count_next ^ {1'b0, count_next[3:1]};
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checked on every edge out of reset
  logic        data_stalled;
  logic [73:0] data_stalled_word;
  logic        cfg_stalled;
  logic [10:0] cfg_stalled_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stalled      <= 1'b0;
      data_stalled_word <= '0;
      cfg_stalled       <= 1'b0;
      cfg_stalled_word  <= '0;
    end else begin
      data_stalled      <= data_wr_valid & ~data_wr_ready & ~fifo_reset;
      data_stalled_word <= data_wr_word;
      cfg_stalled       <= cfg_wr_valid & ~cfg_wr_ready & ~fifo_reset;
      cfg_stalled_word  <= cfg_wr_word;

      a_state_one_hot: assert ((state != '0) && ((state & (state - STATES'(1))) == '0));
      a_trailer_alone: assert (!(trailer_want && (want_header || want_data)));
      a_second_bare: assert (!(want_header && want_data) || want_bare);
      a_queue_count: assert (queue_count <= 2'd2);
      a_no_room_kept: assert (no_room_total <= 3'd3);
      a_frame_error_kept: assert (frame_error_total <= 3'd3);
      a_acc_clean: assert (!(bare_start || push_header) || want_data || ((acc_data == '0) && (acc_enable == '0)));
      a_cfg_single: assert (!(hold_valid && hold_word[9] && byte_valid && (state[ST_CLASS] || state[ST_CONFIG])));
      a_data_hold: assert (!data_stalled || fifo_reset || (data_wr_valid && (data_wr_word == data_stalled_word)));
      a_cfg_hold: assert (!cfg_stalled || fifo_reset || (cfg_wr_valid && (cfg_wr_word == cfg_stalled_word)));
    end
  end

endmodule
