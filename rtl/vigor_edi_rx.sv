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

  typedef enum logic [2:0] {
    ST_START,
    ST_CLASS,
    ST_HEADER,
    ST_PAYLOAD,
    ST_CONFIG,
    ST_SKIP
  } state_t;

  // ==========================================================================
  // Registers
  // ==========================================================================

  state_t      state;
  logic [4:0]  position;
  logic [7:0]  first_byte;
  logic [15:0] crc;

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
  logic [7:0]  hcrc_high;

  logic        bare;
  logic [2:0]  lane;
  logic [63:0] acc_data;
  logic [7:0]  acc_enable;
  logic [13:0] payload_count;
  logic [13:0] payload_limit;
  logic        excess;

  logic        trailer_pending;
  logic        trailer_good;
  logic [13:0] trailer_count;

  logic [73:0] queue_word [2];
  logic [1:0]  queue_count;

  logic        hold_valid;
  logic [10:0] hold_word;
  logic        cfg_out_valid;
  logic [10:0] cfg_out_word;


  // ==========================================================================
  // Next-state signals
  // ==========================================================================

  state_t      state_next;
  logic [4:0]  position_next;
  logic [7:0]  first_byte_next;
  logic [15:0] crc_next;
  logic [15:0] pseq_next;
  logic [7:0]  findex_next;
  logic [7:0]  fcount_next;
  logic        findex_high_next;
  logic        fcount_high_next;
  logic        fec_next;
  logic        addr_present_next;
  logic [13:0] plen_next;
  logic [7:0]  rsk_next;
  logic [7:0]  rsz_next;
  logic [7:0]  hcrc_high_next;
  logic        bare_next;
  logic [2:0]  lane_next;
  logic [63:0] acc_data_next;
  logic [7:0]  acc_enable_next;
  logic [13:0] payload_count_next;
  logic [13:0] payload_limit_next;
  logic        excess_next;
  logic        trailer_pending_next;
  logic        trailer_good_next;
  logic [13:0] trailer_count_next;
  logic [73:0] queue_word_next [2];
  logic [1:0]  queue_count_next;
  logic        hold_valid_next;
  logic [10:0] hold_word_next;
  logic        cfg_out_valid_next;
  logic [10:0] cfg_out_word_next;
  logic [4:0]  event_pulse;

  // ==========================================================================
  // Byte handshake
  // ==========================================================================

  logic in_reset;
  logic byte_take;

  assign in_reset   = data_in_reset | cfg_in_reset;
  assign edi_tready = ~in_reset;
  assign byte_take  = edi_tvalid & edi_tready;

  // ==========================================================================
  // Header checks
  // ==========================================================================

  logic [15:0] crc_step;
  logic [15:0] crc_start;
  logic [4:0]  hcrc_position;
  logic        header_fields_ok;
  logic        header_ok;
  logic [2:0]  first_lane;
  logic [2:0]  index_product;
  logic        final_fragment;

  vigor_edi_crc_step u_crc_step (
    .crc_in  (crc),
    .data    (edi_tdata),
    .crc_out (crc_step)
  );

  vigor_edi_crc_step u_crc_start (
    .crc_in  (16'hFFFF),
    .data    (edi_tdata),
    .crc_out (crc_start)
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

  assign header_fields_ok = ~findex_high
                          & ~fcount_high
                          & (fcount != 8'd0)
                          & (fcount <= FCOUNT_MAX)
                          & (findex < fcount)
                          & (plen != 14'd0)
                          & (~fec | ((rsk != 8'd0) & (rsk <= RSK_MAX)));

  assign header_ok = header_fields_ok & ({hcrc_high, edi_tdata} == ~crc);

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

  logic [73:0] header_word;
  logic [73:0] bare_word;
  logic [73:0] trailer_word;
  logic [73:0] data_word;

  assign header_word  = {TYPE_HEADER, 8'h00, rsz, rsk, 1'b0, fec, plen, fcount, findex, pseq};
  assign bare_word    = {TYPE_HEADER, 8'h00, 8'h00, 8'h00, 1'b1, 1'b0, 14'd0, 8'd1, 8'd0, 16'd0};
  assign trailer_word = {TYPE_TRAILER, 8'h00, 34'd0, trailer_count, 15'd0, trailer_good};
  assign data_word    = {TYPE_DATA, acc_enable_next, acc_data_next};

  // ==========================================================================
  // Parser
  // ==========================================================================

  logic        push_header;
  logic        push_bare;
  logic        push_data;
  logic        end_trailer;
  logic        end_good;
  logic        cfg_push;
  logic [10:0] cfg_push_word;
  logic        cfg_push_final;

  always_comb begin
    state_next           = state;
    position_next        = position;
    first_byte_next      = first_byte;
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
    hcrc_high_next       = hcrc_high;
    bare_next            = bare;
    lane_next            = lane;
    acc_data_next        = acc_data;
    acc_enable_next      = acc_enable;
    payload_count_next   = payload_count;
    payload_limit_next   = payload_limit;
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
    cfg_push_final       = 1'b0;

    // Last configuration byte leaves the hold register
    if (hold_valid & hold_word[9]) begin
      cfg_push        = 1'b1;
      cfg_push_word   = hold_word;
      cfg_push_final  = 1'b1;
      hold_valid_next = 1'b0;
    end

    if (byte_take) begin
      case (state)
        ST_START: begin
          first_byte_next = edi_tdata;
          crc_next        = crc_start;
          position_next   = 5'd1;
          if (edi_tlast) begin
            event_pulse[EVENT_UNKNOWN] = 1'b1;
          end else begin
            state_next = ST_CLASS;
          end
        end

        ST_CLASS: begin
          position_next = 5'd2;
          crc_next      = crc_step;
          if ((first_byte == CHAR_P) && (edi_tdata == CHAR_F)) begin
            event_pulse[EVENT_PACKETS] = 1'b1;
            findex_high_next           = 1'b0;
            fcount_high_next           = 1'b0;
            bare_next                  = 1'b0;
            if (edi_tlast) begin
              event_pulse[EVENT_HEADER_ERROR] = ~edi_tuser;
              event_pulse[EVENT_FRAME_ERROR]  = edi_tuser;
              state_next                      = ST_START;
            end else begin
              state_next = ST_HEADER;
            end
          end else if ((first_byte == CHAR_A) && (edi_tdata == CHAR_F)) begin
            event_pulse[EVENT_PACKETS] = 1'b1;
            push_bare                  = 1'b1;
            bare_next                  = 1'b1;
            acc_data_next              = {48'd0, edi_tdata, first_byte};
            acc_enable_next            = 8'h03;
            lane_next                  = 3'd2;
            payload_count_next         = 14'd2;
            payload_limit_next         = STORE_BYTES;
            excess_next                = 1'b0;
            if (edi_tlast) begin
              push_data   = 1'b1;
              end_trailer = 1'b1;
              end_good    = ~edi_tuser;
              state_next  = ST_START;
            end else begin
              state_next = ST_PAYLOAD;
            end
          end else if ((first_byte == CHAR_C) && (edi_tdata == CHAR_F)) begin
            event_pulse[EVENT_PACKETS] = 1'b1;
            cfg_push                   = 1'b1;
            cfg_push_word              = {1'b1, 1'b0, 1'b0, first_byte};
            hold_valid_next            = 1'b1;
            hold_word_next             = {1'b0, edi_tlast, edi_tlast & edi_tuser, edi_tdata};
            if (edi_tlast) begin
              state_next = ST_START;
            end else begin
              state_next = ST_CONFIG;
            end
          end else begin
            event_pulse[EVENT_UNKNOWN] = 1'b1;
            if (edi_tlast) begin
              state_next = ST_START;
            end else begin
              state_next = ST_SKIP;
            end
          end
        end

        ST_HEADER: begin
          position_next = position + 5'd1;
          if (position < hcrc_position) begin
            crc_next = crc_step;
          end
          case (position)
            5'd2:    pseq_next[15:8]  = edi_tdata;
            5'd3:    pseq_next[7:0]   = edi_tdata;
            5'd4:    findex_high_next = (edi_tdata != 8'd0);
            5'd5:    findex_high_next = findex_high | (edi_tdata != 8'd0);
            5'd6:    findex_next      = edi_tdata;
            5'd7:    fcount_high_next = (edi_tdata != 8'd0);
            5'd8:    fcount_high_next = fcount_high | (edi_tdata != 8'd0);
            5'd9:    fcount_next      = edi_tdata;
            5'd10: begin
              fec_next          = edi_tdata[7];
              addr_present_next = edi_tdata[6];
              plen_next[13:8]   = edi_tdata[5:0];
            end
            5'd11:   plen_next[7:0]   = edi_tdata;
            default: begin
            end
          endcase
          if (fec && (position == 5'd12)) begin
            rsk_next = edi_tdata;
          end
          if (fec && (position == 5'd13)) begin
            rsz_next = edi_tdata;
          end
          if ((position == 5'd10) && !edi_tdata[7]) begin
            rsk_next = 8'd0;
            rsz_next = 8'd0;
          end
          if ((position >= 5'd12) && (position == hcrc_position)) begin
            hcrc_high_next = edi_tdata;
          end

          if ((position >= 5'd12) && (position == hcrc_position + 5'd1)) begin
            if (header_ok) begin
              push_header        = 1'b1;
              lane_next          = first_lane;
              acc_data_next      = '0;
              acc_enable_next    = '0;
              payload_count_next = '0;
              payload_limit_next = plen;
              excess_next        = 1'b0;
              if (edi_tlast) begin
                end_trailer = 1'b1;
                end_good    = 1'b0;
                state_next  = ST_START;
              end else begin
                state_next = ST_PAYLOAD;
              end
            end else begin
              event_pulse[EVENT_HEADER_ERROR] = 1'b1;
              if (edi_tlast) begin
                state_next = ST_START;
              end else begin
                state_next = ST_SKIP;
              end
            end
          end else if (edi_tlast) begin
            event_pulse[EVENT_HEADER_ERROR] = ~edi_tuser;
            event_pulse[EVENT_FRAME_ERROR]  = edi_tuser;
            state_next                      = ST_START;
          end
        end

        ST_PAYLOAD: begin
          if (payload_count == payload_limit) begin
            excess_next = 1'b1;
          end else begin
            acc_data_next[8*lane +: 8]    = edi_tdata;
            acc_enable_next[lane]         = 1'b1;
            lane_next                     = lane + 3'd1;
            payload_count_next            = payload_count + 14'd1;
            if ((lane == 3'd7) || (payload_count_next == payload_limit) || edi_tlast) begin
              push_data = 1'b1;
            end
          end
          if (edi_tlast) begin
            end_trailer = 1'b1;
            end_good    = ~edi_tuser & ~excess_next & (bare | (payload_count_next == payload_limit));
            state_next  = ST_START;
          end
        end

        ST_CONFIG: begin
          cfg_push        = 1'b1;
          cfg_push_word   = hold_word;
          hold_valid_next = 1'b1;
          hold_word_next  = {1'b0, edi_tlast, edi_tlast & edi_tuser, edi_tdata};
          if (edi_tlast) begin
            state_next = ST_START;
          end
        end

        default: begin
          if (edi_tlast) begin
            state_next = ST_START;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Data word queue
  // ==========================================================================

  // Two words can be due in one cycle (header and data of a two-byte bare AF
  // packet), so a two-entry queue sits ahead of the FIFO. A push that finds
  // the queue full is the no-room case.
  logic [73:0] push_word [3];
  logic [2:0]  push_want;
  logic        trailer_done;
  logic [1:0]  free_count;
  logic        data_cut;
  logic        trailer_lost;

  always_comb begin
    push_want    = {push_data, push_header | push_bare, trailer_pending};
    push_word[0] = trailer_word;
    push_word[1] = push_bare ? bare_word : header_word;
    push_word[2] = data_word;

    queue_word_next  = queue_word;
    queue_count_next = queue_count;
    if (data_wr_valid && data_wr_ready) begin
      queue_word_next[0] = queue_word[1];
      queue_count_next   = queue_count - 2'd1;
    end

    trailer_done = 1'b0;
    data_cut     = 1'b0;
    trailer_lost = 1'b0;
    free_count   = 2'd2 - queue_count_next;
    for (int i = 0; i < 3; i++) begin
      if (push_want[i]) begin
        if ((free_count != 2'd0) && !data_cut && !trailer_lost) begin
          queue_word_next[queue_count_next[0]] = push_word[i];
          queue_count_next                     = queue_count_next + 2'd1;
          free_count                           = free_count - 2'd1;
          trailer_done                         = trailer_done | (i == 0);
        end else if (i == 0) begin
          trailer_lost = 1'b1;
        end else begin
          data_cut = 1'b1;
        end
      end
    end
  end

  assign data_wr_valid = (queue_count != 2'd0);
  assign data_wr_word  = queue_word[0];

  // ==========================================================================
  // Configuration word register
  // ==========================================================================

  logic cfg_room;
  logic cfg_cut;

  assign cfg_room = ~cfg_out_valid | cfg_wr_ready;
  assign cfg_cut  = cfg_push & ~cfg_room;

  always_comb begin
    cfg_out_valid_next = cfg_out_valid & ~cfg_wr_ready;
    cfg_out_word_next  = cfg_out_word;
    if (cfg_push && cfg_room) begin
      cfg_out_valid_next = 1'b1;
      cfg_out_word_next  = cfg_push_word;
    end
  end

  assign cfg_wr_valid = cfg_out_valid;
  assign cfg_wr_word  = cfg_out_word;

  // ==========================================================================
  // Outcome of each cycle
  // ==========================================================================

  logic       packet_cut;
  logic [4:0] event_all;

  assign packet_cut = data_cut | (cfg_cut & ~cfg_push_final);

  always_comb begin
    trailer_pending_next = 1'b0;
    trailer_good_next    = trailer_good;
    trailer_count_next   = trailer_count;
    if (end_trailer && !data_cut) begin
      trailer_pending_next = 1'b1;
      trailer_good_next    = end_good;
      trailer_count_next   = payload_count_next;
    end

    event_all                     = in_reset ? '0 : event_pulse;
    event_all[EVENT_NO_ROOM]      = ~in_reset & (data_cut | trailer_lost | cfg_cut);
    event_all[EVENT_FRAME_ERROR]  = ~in_reset
                                  & (event_pulse[EVENT_FRAME_ERROR]
                                  | (trailer_done & ~trailer_good)
                                  | (cfg_push_final & cfg_room & hold_word[8]));
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= ST_START;
      position        <= '0;
      first_byte      <= '0;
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
      hcrc_high       <= '0;
      bare            <= 1'b0;
      lane            <= '0;
      acc_data        <= '0;
      acc_enable      <= '0;
      payload_count   <= '0;
      payload_limit   <= '0;
      excess          <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_good    <= 1'b0;
      trailer_count   <= '0;
      queue_word[0]   <= '0;
      queue_word[1]   <= '0;
      queue_count     <= '0;
      hold_valid      <= 1'b0;
      hold_word       <= '0;
      cfg_out_valid   <= 1'b0;
      cfg_out_word    <= '0;
    end else if (in_reset) begin
      // FIFO side in reset: lose the words and skip the rest of the packet
      if (state != ST_START) begin
        state <= ST_SKIP;
      end
      acc_enable      <= '0;
      trailer_pending <= 1'b0;
      queue_count     <= '0;
      hold_valid      <= 1'b0;
      cfg_out_valid   <= 1'b0;
    end else begin
      state           <= state_next;
      position        <= position_next;
      first_byte      <= first_byte_next;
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
      hcrc_high       <= hcrc_high_next;
      bare            <= bare_next;
      lane            <= lane_next;
      acc_data        <= acc_data_next;
      acc_enable      <= acc_enable_next;
      payload_count   <= payload_count_next;
      payload_limit   <= payload_limit_next;
      excess          <= excess_next;
      trailer_pending <= trailer_pending_next;
      trailer_good    <= trailer_good_next;
      trailer_count   <= trailer_count_next;
      queue_word[0]   <= queue_word_next[0];
      queue_word[1]   <= queue_word_next[1];
      queue_count     <= queue_count_next;
      hold_valid      <= hold_valid_next;
      hold_word       <= hold_word_next;
      cfg_out_valid   <= cfg_out_valid_next;
      cfg_out_word    <= cfg_out_word_next;

      if (packet_cut) begin
        hold_valid <= 1'b0;
        acc_enable <= '0;
        if (byte_take && !edi_tlast) begin
          state <= ST_SKIP;
        end else begin
          state <= ST_START;
        end
      end
      if (push_data) begin
        acc_data   <= '0;
        acc_enable <= '0;
      end
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  for (genvar e = 0; e < 5; e++) begin : g_event
    logic [3:0] count;
    logic [3:0] count_next;

    assign count_next = count + {3'd0, event_all[e]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count                <= '0;
        event_gray[4*e +: 4] <= '0;
      end else begin
        count                <= count_next;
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
      data_stalled      <= data_wr_valid & ~data_wr_ready & ~in_reset;
      data_stalled_word <= data_wr_word;
      cfg_stalled       <= cfg_wr_valid & ~cfg_wr_ready & ~in_reset;
      cfg_stalled_word  <= cfg_wr_word;

      a_push_limit: assert (32'(push_want[0]) + 32'(push_want[1]) + 32'(push_want[2]) <= 2);
      a_queue_count: assert (queue_count <= 2'd2);
      a_no_room_source: assert (!((data_cut | trailer_lost) && cfg_cut));
      a_cfg_single: assert (!(hold_valid && hold_word[9] && byte_take && (state inside {ST_CLASS, ST_CONFIG})));
      a_data_hold: assert (!data_stalled || in_reset || (data_wr_valid && (data_wr_word == data_stalled_word)));
      a_cfg_hold: assert (!cfg_stalled || in_reset || (cfg_wr_valid && (cfg_wr_word == cfg_stalled_word)));
    end
  end

endmodule
