// ============================================================================
// vigor_tag_decoder.sv : AF and TAG checks, ETI frame into a slot
// ============================================================================

module vigor_tag_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         af_valid,
  output logic         af_ready,
  input  logic [7:0]   af_byte,
  input  logic         af_first,
  input  logic         af_last,
  input  logic         time_valid,
  input  logic [31:0]  time_seconds,
  input  logic [23:0]  time_ticks,
  input  logic [21:0]  net_delay,
  input  logic [15:0]  slot_state,
  input  logic [103:0] slot_count,
  input  logic [255:0] slot_seconds,
  input  logic [191:0] slot_ticks,
  output logic         claim_valid,
  output logic [2:0]   claim_slot,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [2:0]   wr_slot,
  output logic [9:0]   wr_word,
  output logic [63:0]  wr_data,
  output logic         commit_valid,
  output logic [2:0]   commit_slot,
  output logic [12:0]  commit_count,
  output logic [31:0]  commit_seconds,
  output logic [23:0]  commit_ticks,
  output logic         abandon_valid,
  output logic [2:0]   abandon_slot,
  output logic         event_af_error,
  output logic         event_eti_error,
  output logic         event_late,
  output logic         event_far,
  output logic         event_no_slot,
  output logic         event_duplicate,
  output logic         event_invalid_time
);

  typedef enum logic [2:0] {
    Idle,
    Packet,
    Flush,
    Word0,
    Word1,
    Sums,
    Decide
  } phase_t;

  localparam logic [15:0] CrcResidue     = 16'h1D0F;
  localparam logic [31:0] NamePointer    = 32'h2A70_7472;
  localparam logic [31:0] NameDeti       = 32'h6465_7469;
  localparam logic [23:0] NameStream     = 24'h65_7374;
  localparam logic [31:0] ProtocolDeti   = 32'h4445_5449;
  localparam logic [23:0] TicksPerSecond = 24'd16_384_000;
  localparam logic [21:0] FarHorizon     = 22'd3_145_728;
  localparam logic [9:0]  FirstDataWord  = 10'd78;
  localparam logic [9:0]  FirstFicWord   = 10'd2;
  localparam logic [9:0]  FirstStream    = 10'd14;
  localparam logic [15:0] SlotWords      = 16'd768;
  localparam logic [3:0]  HeaderBytes    = 4'd10;

  localparam logic [1:0] KindOther   = 2'd0;
  localparam logic [1:0] KindPointer = 2'd1;
  localparam logic [1:0] KindDeti    = 2'd2;
  localparam logic [1:0] KindStream  = 2'd3;

  phase_t      phase;
  logic        take;
  logic        first;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_first;
  logic        byte_last;
  logic        byte_ready;

  // Packet state
  logic        claimed;
  logic [2:0]  slot;
  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [3:0]  header_pos;
  logic [3:0]  header_now;
  logic [15:0] payload_left;
  logic [1:0]  trailer_count;
  logic        af_bad;
  logic        af_bad_now;
  logic        eti_bad;
  logic [23:0] field;

  // Item state
  logic        in_value;
  logic [2:0]  item_index;
  logic [1:0]  item_kind;
  logic [15:0] value_left;
  logic [6:0]  value_index;
  logic        deti_seen;
  logic [4:0]  count_high;
  logic [12:0] frame_count;
  logic [31:0] frame_seconds;
  logic [23:0] frame_ticks;
  logic [6:0]  stream_count;
  logic [9:0]  data_ptr;
  logic [9:0]  fill_addr;
  logic [2:0]  lane;

  // Slot word
  logic [63:0] word_data;
  logic [9:0]  word_addr;
  logic        word_pending;

  // Per-byte decode
  logic        header_byte;
  logic        payload_byte;
  logic        header_error;
  logic [31:0] item_word;
  logic [1:0]  name_kind;
  logic [29:0] value_bytes;
  logic        item_header_end;
  logic        value_byte;
  logic        eti_new;
  logic        lane_write;
  logic        word_done;
  logic        descriptor;
  logic [15:0] stream_bytes;
  logic [15:0] stream_words;
  logic [15:0] data_end;
  logic [63:0] descriptor_word;
  logic        write_ok;

  // Admission
  logic [7:0]  free;
  logic        free_any;
  logic        reading_any;
  logic        slot_wait;
  logic [2:0]  free_slot;
  logic        af_fail;
  logic        eti_fail;
  logic        local_valid;
  logic [31:0] local_seconds;
  logic [23:0] local_ticks;
  logic [24:0] release_raw;
  logic [24:0] horizon_raw;
  logic [32:0] release_sum_seconds;
  logic [23:0] release_sum_ticks;
  logic [32:0] horizon_sum_seconds;
  logic [23:0] horizon_sum_ticks;
  logic [56:0] release_time;
  logic [56:0] horizon_time;
  logic [7:0]  field_match_now;
  logic [7:0]  field_match;
  logic        same_frame;
  logic [2:0]  scan_slot;
  logic        duplicate;

  // Input register, refilled in the cycle its byte is used. A packet that
  // finds every slot taken, one of them being read, waits until the encoder
  // frees that slot, so that 192 ms of frames fit beside the one being coded.
  assign slot_wait  = byte_first && !free_any && reading_any;
  assign byte_ready = ((phase == Idle) && !commit_valid && !abandon_valid && !slot_wait)
                   || ((phase == Packet) && !word_pending);
  assign af_ready   = !byte_valid || byte_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= '0;
      byte_first <= 1'b0;
      byte_last  <= 1'b0;
    end else if (af_ready) begin
      byte_valid <= af_valid;
      byte_data  <= af_byte;
      byte_first <= af_first;
      byte_last  <= af_last;
    end
  end

  // Byte handshake
  assign take  = byte_valid && byte_ready && ((phase == Packet) || byte_first);
  assign first = (phase == Idle);

  // CRC over every byte, checked by its residue at the end
  assign crc_start = first ? 16'hFFFF : crc;

  always_comb begin
    crc_next = crc_start;
    for (int i = 7; i >= 0; i--) begin
      if (crc_next[15] ^ byte_data[i]) begin
        crc_next = {crc_next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_next = {crc_next[14:0], 1'b0};
      end
    end
  end

  // AF header
  assign header_now   = first ? 4'd0 : header_pos;
  assign af_bad_now   = first ? 1'b0 : af_bad;
  assign header_byte  = (header_now != HeaderBytes);
  assign payload_byte = !header_byte && (payload_left != 16'd0);
  assign item_word    = {field, byte_data};

  always_comb begin
    case (header_now)
      4'd0:    header_error = (byte_data != 8'h41);
      4'd1:    header_error = (byte_data != 8'h46);
      4'd8:    header_error = !byte_data[7];
      4'd9:    header_error = (byte_data != 8'h54);
      default: header_error = 1'b0;
    endcase
  end

  // TAG item names and lengths
  always_comb begin
    if (item_word == NamePointer) begin
      name_kind = KindPointer;
    end else if (item_word == NameDeti) begin
      name_kind = KindDeti;
    end else if ((item_word[31:8] == NameStream) && (item_word[7:0] != 8'd0) && (item_word[7:0] <= 8'd64)) begin
      name_kind = KindStream;
    end else begin
      name_kind = KindOther;
    end
  end

  assign value_bytes     = {1'b0, item_word[31:3]} + {29'd0, |item_word[2:0]};
  assign item_header_end = payload_byte && !in_value && (item_index == 3'd7);
  assign value_byte      = payload_byte && in_value;

  // Stream descriptor at the third value byte
  assign stream_bytes    = value_left - 16'd1;
  assign stream_words    = (stream_bytes + 16'd7) >> 3;
  assign data_end        = {6'd0, data_ptr} + stream_words;
  assign descriptor      = value_byte && (item_kind == KindStream) && (value_index == 7'd2);
  assign descriptor_word = {19'd0, data_ptr, stream_bytes[12:0], byte_data[7:2], field[9:0], field[15:10]};

  // FIC bytes and stream bytes fill word lanes
  assign lane_write = value_byte
                   && (((item_kind == KindDeti) && (value_index >= 7'd14) && (value_index <= 7'd109))
                    || ((item_kind == KindStream) && (value_index >= 7'd3)));
  assign word_done  = lane_write && ((lane == 3'd7) || (value_left == 16'd1));

  // ETI errors found by this byte
  always_comb begin
    eti_new = 1'b0;

    if (payload_byte && !in_value && (payload_left == 16'd1) && (item_index != 3'd7)) begin
      eti_new = 1'b1;
    end

    if (item_header_end) begin
      if ((|value_bytes[29:16]) || (value_bytes[15:0] >= payload_left)) begin
        eti_new = 1'b1;
      end
      if ((item_kind == KindPointer) && (value_bytes < 30'd4)) begin
        eti_new = 1'b1;
      end
      if ((item_kind == KindDeti) && (value_bytes < 30'd110)) begin
        eti_new = 1'b1;
      end
      if ((item_kind == KindStream) && (value_bytes < 30'd3)) begin
        eti_new = 1'b1;
      end
    end

    if (value_byte && (item_kind == KindPointer) && (value_index < 7'd4)) begin
      if (byte_data != ProtocolDeti[{~value_index[1:0], 3'b000} +: 8]) begin
        eti_new = 1'b1;
      end
    end

    if (value_byte && (item_kind == KindDeti)) begin
      case (value_index)
        7'd0: begin
          if (!byte_data[7] || !byte_data[6]) begin
            eti_new = 1'b1;
          end
          if (byte_data[5] && (value_left < 16'd113)) begin
            eti_new = 1'b1;
          end
        end
        7'd1: begin
          if ((byte_data >= 8'd250) || (count_high >= 5'd20)) begin
            eti_new = 1'b1;
          end
        end
        7'd3: begin
          if (byte_data[7:6] != 2'b01) begin
            eti_new = 1'b1;
          end
        end
        7'd13: begin
          if ({frame_ticks[15:0], byte_data} >= TicksPerSecond) begin
            eti_new = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    if (descriptor && ((stream_count == 7'd64) || (data_end > SlotWords))) begin
      eti_new = 1'b1;
    end
  end

  // A word completed by a failing byte is still written, since the slot
  // is abandoned at the end anyway
  assign write_ok = claimed && !af_bad && !eti_bad;

  // Lowest free slot
  always_comb begin
    free_slot   = '0;
    reading_any = 1'b0;
    for (int s = 7; s >= 0; s--) begin
      free[s] = (slot_state[2*s +: 2] == 2'd0);
      if (free[s]) begin
        free_slot = 3'(s);
      end
      if (slot_state[2*s +: 2] == 2'd3) begin
        reading_any = 1'b1;
      end
    end
  end

  assign free_any = |free;

  // Packet end checks
  assign af_fail  = af_bad || (header_pos != HeaderBytes) || (payload_left != 16'd0)
                 || (trailer_count != 2'd2) || (crc != CrcResidue);
  assign eti_fail = eti_bad || !deti_seen;

  // Release time and far horizon from the snapshot taken at the end, the
  // tick sums registered ahead of their carry
  vigor_rel_time_carry u_release_sum (
    .seconds     ({1'b0, frame_seconds}),
    .raw_ticks   (release_raw),
    .sum_seconds (release_sum_seconds),
    .sum_ticks   (release_sum_ticks)
  );

  vigor_rel_time_carry u_horizon_sum (
    .seconds     ({1'b0, local_seconds}),
    .raw_ticks   (horizon_raw),
    .sum_seconds (horizon_sum_seconds),
    .sum_ticks   (horizon_sum_ticks)
  );

  // Duplicate search, one slot a cycle. Each slot's count and time are
  // compared with the frame's for all eight slots at once and registered, so
  // that the scan selects one registered bit instead of 69 slot bits. The
  // frame fields change only while a byte is taken, which stops at the
  // packet's last byte, and a slot's fields change only at this decoder's
  // commit in Decide; so from the first Word1 cycle on, the registered match
  // equals the live comparison through Sums. The slot state is read live.
  for (genvar s = 0; s < 8; s++) begin : g_match
    assign field_match_now[s] = (slot_count[13*s +: 13] == frame_count)
                             && (slot_seconds[32*s +: 32] == frame_seconds)
                             && (slot_ticks[24*s +: 24] == frame_ticks);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_match <= '0;
    end else begin
      field_match <= field_match_now;

      // The registered match equals the live comparison wherever the scan
      // reads it
      if (phase == Sums) begin
        field_match_current : assert (field_match == field_match_now);
      end
    end
  end

  assign same_frame = (slot_state[2*scan_slot +: 2] == 2'd2) && field_match[scan_slot];

  // Packet parse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed       <= 1'b0;
      slot          <= '0;
      crc           <= 16'hFFFF;
      header_pos    <= '0;
      payload_left  <= '0;
      trailer_count <= '0;
      af_bad        <= 1'b0;
      eti_bad       <= 1'b0;
      field         <= '0;
      in_value      <= 1'b0;
      item_index    <= '0;
      item_kind     <= KindOther;
      value_left    <= '0;
      value_index   <= '0;
      deti_seen     <= 1'b0;
      count_high    <= '0;
      frame_count   <= '0;
      frame_seconds <= '0;
      frame_ticks   <= '0;
      stream_count  <= '0;
      data_ptr      <= FirstDataWord;
      fill_addr     <= '0;
      lane          <= '0;
    end else if (take) begin
      crc   <= crc_next;
      field <= item_word[23:0];

      if (first) begin
        claimed       <= free_any;
        slot          <= free_slot;
        trailer_count <= '0;
        eti_bad       <= 1'b0;
        in_value      <= 1'b0;
        item_index    <= '0;
        deti_seen     <= 1'b0;
        stream_count  <= '0;
        data_ptr      <= FirstDataWord;
        lane          <= '0;
      end

      // Header bytes, then payload, then the CRC
      if (header_byte) begin
        header_pos <= header_now + 4'd1;
        af_bad     <= af_bad_now || header_error;
        if (header_now == 4'd5) begin
          payload_left <= (|item_word[31:16]) ? 16'hFFFF : item_word[15:0];
        end
      end else if (payload_byte) begin
        payload_left <= payload_left - 16'd1;
      end else if (trailer_count != 2'd3) begin
        trailer_count <= trailer_count + 2'd1;
      end

      if (eti_new) begin
        eti_bad <= 1'b1;
      end

      // Item header
      if (payload_byte && !in_value) begin
        item_index <= item_index + 3'd1;
        if (item_index == 3'd3) begin
          item_kind <= name_kind;
        end
        if (item_index == 3'd7) begin
          value_left  <= value_bytes[15:0];
          value_index <= '0;
          in_value    <= (value_bytes != 30'd0);
          if (item_kind == KindDeti) begin
            deti_seen <= 1'b1;
          end
        end
      end

      // Item value
      if (value_byte) begin
        value_left <= value_left - 16'd1;
        if (value_index != 7'd127) begin
          value_index <= value_index + 7'd1;
        end
        if (value_left == 16'd1) begin
          in_value <= 1'b0;
        end

        if (item_kind == KindDeti) begin
          case (value_index)
            7'd0: begin
              count_high <= byte_data[4:0];
              fill_addr  <= FirstFicWord;
              lane       <= '0;
            end
            7'd1: begin
              frame_count <= {count_high, 8'd0} - {6'd0, count_high, 2'd0} - {7'd0, count_high, 1'd0}
                           + {5'd0, byte_data};
            end
            7'd7, 7'd8, 7'd9, 7'd10: begin
              frame_seconds <= {frame_seconds[23:0], byte_data};
            end
            7'd11, 7'd12, 7'd13: begin
              frame_ticks <= {frame_ticks[15:0], byte_data};
            end
            default: begin
            end
          endcase
        end

        if (descriptor) begin
          stream_count <= stream_count + 7'd1;
          data_ptr     <= data_end[9:0];
          fill_addr    <= data_ptr;
          lane         <= '0;
        end
      end

      if (lane_write) begin
        lane <= lane + 3'd1;
      end

      if (word_done) begin
        fill_addr <= fill_addr + 10'd1;
        lane      <= '0;
      end
    end
  end

  // Slot word assembly and write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data    <= '0;
      word_addr    <= '0;
      word_pending <= 1'b0;
    end else begin
      if (word_pending && wr_ready) begin
        word_pending <= 1'b0;
      end

      // Lane 0 clears the rest, so a short last word is zero filled and
      // the data never waits for wr_ready
      if (take && lane_write && (lane == 3'd0)) begin
        word_data <= {56'd0, byte_data};
      end else if (take && lane_write) begin
        // Constant lane selects, because Yosys writes a variable one out as
        // a negative part-select offset that Verilator does not honour
        for (int l = 1; l < 8; l++) begin
          if (lane == 3'(l)) begin
            word_data[8*l +: 8] <= byte_data;
          end
        end
      end

      if (take && word_done) begin
        word_addr <= fill_addr;
        if (write_ok) begin
          word_pending <= 1'b1;
        end
      end

      if (take && descriptor) begin
        word_addr <= FirstStream + {3'd0, stream_count};
        if (write_ok) begin
          word_data    <= descriptor_word;
          word_pending <= 1'b1;
        end
      end

      if ((phase == Flush) && !word_pending && !af_fail && !eti_fail && claimed) begin
        word_data    <= {1'b0, stream_count, frame_ticks, frame_seconds};
        word_addr    <= 10'd0;
        word_pending <= 1'b1;
      end

      if ((phase == Word0) && !word_pending) begin
        word_data    <= {51'd0, frame_count};
        word_addr    <= 10'd1;
        word_pending <= 1'b1;
      end
    end
  end

  // Packet end and admission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase              <= Idle;
      claim_valid        <= 1'b0;
      commit_valid       <= 1'b0;
      abandon_valid      <= 1'b0;
      event_af_error     <= 1'b0;
      event_eti_error    <= 1'b0;
      event_late         <= 1'b0;
      event_far          <= 1'b0;
      event_no_slot      <= 1'b0;
      event_duplicate    <= 1'b0;
      event_invalid_time <= 1'b0;
      local_valid        <= 1'b0;
      local_seconds      <= '0;
      local_ticks        <= '0;
      release_raw        <= '0;
      horizon_raw        <= '0;
      release_time       <= '0;
      horizon_time       <= '0;
      duplicate          <= 1'b0;
      scan_slot          <= '0;
    end else begin
      claim_valid        <= 1'b0;
      commit_valid       <= 1'b0;
      abandon_valid      <= 1'b0;
      event_af_error     <= 1'b0;
      event_eti_error    <= 1'b0;
      event_late         <= 1'b0;
      event_far          <= 1'b0;
      event_no_slot      <= 1'b0;
      event_duplicate    <= 1'b0;
      event_invalid_time <= 1'b0;

      case (phase)
        Idle: begin
          if (take) begin
            claim_valid <= free_any;
            if (byte_last) begin
              phase <= Flush;
            end else begin
              phase <= Packet;
            end
          end
        end

        Packet: begin
          if (take && byte_last) begin
            phase <= Flush;
          end
        end

        Flush: begin
          if (!word_pending) begin
            if (af_fail) begin
              event_af_error <= 1'b1;
              abandon_valid  <= claimed;
              phase          <= Idle;
            end else if (eti_fail) begin
              event_eti_error <= 1'b1;
              abandon_valid   <= claimed;
              phase           <= Idle;
            end else if (!claimed) begin
              event_no_slot <= 1'b1;
              phase         <= Idle;
            end else begin
              phase <= Word0;
            end
          end
        end

        Word0: begin
          if (!word_pending) begin
            phase <= Word1;
          end
        end

        // Local time is taken once the slot is written
        Word1: begin
          if (!word_pending) begin
            local_valid   <= time_valid;
            local_seconds <= time_seconds;
            local_ticks   <= time_ticks;
            duplicate     <= 1'b0;
            scan_slot     <= '0;
            phase         <= Sums;
          end
        end

        Sums: begin
          release_raw  <= {1'b0, frame_ticks} + {3'b000, net_delay};
          horizon_raw  <= {1'b0, local_ticks} + {3'b000, FarHorizon};
          release_time <= {release_sum_seconds, release_sum_ticks};
          horizon_time <= {horizon_sum_seconds, horizon_sum_ticks};
          scan_slot    <= scan_slot + 3'd1;
          if (same_frame) begin
            duplicate <= 1'b1;
          end
          if (scan_slot == 3'd7) begin
            phase <= Decide;
          end
        end

        Decide: begin
          phase <= Idle;
          if (!local_valid) begin
            event_invalid_time <= 1'b1;
            abandon_valid      <= 1'b1;
          end else if (duplicate) begin
            event_duplicate <= 1'b1;
            abandon_valid   <= 1'b1;
          end else if (release_time <= {1'b0, local_seconds, local_ticks}) begin
            event_late    <= 1'b1;
            abandon_valid <= 1'b1;
          end else if (release_time > horizon_time) begin
            event_far     <= 1'b1;
            abandon_valid <= 1'b1;
          end else begin
            commit_valid <= 1'b1;
          end
        end

        default: begin
          phase <= Idle;
        end
      endcase
    end
  end

  assign claim_slot     = slot;
  assign wr_valid       = word_pending;
  assign wr_slot        = slot;
  assign wr_word        = word_addr;
  assign wr_data        = word_data;
  assign commit_slot    = slot;
  assign commit_count   = frame_count;
  assign commit_seconds = frame_seconds;
  assign commit_ticks   = frame_ticks;
  assign abandon_slot   = slot;

endmodule
