// ============================================================================
// vigor_config.sv : configuration requests, registers and event counters
// ============================================================================

module vigor_config #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [10:0] fifo_word,
  output logic        fifo_ready,

  output logic        reply_valid,
  output logic [8:0]  reply_word,
  input  logic        reply_ready,
  input  logic        reply_in_reset,

  input  logic [19:0] rx_event_gray,
  input  logic        rx_in_reset,

  input  logic        event_fs_dropped,
  input  logic        event_fs_timeout,
  input  logic        event_rs_uncorrectable,
  input  logic        event_rs_incomplete,
  input  logic        event_af_error,
  input  logic        event_eti_error,
  input  logic        event_frame_late,
  input  logic        event_frame_far,
  input  logic        event_frame_no_slot,
  input  logic        event_frame_duplicate,
  input  logic        event_frame_invalid_time,
  input  logic        event_frames_released,
  input  logic        event_frames_muted,
  input  logic        event_frames_stale,
  input  logic        event_stream_error,
  input  logic        decode_busy,
  input  logic        codeword_event,

  input  logic        time_valid,
  input  logic [31:0] time_seconds,
  input  logic [23:0] time_ticks,
  input  logic        set_pending,
  input  logic [7:0]  latency,
  input  logic [12:0] next_count,
  input  logic        next_valid,
  input  logic [15:0] slot_state,

  output logic        set_valid,
  output logic [31:0] set_seconds,
  output logic [21:0] net_delay,
  output logic        enable
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID              = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL         = 8'h01;
  localparam logic [7:0]  ADDRESS_NET_DELAY       = 8'h02;
  localparam logic [7:0]  ADDRESS_TIME_SET        = 8'h03;
  localparam logic [7:0]  ADDRESS_TIME_STATUS     = 8'h04;
  localparam logic [7:0]  ADDRESS_TIME_SECONDS    = 8'h05;
  localparam logic [7:0]  ADDRESS_TIME_TICKS      = 8'h06;
  localparam logic [7:0]  ADDRESS_RELEASE_LATENCY = 8'h07;
  localparam logic [7:0]  ADDRESS_NEXT_COUNT      = 8'h08;
  localparam logic [7:0]  ADDRESS_SLOT_STATE      = 8'h09;
  localparam logic [7:0]  ADDRESS_DECODE_CYCLES   = 8'h0A;
  localparam logic [7:0]  ADDRESS_CODEWORDS       = 8'h0B;
  localparam logic [7:0]  ADDRESS_COUNTER_FIRST   = 8'h10;
  localparam logic [7:0]  ADDRESS_COUNTER_LAST    = 8'h23;

  localparam int          COUNTERS                = 20;
  localparam int          RX_COUNTERS             = 5;
  localparam logic [31:0] NET_DELAY_MAXIMUM       = 32'd3_145_728;
  localparam logic [31:0] IDENTIFICATION          = {24'h4D4645, 4'h1, 4'(LANES)};

  localparam logic [7:0]  OPCODE_READ             = 8'd1;
  localparam logic [7:0]  OPCODE_WRITE            = 8'd2;

  localparam logic [7:0]  STATUS_DONE             = 8'd0;
  localparam logic [7:0]  STATUS_BAD_OPCODE       = 8'd1;
  localparam logic [7:0]  STATUS_BAD_ADDRESS      = 8'd2;
  localparam logic [7:0]  STATUS_OUT_OF_RANGE     = 8'd3;
  localparam logic [7:0]  STATUS_BAD_LENGTH       = 8'd4;

  typedef enum logic [1:0] {
    REPLY_IDLE,
    REPLY_VALUE,
    REPLY_SEND
  } reply_state_t;

  // Request parser
  logic        word_first;
  logic        word_last;
  logic        word_bad;
  logic [7:0]  word_byte;
  logic        take;
  logic        accept;
  logic        execute;
  logic        in_packet;
  logic [3:0]  byte_count;
  logic [3:0]  byte_index;
  logic [7:0]  request_tag;
  logic [7:0]  request_opcode;
  logic [7:0]  request_address;
  logic [31:0] request_value;
  logic [7:0]  tag_next;
  logic [7:0]  opcode_next;
  logic [7:0]  address_next;
  logic [31:0] value_next;

  // Decode
  logic        address_counter;
  logic        address_known;
  logic        address_writable;
  logic [7:0]  status;
  logic        delay_in_range;
  logic        write_armed;
  logic        write_last;

  // Registers and counters
  logic [31:0] time_set;
  logic [31:0] decode_cycles;
  logic [31:0] codewords;
  logic [15:0] counter      [COUNTERS];
  logic [3:0]  counter_step [COUNTERS];
  logic [16:0] counter_sum  [COUNTERS];

  // Receive event crossing
  logic [19:0] rx_gray_sync;
  logic [19:0] rx_gray_sample;
  logic [19:0] rx_gray_previous;
  logic [3:0]  startup_hold;
  logic        rx_hold;

  // Reply
  reply_state_t reply_state;
  logic [7:0]  reply_tag;
  logic [7:0]  reply_status;
  logic [7:0]  reply_address;
  logic [31:0] reply_value;
  logic [3:0]  reply_index;
  logic        reply_counter;
  logic [4:0]  reply_counter_index;
  logic [31:0] read_data;
  logic [7:0]  reply_byte;

  // ==========================================================================
  // Request parser
  // ==========================================================================

  assign word_first = fifo_word[10];
  assign word_last  = fifo_word[9];
  assign word_bad   = fifo_word[8];
  assign word_byte  = fifo_word[7:0];

  assign fifo_ready = (reply_state == REPLY_IDLE);
  assign take       = fifo_valid & fifo_ready;

  // After any reset the parser is outside a packet, so words up to the next
  // packet start are discarded. A start inside a packet abandons the old one.
  assign accept     = take & (word_first | in_packet);
  assign execute    = accept & word_last & ~word_bad;
  assign byte_index = word_first ? 4'd0 : byte_count;

  // Fields with the current byte merged, missing bytes zero
  always_comb begin
    tag_next     = word_first ? 8'd0  : request_tag;
    opcode_next  = word_first ? 8'd0  : request_opcode;
    address_next = word_first ? 8'd0  : request_address;
    value_next   = word_first ? 32'd0 : request_value;
    case (byte_index)
      4'd2:    tag_next            = word_byte;
      4'd3:    opcode_next         = word_byte;
      4'd4:    address_next        = word_byte;
      4'd5:    value_next[31:24]   = word_byte;
      4'd6:    value_next[23:16]   = word_byte;
      4'd7:    value_next[15:8]    = word_byte;
      4'd8:    value_next[7:0]     = word_byte;
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet       <= 1'b0;
      byte_count      <= '0;
      request_tag     <= '0;
      request_opcode  <= '0;
      request_address <= '0;
      request_value   <= '0;
    end else if (accept) begin
      in_packet       <= ~word_last;
      request_tag     <= tag_next;
      request_opcode  <= opcode_next;
      request_address <= address_next;
      request_value   <= value_next;
      if (byte_index != 4'd15) begin
        byte_count <= byte_index + 1'b1;
      end else begin
        byte_count <= byte_index;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // Only a request ending on its ninth byte is executed, and then every
  // field but the value's last byte is already stored. The decode works on
  // the stored fields to keep the last byte's handshake short.
  assign address_counter  = (request_address >= ADDRESS_COUNTER_FIRST) & (request_address <= ADDRESS_COUNTER_LAST);
  assign address_known    = (request_address <= ADDRESS_CODEWORDS) | address_counter;
  assign address_writable = (request_address == ADDRESS_CONTROL)
                          | (request_address == ADDRESS_NET_DELAY)
                          | (request_address == ADDRESS_TIME_SET)
                          | (request_address == ADDRESS_DECODE_CYCLES)
                          | (request_address == ADDRESS_CODEWORDS)
                          | address_counter;
  assign delay_in_range   = (request_value[31:8] < NET_DELAY_MAXIMUM[31:8])
                          | ((request_value[31:8] == NET_DELAY_MAXIMUM[31:8]) & (word_byte <= NET_DELAY_MAXIMUM[7:0]));

  always_comb begin
    if (word_first || (byte_count != 4'd8)) begin
      status = STATUS_BAD_LENGTH;
    end else if ((request_opcode != OPCODE_READ) && (request_opcode != OPCODE_WRITE)) begin
      status = STATUS_BAD_OPCODE;
    end else if ((request_opcode == OPCODE_READ) && !address_known) begin
      status = STATUS_BAD_ADDRESS;
    end else if ((request_opcode == OPCODE_WRITE) && !address_writable) begin
      status = STATUS_BAD_ADDRESS;
    end else if ((request_opcode == OPCODE_WRITE) && (request_address == ADDRESS_NET_DELAY) && !delay_in_range) begin
      status = STATUS_OUT_OF_RANGE;
    end else begin
      status = STATUS_DONE;
    end
  end

  // Write of a writable address, the range of NET_DELAY checked where it is loaded
  assign write_armed = in_packet & (byte_count == 4'd8) & (request_opcode == OPCODE_WRITE);
  assign write_last  = take & ~word_first & word_last & ~word_bad & write_armed;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b1;
      net_delay <= '0;
      time_set  <= '0;
      set_valid <= 1'b0;
    end else begin
      set_valid <= 1'b0;
      if (write_last) begin
        case (request_address)
          ADDRESS_CONTROL: begin
            enable <= word_byte[0];
          end
          ADDRESS_NET_DELAY: begin
            if (delay_in_range) begin
              net_delay <= {request_value[21:8], word_byte};
            end
          end
          ADDRESS_TIME_SET: begin
            time_set  <= {request_value[31:8], word_byte};
            set_valid <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  assign set_seconds = time_set;

  // ==========================================================================
  // Receive event crossing
  // ==========================================================================

  // Five 4-bit Gray counters of the net domain
  vigor_sync #(
    .WIDTH (20)
  ) u_rx_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_event_gray),
    .q     (rx_gray_sync)
  );

  // The counters take one stage more than rx_in_reset, so their return to
  // zero in a net reset falls inside the hold. The startup hold covers the
  // synchronizer filling after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_gray_sample   <= '0;
      rx_gray_previous <= '0;
      startup_hold     <= '1;
    end else begin
      rx_gray_sample   <= rx_gray_sync;
      rx_gray_previous <= rx_gray_sample;
      startup_hold     <= {startup_hold[2:0], 1'b0};
    end
  end

  assign rx_hold = rx_in_reset | (|startup_hold);

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Count steps
  always_comb begin
    logic [3:0] sample_binary;
    logic [3:0] previous_binary;
    for (int c = 0; c < RX_COUNTERS; c++) begin
      for (int b = 3; b >= 0; b--) begin
        if (b == 3) begin
          sample_binary[b]   = rx_gray_sample[4*c + b];
          previous_binary[b] = rx_gray_previous[4*c + b];
        end else begin
          sample_binary[b]   = sample_binary[b+1] ^ rx_gray_sample[4*c + b];
          previous_binary[b] = previous_binary[b+1] ^ rx_gray_previous[4*c + b];
        end
      end
      counter_step[c] = rx_hold ? 4'd0 : sample_binary - previous_binary;
    end
    counter_step[5]  = {3'd0, event_fs_dropped};
    counter_step[6]  = {3'd0, event_fs_timeout};
    counter_step[7]  = {3'd0, event_rs_uncorrectable};
    counter_step[8]  = {3'd0, event_rs_incomplete};
    counter_step[9]  = {3'd0, event_af_error};
    counter_step[10] = {3'd0, event_eti_error};
    counter_step[11] = {3'd0, event_frame_late};
    counter_step[12] = {3'd0, event_frame_far};
    counter_step[13] = {3'd0, event_frame_no_slot};
    counter_step[14] = {3'd0, event_frame_duplicate};
    counter_step[15] = {3'd0, event_frame_invalid_time};
    counter_step[16] = {3'd0, event_frames_released};
    counter_step[17] = {3'd0, event_frames_muted};
    counter_step[18] = {3'd0, event_frames_stale};
    counter_step[19] = {3'd0, event_stream_error};
  end

  // Saturating 16-bit counters, a write wins over an event in its cycle
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign counter_sum[c] = {1'b0, counter[c]} + {13'd0, counter_step[c]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else if (write_last && (request_address == ADDRESS_COUNTER_FIRST + 8'(c))) begin
        counter[c] <= '0;
      end else if (counter_sum[c][16]) begin
        counter[c] <= '1;
      end else begin
        counter[c] <= counter_sum[c][15:0];
      end
    end
  end

  // Decoder counters, 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_cycles <= '0;
      codewords     <= '0;
    end else begin
      if (write_last && (request_address == ADDRESS_DECODE_CYCLES)) begin
        decode_cycles <= '0;
      end else if (decode_busy && !(&decode_cycles)) begin
        decode_cycles <= decode_cycles + 1'b1;
      end
      if (write_last && (request_address == ADDRESS_CODEWORDS)) begin
        codewords <= '0;
      end else if (codeword_event && !(&codewords)) begin
        codewords <= codewords + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  assign reply_counter       = (reply_address >= ADDRESS_COUNTER_FIRST) & (reply_address <= ADDRESS_COUNTER_LAST);
  assign reply_counter_index = 5'(reply_address - ADDRESS_COUNTER_FIRST);

  always_comb begin
    case (reply_address)
      ADDRESS_ID:              read_data = IDENTIFICATION;
      ADDRESS_CONTROL:         read_data = {31'd0, enable};
      ADDRESS_NET_DELAY:       read_data = {10'd0, net_delay};
      ADDRESS_TIME_SET:        read_data = time_set;
      ADDRESS_TIME_STATUS:     read_data = {30'd0, set_pending, time_valid};
      ADDRESS_TIME_SECONDS:    read_data = time_seconds;
      ADDRESS_TIME_TICKS:      read_data = {8'd0, time_ticks};
      ADDRESS_RELEASE_LATENCY: read_data = {24'd0, latency};
      ADDRESS_NEXT_COUNT:      read_data = {15'd0, next_valid, 3'd0, next_count};
      ADDRESS_SLOT_STATE:      read_data = {16'd0, slot_state};
      ADDRESS_DECODE_CYCLES:   read_data = decode_cycles;
      ADDRESS_CODEWORDS:       read_data = codewords;
      default: begin
        if (reply_counter) begin
          read_data = {16'd0, counter[reply_counter_index]};
        end else begin
          read_data = 32'd0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Reply
  // ==========================================================================

  // The value is read in the cycle after the request, so it shows the
  // register after the write. A reply cut by a reset of the reply FIFO is
  // dropped up to its end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_state   <= REPLY_IDLE;
      reply_tag     <= '0;
      reply_status  <= '0;
      reply_address <= '0;
      reply_value   <= '0;
      reply_index   <= '0;
    end else begin
      case (reply_state)
        REPLY_IDLE: begin
          if (execute) begin
            reply_state   <= REPLY_VALUE;
            reply_tag     <= tag_next;
            reply_status  <= status;
            reply_address <= address_next;
          end
        end
        REPLY_VALUE: begin
          reply_state <= REPLY_SEND;
          reply_value <= read_data;
          reply_index <= '0;
        end
        default: begin
          if (reply_in_reset) begin
            reply_state <= REPLY_IDLE;
          end else if (reply_ready) begin
            reply_index <= reply_index + 1'b1;
            if (reply_index == 4'd8) begin
              reply_state <= REPLY_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    case (reply_index)
      4'd0:    reply_byte = 8'h43;
      4'd1:    reply_byte = 8'h52;
      4'd2:    reply_byte = reply_tag;
      4'd3:    reply_byte = reply_status;
      4'd4:    reply_byte = reply_address;
      4'd5:    reply_byte = reply_value[31:24];
      4'd6:    reply_byte = reply_value[23:16];
      4'd7:    reply_byte = reply_value[15:8];
      default: reply_byte = reply_value[7:0];
    endcase
  end

  assign reply_valid = (reply_state == REPLY_SEND) & ~reply_in_reset;
  assign reply_word  = {reply_index == 4'd8, reply_byte};

endmodule
