// ============================================================================
// vigor_time_interleaver.sv : sub-channel time interleaving in TI0 to TI3
// ============================================================================

module vigor_time_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        table_valid,
  input  logic [5:0]  table_id,
  input  logic        table_used,
  input  logic [9:0]  table_sad,
  input  logic [9:0]  table_size,
  output logic        busy,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_fic,
  input  logic [1:0]  in_phase,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic        out_fic,
  output logic [1:0]  out_phase
);

  // ==========================================================================
  // Memory map
  // ==========================================================================
  // Ring of class k: d(k) + 1 frames of 54 words, d(k) the 4-bit reversal of
  // k. TI0 holds classes 15, 7, 8, TI1 1, 14, 6, 9, TI2 2, 13, 5, 10 and TI3
  // 3, 12, 4, 11. Owner map in TI0 at 1,792, records in the top 128 words of
  // each macro.
  function automatic logic [12:0] ring_base(input logic [3:0] k);
    case (k)
      4'd1:    return 13'd2048;
      4'd2:    return 13'd4096;
      4'd3:    return 13'd6144;
      4'd4:    return 13'd7062;
      4'd5:    return 13'd5014;
      4'd6:    return 13'd2966;
      4'd7:    return 13'd864;
      4'd8:    return 13'd1674;
      4'd9:    return 13'd3344;
      4'd10:   return 13'd5608;
      4'd11:   return 13'd7224;
      4'd12:   return 13'd6846;
      4'd13:   return 13'd4366;
      4'd14:   return 13'd2534;
      default: return 13'd0;
    endcase
  endfunction

  function automatic logic [3:0] ring_delay(input logic [3:0] k);
    return {k[0], k[1], k[2], k[3]};
  endfunction

  localparam logic [9:0] WORDS_PER_FRAME = 10'd54;
  localparam logic [5:0] LAST_BLOCK      = 6'd53;
  localparam logic [5:0] END_BLOCK       = 6'd54;
  localparam logic [6:0] OWNER_LAST      = 7'd107;

  function automatic logic [9:0] ring_last(input logic [3:0] k);
    return ({6'd0, ring_delay(k)} + 10'd1) * WORDS_PER_FRAME - 10'd1;
  endfunction

  function automatic logic [1:0] ring_macro(input logic [3:0] k);
    return 2'(ring_base(k) >> 11);
  endfunction

  function automatic logic [12:0] owner_address(input logic [6:0] word);
    return {6'b001110, word};
  endfunction

  function automatic logic [12:0] record_address(input logic [3:0] frame, input logic [4:0] word);
    return {frame[3:2], 4'b1111, frame[1:0], word};
  endfunction

  // j < x for j = 0 to 15
  function automatic logic [15:0] below(input logic [4:0] x);
    logic [15:0] mask;
    for (int j = 0; j < 16; j++) begin
      mask[j] = (5'(j) < x);
    end
    return mask;
  endfunction

  // Nibble j of a ring word is CU j of its block, bits 63 - 4j to 60 - 4j
  function automatic logic [63:0] nibble_bits(input logic [15:0] mask);
    logic [63:0] bits;
    for (int j = 0; j < 16; j++) begin
      bits[63-4*j -: 4] = {4{mask[j]}};
    end
    return bits;
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================
  typedef enum logic [3:0] {
    E_CLEAR,
    E_IDLE,
    E_BUILD_READ,
    E_BUILD_WAIT,
    E_BUILD_WRITE,
    E_FETCH,
    E_CLASS_FIRST,
    E_CLASS_RUN,
    E_RECORD_WAIT,
    E_END_ROTATE,
    E_STREAM
  } engine_state_t;

  localparam logic [1:0] TAG_SOURCE = 2'd0;
  localparam logic [1:0] TAG_RECORD = 2'd1;
  localparam logic [1:0] TAG_OWNER  = 2'd2;
  localparam logic [1:0] TAG_BUILD  = 2'd3;

  localparam logic [1:0] WDATA_CLASS  = 2'd0;
  localparam logic [1:0] WDATA_RECORD = 2'd1;
  localparam logic [1:0] WDATA_OWNER  = 2'd2;

  // Stream side
  logic        out_free;
  logic        ring_ready;
  logic        take;
  logic        take_cif;
  logic [4:0]  block_word;
  logic [3:0]  frames_seen;
  logic [3:0]  frame_index;
  logic [15:1] history_valid;
  logic [31:0] cif_word;
  logic [63:0] class_bits [16];
  logic [15:1] class_clk;
  logic [15:1] class_load;

  // Engine
  engine_state_t state;
  logic [5:0]  block;
  logic [3:0]  engine_class;
  logic [3:0]  class_next;
  logic [4:0]  run_start;
  logic        low_done;
  logic        record_ready;
  logic        owner_wait;
  logic        fetch_high;
  logic [6:0]  work_word;
  logic        work_started;
  logic [4:0]  build_index;
  logic        build_half;
  logic [12:0] read_base;

  // Pointer and record rings, head at 1
  logic [9:0]  pointer [16];
  logic [10:0] shift [16];
  logic [9:0]  limit [16];
  logic [15:1] pointer_clk;
  logic [15:1] record_clk;
  logic        rotate;
  logic        head_step;
  logic        record_load;
  logic [12:0] base_q;
  logic [9:0]  last_q;
  logic [9:0]  head_next;
  logic [12:0] write_address;
  logic [9:0]  written;
  logic [9:0]  frame_slot;
  logic [9:0]  read_slot;

  // Runs of the block
  logic [6:0]  owner [16];
  logic [6:0]  owner_before;
  logic [1:0]  owner_clk;
  logic [6:0]  run_owner;
  logic [15:1] boundary;
  logic [4:0]  run_end;
  logic        run_new;
  logic        run_last;
  logic [11:0] limit_rel;
  logic [4:0]  limit_cus;
  logic [4:0]  valid_end;
  logic [4:0]  split;
  logic [4:0]  low_end;
  logic [4:0]  high_start;
  logic        low_any;
  logic        high_any;
  logic [3:0]  rotate_cus;
  logic [12:0] source_address;
  logic [3:0]  record_frame;

  // Record table and owner map writes
  logic [31:0] table_record;
  logic        building;
  logic [1:0]  data_macro;
  logic [20:0] data_record;
  logic [5:0]  build_id;
  logic [6:0]  build_first;
  logic [6:0]  build_last;
  logic [9:0]  build_end;
  logic [6:0]  build_word;
  logic [7:0]  build_lanes;

  // Requests
  logic        issue_read;
  logic        issue_write;
  logic [12:0] issue_address;
  logic [7:0]  issue_bmask;
  logic [1:0]  issue_wdata;
  logic        issue_tag;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_from;
  logic [4:0]  issue_to;
  logic [3:0]  issue_rotate;
  logic        issue_last;
  logic [7:0]  owner_byte;

  // Macro ports
  logic [3:0]  mem_req;
  logic        mem_we;
  logic [10:0] mem_addr;
  logic [7:0]  mem_bmask;
  logic [63:0] mem_wdata;
  logic        wdata_clk;
  logic [63:0] mem_rdata [4];
  // Reads return on a fixed schedule, so the tags stand in for rvalid
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  mem_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Returns, three cycles behind the issue
  logic [2:0]  tag_valid;
  logic [1:0]  tag_kind [3];
  logic [3:0]  tag_class [3];
  logic [3:0]  tag_from [3];
  logic [4:0]  tag_to [3];
  logic [3:0]  tag_rotate [3];
  logic        tag_last [3];
  logic        return_source;
  logic        return_record;
  logic        return_owner;
  logic        return_build;
  logic [63:0] return_data;
  logic [63:0] rotated;
  logic [63:0] merged;
  logic [63:0] cu_mask;
  logic [63:0] assembly;
  logic        assembly_clk;
  logic        load_pending;
  logic [3:0]  load_class;
  logic        source_pending;
  logic [10:0] record_shift;
  logic [9:0]  record_limit;
  logic [10:0] record_end;
  logic [9:0]  run_cu;
  logic [3:0]  class_after;

  assign busy = (state != E_IDLE);

  // ==========================================================================
  // Stream side
  // ==========================================================================
  assign out_free   = !out_valid || out_ready;
  assign ring_ready = (state == E_STREAM) && !source_pending;
  assign in_ready   = out_free && (in_fic || ring_ready);
  assign take       = in_valid && in_ready;
  assign take_cif   = take && !in_fic;

  // Block and frame counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_word  <= '0;
      frames_seen <= '0;
      frame_index <= '0;
    end else if (take_cif) begin
      block_word <= block_word + 5'd1;
      if (in_last) begin
        frame_index <= frame_index + 4'd1;
        if (frames_seen != 4'd15) begin
          frames_seen <= frames_seen + 4'd1;
        end
      end
    end
  end

  for (genvar k = 1; k < 16; k++) begin : g_history
    assign history_valid[k] = (frames_seen >= ring_delay(4'(k)));
  end

  // Output word. Word bit 31 - t holds class t mod 16, from the first (t < 16)
  // or second (t >= 16) bit of this word's share of the class ring word.
  always_comb begin
    cif_word[31] = in_data[31];
    cif_word[15] = in_data[15];
    for (int k = 1; k < 16; k++) begin
      cif_word[31-k] = class_bits[k][63];
      cif_word[15-k] = class_bits[k][62];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_fic   <= 1'b0;
      out_phase <= '0;
    end else if (take) begin
      out_valid <= 1'b1;
      out_data  <= in_fic ? in_data : cif_word;
      out_first <= in_first;
      out_last  <= in_last;
      out_fic   <= in_fic;
      out_phase <= in_phase;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // Class registers
  assign class_bits[0] = '0;

  for (genvar k = 1; k < 16; k++) begin : g_class
    logic [63:0] bits_q;

    assign class_bits[k] = bits_q;
    assign class_load[k] = load_pending && (load_class == 4'(k));

    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_cif || class_load[k]),
      .scan_en (scan_en),
      .gclk    (class_clk[k])
    );

    always_ff @(posedge class_clk[k]) begin
      if (class_load[k]) begin
        bits_q <= assembly;
      end else begin
        bits_q <= {bits_q[61:0], in_data[31-k], in_data[15-k]};
      end
    end
  end

  // ==========================================================================
  // Runs of the block
  // ==========================================================================
  // The block splits into runs of CUs with one owner byte. A run starts a
  // sub-channel when its owner is valid and differs from the CU before it.
  for (genvar j = 1; j < 16; j++) begin : g_boundary
    assign boundary[j] = (owner[j] != owner[j-1]);
  end

  always_comb begin
    run_end = 5'd16;
    for (int j = 15; j >= 1; j--) begin
      if (boundary[j] && 5'(j) > run_start) begin
        run_end = 5'(j);
      end
    end
  end

  assign run_owner = owner[run_start[3:0]];
  assign run_new   = run_owner[6] && ((run_start != 5'd0) || (owner[0] != owner_before));
  assign run_last  = (run_end == 5'd16);
  assign run_cu    = {block, run_start[3:0]};

  // CUs below the class's limit, then the two source words of the shift
  // D = 16q + r: word b + q for CUs j < 16 - r, word b + q + 1 for the rest
  assign limit_rel  = {2'b0, limit[1]} - {2'b0, block, 4'd0};
  assign limit_cus  = limit_rel[11] ? 5'd0 : (limit_rel > 12'd16) ? 5'd16 : limit_rel[4:0];
  assign rotate_cus = shift[1][3:0];
  assign valid_end  = !run_owner[6] ? 5'd0 : (limit_cus < run_end) ? limit_cus : run_end;
  assign split      = 5'd16 - {1'b0, rotate_cus};
  assign low_end    = (valid_end < split) ? valid_end : split;
  assign high_start = (run_start > split) ? run_start : split;
  assign low_any    = (low_end > run_start);
  assign high_any   = (valid_end > high_start);

  assign record_frame = frame_index - ring_delay(engine_class);

  // ==========================================================================
  // Ring access engine
  // ==========================================================================
  // The head pointer loop (compare with the ring end, select zero or pointer
  // + 1) is kept register to register. The read slot is taken from the head
  // into read_base in the class's first cycle, outside that loop.
  assign class_next    = engine_class + 4'd1;
  assign head_next     = (pointer[1] == last_q) ? 10'd0 : pointer[1] + 10'd1;
  assign write_address = base_q + {3'd0, pointer[1]};

  // Slot of frame R - d(k), the one after the slot being written
  assign written    = (block == 6'd0) ? 10'd0 : {4'd0, block} - 10'd1;
  assign frame_slot = pointer[1] - written;
  assign read_slot  = (frame_slot + WORDS_PER_FRAME > last_q) ? 10'd0 : frame_slot + WORDS_PER_FRAME;

  assign source_address = read_base + {7'd0, block} + {{6{shift[1][10]}}, shift[1][10:4]}
                        + {12'd0, low_done || !low_any};

  // Owner map from the frame's records, one write per owner word
  assign build_id     = {build_index, build_half};
  assign build_end    = data_record[9:0] + data_record[19:10] - 10'd1;
  assign build_first  = data_record[9:3];
  assign build_last   = build_end[9:3];
  assign build_word   = work_started ? work_word : build_first;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      build_lanes[lane] = ((build_word != build_first) || (3'(lane) >= data_record[2:0]))
                       && ((build_word != build_last) || (3'(lane) <= build_end[2:0]));
    end
  end

  assign table_record = table_used ? {11'd0, 1'b1, table_size, table_sad} : 32'd0;

  // Issue decisions
  always_comb begin
    issue_read    = 1'b0;
    issue_write   = 1'b0;
    issue_address = write_address;
    issue_bmask   = 8'hFF;
    issue_wdata   = WDATA_CLASS;
    issue_tag     = 1'b0;
    issue_kind    = TAG_SOURCE;
    issue_from    = '0;
    issue_to      = '0;
    issue_rotate  = rotate_cus;
    issue_last    = 1'b0;
    head_step     = 1'b0;
    rotate        = 1'b0;
    case (state)
      E_CLEAR: begin
        issue_write   = 1'b1;
        issue_address = owner_address(work_word);
        issue_wdata   = WDATA_OWNER;
      end
      E_IDLE: begin
        if (table_valid) begin
          issue_write   = 1'b1;
          issue_address = record_address(frame_index, table_id[5:1]);
          issue_bmask   = table_id[0] ? 8'hF0 : 8'h0F;
          issue_wdata   = WDATA_RECORD;
        end
      end
      E_BUILD_READ: begin
        issue_read    = 1'b1;
        issue_address = record_address(frame_index, build_index);
        issue_tag     = 1'b1;
        issue_kind    = TAG_BUILD;
      end
      E_BUILD_WRITE: begin
        if (data_record[20]) begin
          issue_write   = 1'b1;
          issue_address = owner_address(build_word);
          issue_bmask   = build_lanes;
          issue_wdata   = WDATA_OWNER;
        end
      end
      E_FETCH: begin
        issue_read    = 1'b1;
        issue_address = owner_address({block, fetch_high});
        issue_tag     = 1'b1;
        issue_kind    = TAG_OWNER;
        issue_rotate  = {3'd0, fetch_high};
      end
      E_CLASS_FIRST: begin
        if (block != 6'd0) begin
          issue_write = 1'b1;
          head_step   = 1'b1;
        end
      end
      E_CLASS_RUN: begin
        if (!owner_wait && !history_valid[engine_class]) begin
          issue_tag  = 1'b1;
          issue_last = 1'b1;
          rotate     = 1'b1;
        end else if (!owner_wait && run_new && !record_ready) begin
          issue_read    = 1'b1;
          issue_address = record_address(record_frame, run_owner[5:1]);
          issue_tag     = 1'b1;
          issue_kind    = TAG_RECORD;
        end else if (!owner_wait && low_any && !low_done) begin
          issue_read    = 1'b1;
          issue_address = source_address;
          issue_tag     = 1'b1;
          issue_from    = run_start[3:0];
          issue_to      = low_end;
          issue_last    = run_last && !high_any;
          rotate        = issue_last;
        end else if (!owner_wait) begin
          issue_read    = high_any;
          issue_address = source_address;
          issue_tag     = high_any || run_last;
          issue_from    = high_start[3:0];
          issue_to      = high_any ? valid_end : 5'd0;
          issue_last    = run_last;
          rotate        = run_last;
        end
      end
      E_END_ROTATE: begin
        rotate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Engine state
  assign class_after = (engine_class == 4'd15) ? 4'd1 : class_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= E_CLEAR;
      block        <= '0;
      engine_class <= 4'd1;
      base_q       <= ring_base(4'd1);
      last_q       <= ring_last(4'd1);
      read_base    <= '0;
      run_start    <= '0;
      low_done     <= 1'b0;
      record_ready <= 1'b0;
      owner_wait   <= 1'b0;
      fetch_high   <= 1'b0;
      work_word    <= '0;
      work_started <= 1'b0;
      build_index  <= '0;
      build_half   <= 1'b0;
    end else begin
      if (rotate) begin
        engine_class <= class_after;
        base_q       <= ring_base(class_after);
        last_q       <= ring_last(class_after);
      end

      if (state == E_FETCH && !fetch_high) begin
        owner_wait <= 1'b1;
      end else if (return_owner && tag_rotate[2][0]) begin
        owner_wait <= 1'b0;
      end

      case (state)
        E_CLEAR: begin
          work_word <= work_word + 7'd1;
          if (work_word == OWNER_LAST) begin
            work_word <= '0;
            state     <= E_IDLE;
          end
        end
        E_IDLE: begin
          if (table_valid && table_id == 6'd63) begin
            build_index <= '0;
            build_half  <= 1'b0;
            state       <= E_BUILD_READ;
          end
        end
        E_BUILD_READ: begin
          state <= E_BUILD_WAIT;
        end
        E_BUILD_WAIT: begin
          if (return_build) begin
            work_started <= 1'b0;
            state        <= E_BUILD_WRITE;
          end
        end
        E_BUILD_WRITE: begin
          if (data_record[20] && build_word != build_last) begin
            work_word    <= build_word + 7'd1;
            work_started <= 1'b1;
          end else begin
            work_started <= 1'b0;
            build_half   <= !build_half;
            if (build_half) begin
              build_index <= build_index + 5'd1;
              if (build_index == 5'd31) begin
                state <= E_FETCH;
              end else begin
                state <= E_BUILD_READ;
              end
            end
          end
        end
        E_FETCH: begin
          fetch_high <= !fetch_high;
          if (fetch_high && block == 6'd0) begin
            state <= E_CLASS_FIRST;
          end else if (fetch_high) begin
            state <= E_STREAM;
          end
        end
        E_CLASS_FIRST: begin
          read_base    <= base_q + {3'd0, read_slot};
          run_start    <= '0;
          low_done     <= 1'b0;
          record_ready <= 1'b0;
          if (block == END_BLOCK) begin
            state <= E_END_ROTATE;
          end else begin
            state <= E_CLASS_RUN;
          end
        end
        E_CLASS_RUN: begin
          if (rotate) begin
            if (engine_class == 4'd15 && block == LAST_BLOCK) begin
              block <= block + 6'd1;
              state <= E_STREAM;
            end else if (engine_class == 4'd15) begin
              block <= block + 6'd1;
              state <= E_FETCH;
            end else begin
              state <= E_CLASS_FIRST;
            end
          end else if (!owner_wait) begin
            if (run_new && !record_ready) begin
              state <= E_RECORD_WAIT;
            end else if (low_any && !low_done && high_any) begin
              low_done <= 1'b1;
            end else begin
              run_start    <= run_end;
              low_done     <= 1'b0;
              record_ready <= 1'b0;
            end
          end
        end
        E_RECORD_WAIT: begin
          if (return_record) begin
            record_ready <= 1'b1;
            state        <= E_CLASS_RUN;
          end
        end
        E_END_ROTATE: begin
          if (engine_class == 4'd15) begin
            block     <= '0;
            work_word <= '0;
            state     <= E_CLEAR;
          end else begin
            state <= E_CLASS_FIRST;
          end
        end
        E_STREAM: begin
          if (take_cif && block_word == 5'd31) begin
            state <= E_CLASS_FIRST;
          end
        end
        default: begin
          state <= E_CLEAR;
        end
      endcase
    end
  end

  // The encoder holds its table pass while busy is high. A used entry has
  // a size and ends within the CIF, and the encoder has already rejected
  // streams that overlap.
  always_ff @(posedge clk) begin
    if (table_valid) begin
      table_while_idle : assert (state == E_IDLE);
      table_entry_fits : assert (!table_used || (table_size != 10'd0
                                 && {1'b0, table_sad} + {1'b0, table_size} <= 11'd864));
    end
  end

  // Pointers and records rotate one place a class, so the head always holds
  // those of the class in service
  assign pointer[0] = '0;
  assign shift[0]   = '0;
  assign limit[0]   = '0;

  for (genvar p = 1; p < 16; p++) begin : g_ring
    logic [9:0]  pointer_q;
    logic [10:0] shift_q;
    logic [9:0]  limit_q;
    logic        pointer_load;
    logic        record_enable;

    assign pointer[p]    = pointer_q;
    assign shift[p]      = shift_q;
    assign limit[p]      = limit_q;
    assign pointer_load  = rotate || (p == 1 && head_step);
    assign record_enable = rotate || (p == 1 && record_load);

    vigor_clock_gate u_pointer_gate (
      .clk     (clk),
      .enable  (pointer_load),
      .scan_en (scan_en),
      .gclk    (pointer_clk[p])
    );

    always_ff @(posedge pointer_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        pointer_q <= '0;
      end else if (p == 1 && head_step) begin
        pointer_q <= head_next;
      end else if (p == 15) begin
        pointer_q <= pointer[1];
      end else begin
        pointer_q <= pointer[p+1];
      end
    end

    vigor_clock_gate u_record_gate (
      .clk     (clk),
      .enable  (record_enable),
      .scan_en (scan_en),
      .gclk    (record_clk[p])
    );

    always_ff @(posedge record_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        shift_q <= '0;
        limit_q <= '0;
      end else if (p == 1 && record_load) begin
        shift_q <= record_shift;
        limit_q <= record_limit;
      end else if (p == 15) begin
        shift_q <= shift[1];
        limit_q <= limit[1];
      end else begin
        shift_q <= shift[p+1];
        limit_q <= limit[p+1];
      end
    end
  end

  // Shift and limit from the record of frame R - d(k)
  assign record_shift = data_record[20] ? {1'b0, data_record[9:0]} - {1'b0, run_cu} : 11'd0;
  assign record_end   = {1'b0, run_cu} + {1'b0, data_record[19:10]};
  assign record_limit = !data_record[20] ? 10'd0 : record_end[10] ? 10'h3FF : record_end[9:0];
  assign record_load  = return_record;

  // Owner register
  for (genvar h = 0; h < 2; h++) begin : g_owner
    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (return_owner && (tag_rotate[2][0] == 1'(h))),
      .scan_en (scan_en),
      .gclk    (owner_clk[h])
    );

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic [6:0] owner_q;

      assign owner[8*h+lane] = owner_q;

      always_ff @(posedge owner_clk[h] or negedge rst_n) begin
        if (!rst_n) begin
          owner_q <= '0;
        end else begin
          owner_q <= {mem_rdata[0][8*lane+7], mem_rdata[0][8*lane+5 -: 6]};
        end
      end
    end
  end

  always_ff @(posedge owner_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      owner_before <= '0;
    end else begin
      owner_before <= (block == 6'd0) ? 7'd0 : owner[15];
    end
  end

  // ==========================================================================
  // Macro requests and returns
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req   <= '0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_bmask <= '0;
      tag_valid <= '0;
      for (int s = 0; s < 3; s++) begin
        tag_kind[s]   <= TAG_SOURCE;
        tag_class[s]  <= '0;
        tag_from[s]   <= '0;
        tag_to[s]     <= '0;
        tag_rotate[s] <= '0;
        tag_last[s]   <= 1'b0;
      end
    end else begin
      mem_req <= '0;
      if (issue_read || issue_write) begin
        mem_req[issue_address[12:11]] <= 1'b1;
      end
      mem_we        <= issue_write;
      mem_addr      <= issue_address[10:0];
      mem_bmask     <= issue_bmask;
      tag_valid     <= {tag_valid[1:0], issue_tag};
      tag_kind[0]   <= issue_kind;
      tag_class[0]  <= engine_class;
      tag_from[0]   <= issue_from;
      tag_to[0]     <= issue_to;
      tag_rotate[0] <= issue_rotate;
      tag_last[0]   <= issue_last;
      for (int s = 1; s < 3; s++) begin
        tag_kind[s]   <= tag_kind[s-1];
        tag_class[s]  <= tag_class[s-1];
        tag_from[s]   <= tag_from[s-1];
        tag_to[s]     <= tag_to[s-1];
        tag_rotate[s] <= tag_rotate[s-1];
        tag_last[s]   <= tag_last[s-1];
      end
    end
  end

  assign owner_byte = (state == E_BUILD_WRITE) ? {2'b10, build_id} : 8'd0;

  vigor_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (issue_write),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    case (issue_wdata)
      WDATA_RECORD: mem_wdata <= {table_record, table_record};
      WDATA_OWNER:  mem_wdata <= {8{owner_byte}};
      default:      mem_wdata <= class_bits[engine_class];
    endcase
  end

  assign return_source  = tag_valid[2] && (tag_kind[2] == TAG_SOURCE);
  assign return_record  = tag_valid[2] && (tag_kind[2] == TAG_RECORD);
  assign return_owner   = tag_valid[2] && (tag_kind[2] == TAG_OWNER);
  assign return_build   = tag_valid[2] && (tag_kind[2] == TAG_BUILD);
  assign source_pending = (tag_valid[0] && tag_kind[0] == TAG_SOURCE)
                       || (tag_valid[1] && tag_kind[1] == TAG_SOURCE)
                       || (tag_valid[2] && tag_kind[2] == TAG_SOURCE)
                       || load_pending;

  // Delayed word assembly. The class register loads the assembly in the
  // cycle after the class's last return, so a return in that cycle merges
  // into zero instead.
  logic [63:0] rotate_by_1;
  logic [63:0] rotate_by_2;
  logic [63:0] rotate_by_4;

  // Read data of ring words, records and the owner map build
  assign building    = (state == E_BUILD_WAIT) || (state == E_BUILD_WRITE);
  assign data_macro  = building ? frame_index[3:2]
                     : (tag_kind[2] == TAG_RECORD) ? record_frame[3:2] : ring_macro(tag_class[2]);
  assign return_data = mem_rdata[data_macro];
  assign data_record = (building ? build_half : run_owner[0]) ? return_data[52:32] : return_data[20:0];
  assign rotate_by_1 = tag_rotate[2][0] ? {return_data[59:0], return_data[63:60]} : return_data;
  assign rotate_by_2 = tag_rotate[2][1] ? {rotate_by_1[55:0], rotate_by_1[63:56]} : rotate_by_1;
  assign rotate_by_4 = tag_rotate[2][2] ? {rotate_by_2[47:0], rotate_by_2[63:48]} : rotate_by_2;
  assign rotated     = tag_rotate[2][3] ? {rotate_by_4[31:0], rotate_by_4[63:32]} : rotate_by_4;
  assign cu_mask     = nibble_bits(below(tag_to[2]) & ~below({1'b0, tag_from[2]}));
  assign merged      = ((load_pending ? 64'd0 : assembly) & ~cu_mask) | (rotated & cu_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_class   <= '0;
    end else begin
      load_pending <= return_source && tag_last[2];
      load_class   <= tag_class[2];
    end
  end

  vigor_clock_gate u_assembly_gate (
    .clk     (clk),
    .enable  (return_source || load_pending),
    .scan_en (scan_en),
    .gclk    (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin
      assembly <= return_source ? merged : 64'd0;
    end
  end

  vigor_sram_2048x64 TI0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[0]),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .bmask   (mem_bmask),
    .rdata   (mem_rdata[0]),
    .rvalid  (mem_rvalid[0])
  );

  vigor_sram_2048x64 TI1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[1]),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .bmask   (mem_bmask),
    .rdata   (mem_rdata[1]),
    .rvalid  (mem_rvalid[1])
  );

  vigor_sram_2048x64 TI2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[2]),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .bmask   (mem_bmask),
    .rdata   (mem_rdata[2]),
    .rvalid  (mem_rvalid[2])
  );

  vigor_sram_2048x64 TI3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[3]),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .bmask   (mem_bmask),
    .rdata   (mem_rdata[3]),
    .rvalid  (mem_rvalid[3])
  );

endmodule
