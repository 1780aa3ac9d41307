// ============================================================================
// vigor_frag_store.sv : PFT fragment placement in two packet stores
// ============================================================================

module vigor_frag_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fifo_valid,
  input  logic [73:0]  fifo_word,
  output logic         fifo_ready,
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic         pkt_store,
  output logic         pkt_fec,
  output logic [7:0]   pkt_rsk,
  output logic [7:0]   pkt_rsz,
  output logic [7:0]   pkt_fcount,
  output logic [13:0]  pkt_stride,
  output logic [13:0]  pkt_last_len,
  output logic [13:0]  pkt_length,
  output logic [127:0] pkt_map,
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [9:0]   acc_addr,
  input  logic [63:0]  acc_wdata,
  input  logic [7:0]   acc_bmask,
  output logic [63:0]  acc_rdata,
  output logic         acc_rvalid,
  input  logic         pkt_done,
  output logic         event_dropped,
  output logic         event_timeout,
  output logic         event_incomplete
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0]  TYPE_DATA    = 2'd0;
  localparam logic [1:0]  TYPE_HEADER  = 2'd1;
  localparam logic [1:0]  TYPE_TRAILER = 2'd2;

  localparam logic [14:0] STORE_BYTES  = 15'd8192;
  localparam logic [21:0] TIMEOUT_LAST = 22'h3FFFFF;
  localparam logic [8:0]  PARITY_BYTES = 9'd48;

  // One-hot store state, by bit
  localparam int          STORE_FREE   = 0;
  localparam int          STORE_FILL   = 1;
  localparam int          STORE_CLOSED = 2;
  localparam int          STORE_CHECK  = 3;
  localparam int          STORE_READY  = 4;
  localparam int          STORE_REPAIR = 5;
  localparam int          STATES       = 6;

  function automatic logic [STATES-1:0] enter(input int next);
    return STATES'(1) << next;
  endfunction

  typedef enum logic [2:0] {
    CHECK_IDLE,
    CHECK_LOAD,
    CHECK_MULTIPLY,
    CHECK_ROWS,
    CHECK_LIMIT,
    CHECK_DECIDE
  } check_state_t;

  // Stream position of a Pseq against another, modulo 65,536
  function automatic logic newer_than(input logic [15:0] pseq, input logic [15:0] other);
    logic [15:0] distance;
    distance = pseq - other;
    return (distance != 16'd0) & ~distance[15];
  endfunction

  // ==========================================================================
  // Store records
  // ==========================================================================

  logic [STATES-1:0] store_state [2];
  logic [15:0]       store_pseq [2];
  logic [7:0]        store_fcount [2];
  logic              store_fec [2];
  logic [7:0]        store_rsk [2];
  logic [7:0]        store_rsz [2];
  logic              store_bare [2];
  logic [13:0]       store_stride [2];
  logic              store_stride_set [2];
  logic [13:0]       store_last_len [2];
  logic [13:0]       store_length [2];
  logic [7:0]        store_received [2];
  logic [127:0]      store_map [2];
  logic              older;
  logic [21:0]       timer;
  logic              timer_last;

  logic              fill_active;
  logic              fill_index;
  logic              pending [2];

  always_comb begin
    fill_active = 1'b0;
    fill_index  = 1'b0;
    for (int s = 0; s < 2; s++) begin
      pending[s] = ~store_state[s][STORE_FREE] & ~store_state[s][STORE_FILL];
      if (store_state[s][STORE_FILL]) begin
        fill_active = 1'b1;
        fill_index  = 1'(s);
      end
    end
  end

  // ==========================================================================
  // Stage 1: FIFO word register, placement product and kind of a header
  // ==========================================================================

  logic        word1_valid;
  logic [73:0] word1;
  logic [20:0] product1;
  logic        single1;
  logic        final1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ready  <= 1'b0;
      word1_valid <= 1'b0;
      word1       <= '0;
      product1    <= '0;
      single1     <= 1'b0;
      final1      <= 1'b0;
    end else begin
      fifo_ready  <= 1'b1;
      word1_valid <= fifo_valid & fifo_ready;
      if (fifo_valid && fifo_ready) begin
        word1    <= fifo_word;
        product1 <= fifo_word[22:16] * fifo_word[45:32];
        single1  <= fifo_word[47] | (fifo_word[31:24] == 8'd1);
        final1   <= fifo_word[23:16] == (fifo_word[31:24] - 8'd1);
      end
    end
  end

  // ==========================================================================
  // Stage 2: fragment bounds and header compares
  // ==========================================================================

  logic [15:0] next_pseq;
  logic [6:0]  next_findex;
  logic [7:0]  next_fcount;
  logic [13:0] next_plen;
  logic        next_fec;
  logic [7:0]  next_rsk;
  logic        next_single;
  logic        next_final;
  logic [12:0] next_first;
  logic        next_fits;

  assign next_pseq   = word1[15:0];
  assign next_findex = word1[22:16];
  assign next_fcount = word1[31:24];
  assign next_plen   = word1[45:32];
  assign next_fec    = word1[46];
  assign next_rsk    = word1[55:48];
  assign next_single = single1;
  assign next_final  = final1;

  // First byte in the store, and whether the fragment fits in it
  always_comb begin
    if (next_single) begin
      next_first = '0;
    end else if (next_final) begin
      next_first = 13'(STORE_BYTES - {1'b0, next_plen});
    end else begin
      next_first = product1[12:0];
    end
    if (next_single || next_final) begin
      next_fits = ({1'b0, next_plen} <= STORE_BYTES);
    end else begin
      next_fits = ({1'b0, product1} + {8'd0, next_plen}) <= {7'd0, STORE_BYTES};
    end
  end

  // Header fields against each store record and against the header one
  // stage ahead. A header in stage 3 can change a record at the edge that
  // brings this header there, so stage 3 then takes the second compare.
  logic        word2_valid;
  logic [73:0] word2;
  logic        head_single;
  logic        head_final;
  logic        head_fits;
  logic [12:0] head_first;
  logic [1:0]  pseq_equal;
  logic [1:0]  pseq_newer;
  logic [1:0]  same_packet;
  logic [1:0]  stride_clash;
  logic [1:0]  bit_set;
  logic        ahead_pseq_equal;
  logic        ahead_pseq_newer;
  logic        ahead_same_packet;
  logic        ahead_plen_equal;
  logic        frag_findex_equal;
  logic [6:0]  frag_findex;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word2_valid       <= 1'b0;
      word2             <= '0;
      head_single       <= 1'b0;
      head_final        <= 1'b0;
      head_fits         <= 1'b0;
      head_first        <= '0;
      pseq_equal        <= '0;
      pseq_newer        <= '0;
      same_packet       <= '0;
      stride_clash      <= '0;
      bit_set           <= '0;
      ahead_pseq_equal  <= 1'b0;
      ahead_pseq_newer  <= 1'b0;
      ahead_same_packet <= 1'b0;
      ahead_plen_equal  <= 1'b0;
      frag_findex_equal <= 1'b0;
    end else begin
      word2_valid <= word1_valid;
      if (word1_valid) begin
        word2             <= word1;
        head_single       <= next_single;
        head_final        <= next_final;
        head_fits         <= next_fits;
        head_first        <= next_first;
        for (int s = 0; s < 2; s++) begin
          pseq_equal[s]   <= (store_pseq[s] == next_pseq);
          pseq_newer[s]   <= newer_than(next_pseq, store_pseq[s]);
          same_packet[s]  <= (store_fcount[s] == next_fcount)
                           & (store_fec[s] == next_fec)
                           & (store_rsk[s] == next_rsk);
          stride_clash[s] <= ~next_single & ~next_final & store_stride_set[s]
                           & (store_stride[s] != next_plen);
          bit_set[s]      <= store_map[s][next_findex];
        end
        ahead_pseq_equal  <= (word2[15:0] == next_pseq);
        ahead_pseq_newer  <= newer_than(next_pseq, word2[15:0]);
        ahead_same_packet <= (word2[31:24] == next_fcount)
                           & (word2[46] == next_fec)
                           & (word2[55:48] == next_rsk);
        ahead_plen_equal  <= (word2[45:32] == next_plen);
        frag_findex_equal <= (frag_findex == next_findex);
      end
    end
  end

  // ==========================================================================
  // Stage 3: routing, writes and trailers
  // ==========================================================================

  logic [1:0]  word_type;
  logic        is_header;
  logic        is_data;
  logic        is_trailer;

  logic [15:0] head_pseq;
  logic [7:0]  head_findex;
  logic [7:0]  head_fcount;
  logic [13:0] head_plen;
  logic        head_fec;
  logic        head_bare;
  logic [7:0]  head_rsk;
  logic [7:0]  head_rsz;

  assign word_type   = word2[73:72];
  assign is_header   = word2_valid & (word_type == TYPE_HEADER);
  assign is_data     = word2_valid & (word_type == TYPE_DATA);
  assign is_trailer  = word2_valid & (word_type == TYPE_TRAILER);

  assign head_pseq   = word2[15:0];
  assign head_findex = word2[23:16];
  assign head_fcount = word2[31:24];
  assign head_plen   = word2[45:32];
  assign head_fec    = word2[46];
  assign head_bare   = word2[47];
  assign head_rsk    = word2[55:48];
  assign head_rsz    = word2[63:56];

  // Open fragment
  logic        frag_open;
  logic        frag_store;
  logic        frag_final;
  logic        frag_bare;
  logic        frag_first;
  logic [13:0] frag_plen;
  logic [10:0] frag_address;
  logic [9:0]  frag_last_word;
  logic [2:0]  frag_first_lane;
  logic [2:0]  frag_last_lane;

  // Time-out of the filling store
  logic timeout_fire;
  logic fill_live;
  logic frag_live;

  assign timeout_fire = fill_active & timer_last;
  assign fill_live    = fill_active & ~timeout_fire;
  assign frag_live    = frag_open & ~(timeout_fire & (frag_store == fill_index));

  // Record changes of the last cycle, for the compares made before them
  logic [1:0] last_open;
  logic [1:0] last_stride;
  logic [1:0] last_mark;

  // Compares as seen now
  logic [1:0]  now_equal;
  logic [1:0]  now_newer;
  logic [1:0]  now_same;
  logic [1:0]  now_clash;
  logic [1:0]  now_bit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      now_equal[s] = last_open[s] ? ahead_pseq_equal : pseq_equal[s];
      now_newer[s] = last_open[s] ? ahead_pseq_newer : pseq_newer[s];
      now_same[s]  = last_open[s] ? ahead_same_packet : same_packet[s];
      if (last_stride[s]) begin
        now_clash[s] = ~head_single & ~head_final & ~ahead_plen_equal;
      end else begin
        now_clash[s] = ~last_open[s] & stride_clash[s];
      end
      now_bit[s] = ~last_open[s] & (bit_set[s] | (last_mark[s] & frag_findex_equal));
    end
  end

  // Header routing
  logic        fill_bare;
  logic        head_newer;
  logic        head_to_fill;
  logic        pending_match;
  logic        free_found;
  logic        free_index;
  logic        route_ok;
  logic        route_target;
  logic        route_open;
  logic        route_close_fill;
  logic        target_same;
  logic        target_clash;
  logic        target_bit;
  logic        head_accept;
  logic        head_drop;

  always_comb begin
    fill_bare     = store_bare[fill_index];
    head_newer    = head_bare | fill_bare | now_newer[fill_index];
    head_to_fill  = fill_live & ~head_bare & ~fill_bare & now_equal[fill_index];

    pending_match = 1'b0;
    free_found    = 1'b0;
    free_index    = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (pending[s] && !store_bare[s] && !head_bare && now_equal[s]) begin
        pending_match = 1'b1;
      end
      if (store_state[s][STORE_FREE]) begin
        free_found = 1'b1;
        free_index = 1'(s);
      end
    end

    route_ok         = 1'b0;
    route_target     = fill_index;
    route_open       = 1'b0;
    route_close_fill = 1'b0;
    if (head_to_fill) begin
      route_ok = 1'b1;
    end else if (pending_match) begin
      route_ok = 1'b0;
    end else if (fill_live && !head_newer) begin
      route_ok = 1'b0;
    end else begin
      route_close_fill = fill_live;
      route_ok         = free_found;
      route_open       = free_found;
      route_target     = free_index;
    end

    // Checks against the target store's record
    target_same  = route_open | now_same[route_target];
    target_clash = ~route_open & now_clash[route_target];
    target_bit   = ~route_open & now_bit[route_target];

    head_drop   = is_header & (~head_fits | ~route_ok | ~target_same | target_clash);
    head_accept = is_header & head_fits & route_ok & target_same & ~target_clash & ~target_bit;
  end

  // Last byte of the fragment, the store end for a bare AF packet
  logic [12:0] head_last;

  assign head_last = head_bare ? 13'h1FFF : 13'(head_first + 13'(head_plen) - 13'd1);

  // Data word placement
  logic [7:0]  data_mask;
  logic        data_write;

  always_comb begin
    data_mask = word2[71:64];
    for (int b = 0; b < 8; b++) begin
      if (frag_first && (3'(b) < frag_first_lane)) begin
        data_mask[b] = 1'b0;
      end
      if ((frag_address == {1'b0, frag_last_word}) && (3'(b) > frag_last_lane)) begin
        data_mask[b] = 1'b0;
      end
    end
    if (frag_address > {1'b0, frag_last_word}) begin
      data_mask = '0;
    end
    data_write = is_data & frag_live & (data_mask != 8'd0);
  end

  // Trailer
  logic [13:0] trailer_count;
  logic        trailer_good;
  logic        trailer_mark;
  logic        trailer_close;
  logic [1:0]  received_last;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      received_last[s] = ((store_received[s] + 8'd1) == store_fcount[s]);
    end
  end

  assign trailer_count = word2[29:16];
  assign trailer_good  = word2[0] & (frag_bare | (trailer_count == frag_plen));
  assign trailer_mark  = is_trailer & frag_live & trailer_good;
  assign trailer_close = is_trailer & frag_live
                       & (frag_bare | (trailer_good & received_last[frag_store]));

  // Store write port, registered at the macro pins
  logic        write_req [2];
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [7:0]  write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_req[0] <= 1'b0;
      write_req[1] <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      write_mask   <= '0;
    end else begin
      write_req[0] <= data_write & (frag_store == 1'b0);
      write_req[1] <= data_write & (frag_store == 1'b1);
      if (data_write) begin
        write_addr <= frag_address[9:0];
        write_data <= word2[63:0];
        write_mask <= data_mask;
      end
    end
  end

  // Fragment context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_open       <= 1'b0;
      frag_store      <= 1'b0;
      frag_findex     <= '0;
      frag_final      <= 1'b0;
      frag_bare       <= 1'b0;
      frag_first      <= 1'b0;
      frag_plen       <= '0;
      frag_address    <= '0;
      frag_last_word  <= '0;
      frag_first_lane <= '0;
      frag_last_lane  <= '0;
    end else begin
      if (timeout_fire && (frag_store == fill_index)) begin
        frag_open <= 1'b0;
      end
      if (is_header) begin
        frag_open       <= head_accept;
        frag_store      <= route_target;
        frag_findex     <= head_findex[6:0];
        frag_final      <= head_final;
        frag_bare       <= head_bare;
        frag_first      <= 1'b1;
        frag_plen       <= head_plen;
        frag_address    <= {1'b0, head_first[12:3]};
        frag_last_word  <= head_last[12:3];
        frag_first_lane <= head_first[2:0];
        frag_last_lane  <= head_last[2:0];
      end
      if (is_data && frag_live) begin
        frag_first   <= 1'b0;
        frag_address <= frag_address + 11'd1;
      end
      if (is_trailer) begin
        frag_open <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Close check
  // ==========================================================================

  check_state_t check_state;
  logic         check_store;
  logic [2:0]   check_step;
  logic [6:0]   check_multiplier;
  logic [8:0]   check_row_bytes;
  logic         check_final_in;
  logic [19:0]  check_product;
  logic [5:0]   check_rows;
  logic [14:0]  check_diff;
  logic         check_found;
  logic [13:0]  check_last;
  logic [20:0]  check_total;
  logic         check_pick;
  logic         check_pick_store;
  logic         check_finish;
  logic         check_ready;
  logic         check_incomplete;
  logic         check_overlap;
  logic [14:0]  diff_next;
  logic         diff_above;

  always_comb begin
    check_pick       = 1'b0;
    check_pick_store = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (store_state[s][STORE_CLOSED]) begin
        check_pick       = (check_state == CHECK_IDLE);
        check_pick_store = 1'(s);
      end
    end
  end

  // Row sum less the non-final length, kept in 15 bits since 32 rows give
  // at most 8,160 bytes. A non-final length of 16,384 or more starts at the
  // bottom of the range, where no row sum can reach it.
  assign diff_next  = check_diff + {6'd0, check_row_bytes};
  assign diff_above = ~diff_next[14] & (diff_next != 15'd0);

  // Outcome of the checked store, judged in the cycle before the decision
  logic found_in_limit;
  logic incomplete_next;

  assign found_in_limit = check_found & (check_final_in | (check_last <= store_stride[check_store]));

  always_comb begin
    if (store_bare[check_store]) begin
      incomplete_next = ~store_map[check_store][0];
    end else if (!store_fec[check_store]) begin
      incomplete_next = (store_received[check_store] != store_fcount[check_store]);
    end else begin
      incomplete_next = (store_received[check_store] == 8'd0)
                      | ((store_fcount[check_store] != 8'd1) & ~store_stride_set[check_store])
                      | ~found_in_limit;
    end
  end

  assign check_overlap = ~check_incomplete & (check_total > {6'd0, STORE_BYTES});

  assign check_finish = (check_state == CHECK_DECIDE);
  assign check_ready  = check_finish & ~check_incomplete & ~check_overlap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_state      <= CHECK_IDLE;
      check_store      <= 1'b0;
      check_step       <= '0;
      check_multiplier <= '0;
      check_row_bytes  <= '0;
      check_final_in   <= 1'b0;
      check_product    <= '0;
      check_rows       <= '0;
      check_diff       <= '0;
      check_found      <= 1'b0;
      check_last       <= '0;
      check_total      <= '0;
      check_incomplete <= 1'b0;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if (check_pick) begin
            check_state   <= CHECK_LOAD;
            check_store   <= check_pick_store;
            check_step    <= '0;
            check_product <= '0;
            check_rows    <= '0;
            check_found   <= 1'b0;
            check_last    <= '0;
          end
        end

        CHECK_LOAD: begin
          check_multiplier <= 7'(store_fcount[check_store] - 8'd1);
          check_row_bytes  <= {1'b0, store_rsk[check_store]} + PARITY_BYTES;
          check_state      <= CHECK_MULTIPLY;
        end

        // Non-final length (Fcount - 1) x stride by shift and add. The
        // final fragment's length is taken as the last length meanwhile.
        CHECK_MULTIPLY: begin
          if (check_multiplier[check_step]) begin
            check_product <= check_product + ({6'd0, store_stride[check_store]} << check_step);
          end
          if (check_step == 3'd0) begin
            check_final_in <= store_map[check_store][check_multiplier];
          end
          if (check_step == 3'd1) begin
            check_last <= check_final_in ? store_last_len[check_store] : 14'd0;
          end
          check_step <= check_step + 3'd1;
          if (check_step == 3'd6) begin
            if (store_fec[check_store]) begin
              check_state <= CHECK_ROWS;
            end else begin
              check_state <= CHECK_LIMIT;
            end
          end
        end

        // Find c with c x (RSk + 48) equal to L, or the first above the
        // non-final length when the final fragment is missing
        CHECK_ROWS: begin
          if (check_rows == 6'd0) begin
            check_diff <= (check_product[19:14] == 6'd0) ? 15'(-{1'b0, check_product[13:0]}) : 15'h4000;
          end else begin
            check_diff <= diff_next;
          end
          check_rows <= check_rows + 6'd1;
          if (check_rows != 6'd0) begin
            if (check_final_in) begin
              if (diff_next == {1'b0, check_last}) begin
                check_found <= 1'b1;
                check_state <= CHECK_LIMIT;
              end
            end else if (diff_above) begin
              check_found <= 1'b1;
              check_last  <= diff_next[13:0];
              check_state <= CHECK_LIMIT;
            end
          end
          if (check_rows == 6'd32) begin
            check_state <= CHECK_LIMIT;
          end
        end

        // Stream length, and a derived final length of 1 to s
        CHECK_LIMIT: begin
          check_total      <= {1'b0, check_product} + {7'd0, check_last};
          check_incomplete <= incomplete_next;
          check_state      <= CHECK_DECIDE;
        end

        CHECK_DECIDE: begin
          check_state <= CHECK_IDLE;
        end

        default: begin
          check_state <= CHECK_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Packet offer
  // ==========================================================================

  // A store that may be offered stays so until its transfer, so the offer
  // and its store are registered and the pkt_* fields use a registered
  // select. RSk and RSz, which the decoder takes straight into arithmetic,
  // are registered whole.
  logic offer_found;
  logic offer_store;
  logic pkt_take;

  always_comb begin
    offer_found = 1'b0;
    offer_store = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (store_state[s][STORE_READY] && ((1'(s) == older) || !pending[1 - s])) begin
        offer_found = 1'b1;
        offer_store = 1'(s);
      end
    end
  end

  assign pkt_take = pkt_valid & pkt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_store <= 1'b0;
      pkt_rsk   <= '0;
      pkt_rsz   <= '0;
    end else begin
      pkt_valid <= offer_found & ~store_state[0][STORE_REPAIR] & ~store_state[1][STORE_REPAIR] & ~pkt_take;
      pkt_store <= offer_store;
      pkt_rsk   <= store_rsk[offer_store];
      pkt_rsz   <= store_rsz[offer_store];
    end
  end

  assign pkt_fec      = store_fec[pkt_store];
  assign pkt_fcount   = store_fcount[pkt_store];
  assign pkt_stride   = store_stride[pkt_store];
  assign pkt_last_len = store_last_len[pkt_store];
  assign pkt_length   = store_length[pkt_store];
  assign pkt_map      = store_map[pkt_store];

  // ==========================================================================
  // Store records
  // ==========================================================================

  logic close_request [2];
  logic open_any;
  logic store_free [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      close_request[s] = (timeout_fire & (fill_index == 1'(s)))
                       | (is_header & route_close_fill & (fill_index == 1'(s)))
                       | (trailer_close & (frag_store == 1'(s)));
    end
  end

  assign open_any = head_accept & route_open;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      store_free[s] = (check_finish & ~check_ready & (check_store == 1'(s)))
                    | (pkt_done & store_state[s][STORE_REPAIR]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older       <= 1'b0;
      timer       <= '0;
      timer_last  <= 1'b0;
      last_open   <= '0;
      last_stride <= '0;
      last_mark   <= '0;
      for (int s = 0; s < 2; s++) begin
        store_state[s]      <= enter(STORE_FREE);
        store_pseq[s]       <= '0;
        store_fcount[s]     <= '0;
        store_fec[s]        <= 1'b0;
        store_rsk[s]        <= '0;
        store_rsz[s]        <= '0;
        store_bare[s]       <= 1'b0;
        store_stride[s]     <= '0;
        store_stride_set[s] <= 1'b0;
        store_last_len[s]   <= '0;
        store_length[s]     <= '0;
        store_received[s]   <= '0;
        store_map[s]        <= '0;
      end
    end else begin
      timer      <= timer + 22'd1;
      timer_last <= ~open_any & (timer == TIMEOUT_LAST - 22'd1);

      for (int s = 0; s < 2; s++) begin
        last_open[s]   <= 1'b0;
        last_stride[s] <= 1'b0;
        last_mark[s]   <= trailer_mark & (frag_store == 1'(s));

        // Open on a header. The rest of a free store's record is already
        // clear, which keeps the wide clear off the routing path.
        if (open_any && (route_target == 1'(s))) begin
          store_state[s] <= enter(STORE_FILL);
          store_pseq[s]  <= head_pseq;
          store_fcount[s] <= head_fcount;
          store_fec[s]   <= head_fec;
          store_rsk[s]   <= head_rsk;
          store_rsz[s]   <= head_rsz;
          store_bare[s]  <= head_bare;
          timer          <= '0;
          last_open[s]   <= 1'b1;
        end

        // Stride from the first non-final fragment
        if (head_accept && !head_single && !head_final && (route_target == 1'(s)) && !(store_stride_set[s] && !route_open)) begin
          store_stride[s]     <= head_plen;
          store_stride_set[s] <= 1'b1;
          last_stride[s]      <= 1'b1;
        end

        // Clean end of a fragment
        if (trailer_mark && (frag_store == 1'(s))) begin
          store_map[s][frag_findex] <= 1'b1;
          store_received[s]         <= store_received[s] + 8'd1;
          if (frag_final) begin
            store_last_len[s] <= frag_plen;
          end
          if (frag_bare) begin
            store_last_len[s] <= trailer_count;
            store_length[s]   <= trailer_count;
          end
        end

        if (close_request[s]) begin
          store_state[s] <= enter(STORE_CLOSED);
          if (!pending[1 - s]) begin
            older <= 1'(s);
          end
        end

        if (check_pick && (check_pick_store == 1'(s))) begin
          store_state[s] <= enter(STORE_CHECK);
        end

        if (check_finish && (check_store == 1'(s))) begin
          if (check_ready) begin
            store_state[s]  <= enter(STORE_READY);
            store_length[s] <= 14'(check_total);
            if (!check_final_in) begin
              store_last_len[s] <= check_last;
            end
          end else begin
            store_state[s] <= enter(STORE_FREE);
          end
        end

        if (pkt_take && (pkt_store == 1'(s))) begin
          store_state[s] <= enter(STORE_REPAIR);
        end

        if (pkt_done && store_state[s][STORE_REPAIR]) begin
          store_state[s] <= enter(STORE_FREE);
        end

        // Clear on the way to free
        if (store_free[s]) begin
          store_stride[s]     <= '0;
          store_stride_set[s] <= 1'b0;
          store_last_len[s]   <= '0;
          store_length[s]     <= '0;
          store_received[s]   <= '0;
          store_map[s]        <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // A header drop and a close-check drop can meet in one cycle, so the
  // second one is counted in the next cycle
  logic drop_header;
  logic drop_check;
  logic drop_carry;

  assign drop_header = head_drop;
  assign drop_check  = check_finish & check_overlap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_carry       <= 1'b0;
      event_dropped    <= 1'b0;
      event_timeout    <= 1'b0;
      event_incomplete <= 1'b0;
    end else begin
      drop_carry       <= (drop_header & drop_check) | (drop_carry & (drop_header | drop_check));
      event_dropped    <= drop_header | drop_check | drop_carry;
      event_timeout    <= timeout_fire;
      event_incomplete <= check_finish & check_incomplete;
    end
  end

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic [63:0] store_rdata [2];
  logic        store_rvalid [2];

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic        use_access;
    logic        macro_req;
    logic        macro_we;
    logic [9:0]  macro_addr;
    logic [63:0] macro_wdata;
    logic [7:0]  macro_bmask;

    assign use_access  = store_state[s][STORE_REPAIR];
    assign macro_req   = use_access ? acc_req : write_req[s];
    assign macro_we    = use_access ? acc_we : 1'b1;
    assign macro_addr  = use_access ? acc_addr : write_addr;
    assign macro_wdata = use_access ? acc_wdata : write_data;
    assign macro_bmask = use_access ? acc_bmask : write_mask;
  end

  vigor_sram_1024x64 FS0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (g_store[0].macro_req),
    .we      (g_store[0].macro_we),
    .addr    (g_store[0].macro_addr),
    .wdata   (g_store[0].macro_wdata),
    .bmask   (g_store[0].macro_bmask),
    .rdata   (store_rdata[0]),
    .rvalid  (store_rvalid[0])
  );

  vigor_sram_1024x64 FS1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (g_store[1].macro_req),
    .we      (g_store[1].macro_we),
    .addr    (g_store[1].macro_addr),
    .wdata   (g_store[1].macro_wdata),
    .bmask   (g_store[1].macro_bmask),
    .rdata   (store_rdata[1]),
    .rvalid  (store_rvalid[1])
  );

  // Read data of the store last read on the repair side. Its own select
  // register keeps the wide read mux off the state bits, which steer the
  // macro inputs.
  logic read_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_store <= 1'b0;
    end else if (acc_req && !acc_we && (store_state[0][STORE_REPAIR] || store_state[1][STORE_REPAIR])) begin
      read_store <= store_state[1][STORE_REPAIR];
    end
  end

  assign acc_rdata  = store_rdata[read_store];
  assign acc_rvalid = store_rvalid[read_store];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_state_one_hot: assert ((store_state[0] != '0) && ((store_state[0] & (store_state[0] - STATES'(1))) == '0)
                            && (store_state[1] != '0) && ((store_state[1] & (store_state[1] - STATES'(1))) == '0));
      a_one_filling: assert (!(store_state[0][STORE_FILL] && store_state[1][STORE_FILL]));
      a_one_repair: assert (!(store_state[0][STORE_REPAIR] && store_state[1][STORE_REPAIR]));
      a_write_not_repair: assert (!(write_req[0] && store_state[0][STORE_REPAIR]) && !(write_req[1] && store_state[1][STORE_REPAIR]));
      a_write_filling: assert (!data_write || store_state[frag_store][STORE_FILL]);
      a_frag_filling: assert (!frag_open || store_state[frag_store][STORE_FILL]);
      a_findex_range: assert (!head_accept || (head_findex < head_fcount));
      a_write_bounds: assert (!data_write || (frag_address < 11'd1024));
      a_received: assert (store_received[0] <= store_fcount[0] && store_received[1] <= store_fcount[1]);
      a_offer_ready: assert (!pkt_valid || store_state[pkt_store][STORE_READY]);
      a_drop_kept: assert (!(drop_carry && drop_header && drop_check));
      a_done_target: assert (!pkt_done || store_state[0][STORE_REPAIR] || store_state[1][STORE_REPAIR]);
    end
  end

endmodule
