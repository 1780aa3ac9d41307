// ============================================================================
// vigor_encoder.sv : FIC and MSC coding of one released or muted frame
// ============================================================================

module vigor_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_valid,
  input  logic        start_muted,
  // Only the frame phase is needed, bits 12:2 are left for the port's width
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] start_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        done,
  output logic        rd_req,
  output logic [9:0]  rd_word,
  input  logic [63:0] rd_data,
  input  logic        rd_rvalid,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_fic,
  output logic [1:0]  out_phase,
  input  logic        table_hold,
  output logic        table_valid,
  output logic [5:0]  table_id,
  output logic        table_used,
  output logic [9:0]  table_sad,
  output logic [9:0]  table_size,
  output logic        event_stream_error
);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_HEADER,
    ST_DESC_READ,
    ST_DESC_WAIT,
    ST_DESC_DIVIDE,
    ST_DESC_CHECK,
    ST_DESC_SCAN,
    ST_DESC_WRITE,
    ST_DESC_INSERT,
    ST_FIC_START,
    ST_FIC,
    ST_NEXT,
    ST_FILL,
    ST_SUB_START,
    ST_SUB
  } state_t;

  // Output frame and slot layout
  localparam logic [10:0] FIC_WORDS      = 11'd72;
  localparam logic [10:0] FRAME_WORDS    = 11'd1800;
  localparam logic [9:0]  FIC_FIRST_WORD = 10'd2;
  localparam logic [9:0]  DESC_FIRST     = 10'd14;
  localparam logic [13:0] CIF_UNITS      = 14'd864;

  state_t      state;
  logic        muted;
  logic [1:0]  phase;
  logic [10:0] word_index;
  logic [10:0] target;

  // Descriptor under check
  logic [6:0]  stream_count;
  logic [6:0]  stream_index;
  logic [5:0]  desc_scid;
  logic [9:0]  desc_sad;
  logic [5:0]  desc_tpl;
  logic [4:0]  desc_length;
  logic [9:0]  desc_first;
  logic [1:0]  div_remainder;
  logic [9:0]  div_bits;
  logic [3:0]  div_count;
  logic [2:0]  div_partial;
  logic        div_subtract;
  logic [9:0]  div_bits_next;
  logic [1:0]  div_remainder_next;
  logic        divide_last;
  logic        sub_starting;
  logic        desc_legal;
  logic        desc_format_ok;
  logic        desc_legal_now;
  logic [13:0] desc_end;
  logic [13:0] new_end;
  logic        conflict;
  logic [6:0]  header_count;

  // Table and its revolutions
  logic        table_clear;
  logic        head_valid;
  logic [9:0]  head_sad;
  logic        head_option_b;
  logic [1:0]  head_level;
  logic [7:0]  head_n;
  logic [9:0]  head_first;
  logic        scan_start_load;
  logic        scan_start_insert;
  logic        scan_start_search;
  logic [1:0]  scan_mode;
  logic        scan_issue;
  logic [5:0]  scan_index;
  logic        table_insert;
  logic        stage_active;
  logic        stage_valid;
  logic [9:0]  stage_start;
  logic [13:0] stage_end;
  logic [5:0]  stage_index;
  logic        scan_busy;
  logic        threshold_valid;
  logic [9:0]  threshold;
  logic        best_valid;
  logic [9:0]  best_sad;
  logic        best_option_b;
  logic [1:0]  best_level;
  logic [7:0]  best_n;
  logic [9:0]  best_first;
  logic        candidate;

  // Profile decoder, shared by the check, the load scan and the start
  logic        profile_option_b;
  logic [1:0]  profile_level;
  logic [7:0]  profile_n;
  logic [10:0] profile_l1;
  logic [4:0]  profile_pi1;
  logic [9:0]  profile_l2;
  logic [4:0]  profile_pi2;
  logic [12:0] profile_size;

  // Codeword engine
  logic        codeword_start;
  logic        codeword_fic;
  logic [9:0]  codeword_first;
  logic [10:0] codeword_l1;
  logic [4:0]  codeword_pi1;
  logic [9:0]  codeword_l2;
  logic [4:0]  codeword_pi2;
  logic        codeword_done;
  logic        fetch_req;
  logic [9:0]  fetch_word;
  logic        coded_valid;
  logic [31:0] coded_data;
  logic        coded_take;
  logic        fill_take;
  logic        out_free;
  logic        desc_req;

  assign busy = (state != ST_IDLE);

  // Frame control
  assign header_count = (rd_data[62:56] > 7'd64) ? 7'd64 : rd_data[62:56];
  assign table_clear  = (state == ST_IDLE) && start_valid && !start_muted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      muted        <= 1'b0;
      phase        <= '0;
      stream_count <= '0;
      stream_index <= '0;
      target       <= '0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start_valid) begin
            muted <= start_muted;
            phase <= start_count[1:0];
            if (start_muted) begin
              state <= ST_FIC_START;
            end else if (rd_rvalid && header_count == 7'd0) begin
              state <= ST_FIC_START;
            end else if (rd_rvalid) begin
              stream_count <= header_count;
              stream_index <= '0;
              state        <= ST_DESC_READ;
            end else begin
              state <= ST_HEADER;
            end
          end
        end
        ST_HEADER: begin
          if (rd_rvalid) begin
            stream_count <= header_count;
            stream_index <= '0;
            if (header_count == 7'd0) begin
              state <= ST_FIC_START;
            end else begin
              state <= ST_DESC_READ;
            end
          end
        end
        ST_DESC_READ: begin
          state <= ST_DESC_WAIT;
        end
        ST_DESC_WAIT: begin
          if (rd_rvalid) begin
            state <= ST_DESC_DIVIDE;
          end
        end
        ST_DESC_DIVIDE: begin
          if (div_count == 4'd9) begin
            state <= ST_DESC_CHECK;
          end
        end
        ST_DESC_CHECK: begin
          if (desc_legal) begin
            state <= ST_DESC_SCAN;
          end else begin
            state <= ST_DESC_WRITE;
          end
        end
        ST_DESC_SCAN: begin
          if (!scan_busy) begin
            state <= ST_DESC_WRITE;
          end
        end
        ST_DESC_WRITE,
        ST_DESC_INSERT: begin
          if (scan_start_insert) begin
            state <= ST_DESC_INSERT;
          end else if (!scan_busy) begin
            stream_index <= stream_index + 7'd1;
            if (stream_index + 7'd1 == stream_count) begin
              state <= ST_FIC_START;
            end else begin
              state <= ST_DESC_READ;
            end
          end
        end
        ST_FIC_START: begin
          if (!table_hold) begin
            state <= ST_FIC;
          end
        end
        ST_FIC,
        ST_SUB: begin
          if (codeword_done) begin
            state <= ST_NEXT;
          end
        end
        ST_NEXT: begin
          if (!scan_busy) begin
            state <= ST_FILL;
            if (best_valid) begin
              target <= FIC_WORDS + {best_sad, 1'b0};
            end else begin
              target <= FRAME_WORDS;
            end
          end
        end
        ST_FILL: begin
          if (word_index >= target && best_valid) begin
            state <= ST_SUB_START;
          end else if (word_index >= target) begin
            state <= ST_IDLE;
            done  <= 1'b1;
          end
        end
        ST_SUB_START: begin
          state <= ST_SUB;
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Descriptor capture and division of the length by three
  assign div_partial        = {div_remainder, div_bits[9]};
  assign div_subtract       = (div_partial >= 3'd3);
  assign div_bits_next      = {div_bits[8:0], div_subtract};
  assign div_remainder_next = div_subtract ? div_partial[1:0] - 2'd3 : div_partial[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_scid     <= '0;
      desc_sad      <= '0;
      desc_tpl      <= '0;
      desc_length   <= '0;
      desc_first    <= '0;
      div_remainder <= '0;
      div_bits      <= '0;
      div_count     <= '0;
    end else if (state == ST_DESC_WAIT && rd_rvalid) begin
      desc_scid     <= rd_data[5:0];
      desc_sad      <= rd_data[15:6];
      desc_tpl      <= rd_data[21:16];
      desc_length   <= rd_data[26:22];
      desc_first    <= rd_data[44:35];
      div_remainder <= '0;
      div_count     <= '0;
      if (rd_data[18]) begin
        div_bits <= {2'd0, rd_data[34:27]};
      end else begin
        div_bits <= rd_data[34:25];
      end
    end else if (state == ST_DESC_DIVIDE) begin
      div_count <= div_count + 4'd1;
      div_bits      <= div_bits_next;
      div_remainder <= div_remainder_next;
    end
  end

  // EEP only, option A or B, a whole number of units, and 1 to 255 of them.
  // The check runs in the last division step on the quotient being formed,
  // so that the check state starts from registered results.
  assign desc_format_ok = desc_tpl[5] && (desc_tpl[4:3] == 2'd0)
                        && (desc_tpl[2] ? (desc_length[4:0] == 5'd0) : (desc_length[2:0] == 3'd0))
                        && (div_remainder_next == 2'd0) && (div_bits_next != 10'd0)
                        && (div_bits_next[9:8] == 2'd0);
  assign desc_end       = {4'd0, desc_sad} + {1'd0, profile_size};

  assign desc_legal_now = desc_format_ok && (desc_end <= CIF_UNITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_last  <= 1'b0;
      sub_starting <= 1'b0;
      desc_legal   <= 1'b0;
      new_end      <= '0;
    end else begin
      divide_last  <= (state == ST_DESC_DIVIDE) && (div_count == 4'd8);
      sub_starting <= (state == ST_FILL) && (word_index >= target) && best_valid;
      if (divide_last) begin
        desc_legal <= desc_legal_now;
        new_end    <= desc_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_stream_error <= 1'b0;
    end else begin
      event_stream_error <= (state == ST_DESC_WRITE) && !(desc_legal && !conflict);
    end
  end

  vigor_subchannel_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (table_clear),
    .rotate        (scan_issue),
    .insert        (table_insert),
    .wr_sad        (desc_sad),
    .wr_option_b   (desc_tpl[2]),
    .wr_level      (desc_tpl[1:0]),
    .wr_n          (div_bits[7:0]),
    .wr_first      (desc_first),
    .head_valid    (head_valid),
    .head_sad      (head_sad),
    .head_option_b (head_option_b),
    .head_level    (head_level),
    .head_n        (head_n),
    .head_first    (head_first)
  );

  // Table revolutions of 64 steps, the head holding entry scan_index. The
  // load pass looks for an overlap or a repeated SubChId, the insert pass
  // writes an accepted stream, and the search finds the valid entry with the
  // lowest SAD above the threshold.
  localparam logic [1:0] SCAN_LOAD   = 2'd0;
  localparam logic [1:0] SCAN_INSERT = 2'd1;
  localparam logic [1:0] SCAN_SEARCH = 2'd2;

  assign scan_start_load   = (state == ST_DESC_CHECK) && desc_legal;
  assign scan_start_insert = (state == ST_DESC_WRITE) && desc_legal && !conflict;
  assign scan_start_search = (state == ST_FIC_START && !table_hold) || (state == ST_SUB_START);
  assign scan_busy         = scan_issue || stage_active;
  assign table_insert      = scan_issue && (scan_mode == SCAN_INSERT) && (scan_index == desc_scid);
  assign candidate         = head_valid && (!threshold_valid || head_sad > threshold)
                           && (!best_valid || head_sad < best_sad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_mode    <= SCAN_LOAD;
      scan_issue   <= 1'b0;
      scan_index   <= '0;
      stage_active <= 1'b0;
      stage_valid  <= 1'b0;
      stage_start  <= '0;
      stage_end    <= '0;
      stage_index  <= '0;
      conflict     <= 1'b0;
    end else begin
      stage_active <= scan_issue && (scan_mode == SCAN_LOAD);
      stage_valid  <= head_valid;
      stage_start  <= head_sad;
      stage_end    <= {4'd0, head_sad} + {1'd0, profile_size};
      stage_index  <= scan_index;
      if (scan_start_load || scan_start_insert || scan_start_search) begin
        scan_issue <= 1'b1;
        scan_index <= '0;
        if (scan_start_load) begin
          scan_mode <= SCAN_LOAD;
        end else if (scan_start_insert) begin
          scan_mode <= SCAN_INSERT;
        end else begin
          scan_mode <= SCAN_SEARCH;
        end
      end else if (scan_issue) begin
        scan_index <= scan_index + 6'd1;
        if (scan_index == 6'd63) begin
          scan_issue <= 1'b0;
        end
      end
      if (scan_start_load) begin
        conflict <= 1'b0;
      end else if (stage_active && stage_valid) begin
        if (stage_index == desc_scid || ({4'd0, stage_start} < new_end && {4'd0, desc_sad} < stage_end)) begin
          conflict <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_valid <= 1'b0;
      threshold       <= '0;
      best_valid      <= 1'b0;
      best_sad        <= '0;
      best_option_b   <= 1'b0;
      best_level      <= '0;
      best_n          <= '0;
      best_first      <= '0;
    end else if (scan_start_search) begin
      threshold_valid <= (state == ST_SUB_START);
      threshold       <= best_sad;
      best_valid      <= 1'b0;
    end else if (scan_issue && scan_mode == SCAN_SEARCH && candidate) begin
      best_valid    <= 1'b1;
      best_sad      <= head_sad;
      best_option_b <= head_option_b;
      best_level    <= head_level;
      best_n        <= head_n;
      best_first    <= head_first;
    end
  end

  // The first search of a frame shows the whole table to the interleaver.
  // The profile then decodes the head entry, which gives its size.
  assign table_valid = scan_issue && (scan_mode == SCAN_SEARCH) && !threshold_valid;
  assign table_id    = scan_index;
  assign table_used  = head_valid;
  assign table_sad   = head_sad;
  assign table_size  = profile_size[9:0];

  always_comb begin
    if (divide_last) begin
      profile_option_b = desc_tpl[2];
      profile_level    = desc_tpl[1:0];
      profile_n        = div_bits_next[7:0];
    end else if (sub_starting) begin
      profile_option_b = best_option_b;
      profile_level    = best_level;
      profile_n        = best_n;
    end else begin
      profile_option_b = head_option_b;
      profile_level    = head_level;
      profile_n        = head_n;
    end
  end

  vigor_enc_profile u_profile (
    .option_b (profile_option_b),
    .level    (profile_level),
    .n        (profile_n),
    .l1       (profile_l1),
    .pi1      (profile_pi1),
    .l2       (profile_l2),
    .pi2      (profile_pi2),
    .size     (profile_size)
  );

  // Codeword engine, FIC as 21 blocks of PI_16 and 3 of PI_15
  assign codeword_start = (state == ST_FIC_START && !table_hold) || (state == ST_SUB_START);
  assign codeword_fic   = (state == ST_FIC_START);
  assign codeword_first = codeword_fic ? FIC_FIRST_WORD : best_first;
  assign codeword_l1    = codeword_fic ? 11'd21 : profile_l1;
  assign codeword_pi1   = codeword_fic ? 5'd16 : profile_pi1;
  assign codeword_l2    = codeword_fic ? 10'd3 : profile_l2;
  assign codeword_pi2   = codeword_fic ? 5'd15 : profile_pi2;

  vigor_enc_codeword u_codeword (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (codeword_start),
    .source_zero (muted && !codeword_fic),
    .source_fib  (muted && codeword_fic),
    .first_word  (codeword_first),
    .l1          (codeword_l1),
    .pi1         (codeword_pi1),
    .l2          (codeword_l2),
    .pi2         (codeword_pi2),
    .done        (codeword_done),
    .fetch_req   (fetch_req),
    .fetch_word  (fetch_word),
    .rd_data     (rd_data),
    .rd_rvalid   (rd_rvalid),
    .word_valid  (coded_valid),
    .word_data   (coded_data),
    .word_take   (coded_take)
  );

  // Slot reads
  assign desc_req = (state == ST_DESC_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req  <= 1'b0;
      rd_word <= '0;
    end else begin
      rd_req <= desc_req || fetch_req;
      if (desc_req) begin
        rd_word <= DESC_FIRST + {3'd0, stream_index};
      end else if (fetch_req) begin
        rd_word <= fetch_word;
      end
    end
  end

  // Output words, coded or zero fill
  assign out_free   = !out_valid || out_ready;
  assign coded_take = (state == ST_FIC || state == ST_SUB) && coded_valid && out_free;
  assign fill_take  = (state == ST_FILL) && (word_index < target) && out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      out_valid  <= 1'b0;
      out_data   <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_fic    <= 1'b0;
      out_phase  <= '0;
    end else begin
      if (state == ST_IDLE) begin
        word_index <= '0;
      end else if (coded_take || fill_take) begin
        word_index <= word_index + 11'd1;
      end
      if (coded_take || fill_take) begin
        out_valid <= 1'b1;
        out_data  <= fill_take ? 32'd0 : coded_data;
        out_first <= (word_index == 11'd0);
        out_last  <= (word_index == FRAME_WORDS - 11'd1);
        out_fic   <= (word_index < FIC_WORDS);
        out_phase <= phase;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
