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

  typedef enum logic [2:0] {
    STORE_FREE,
    STORE_FILL,
    STORE_CLOSED,
    STORE_CHECK,
    STORE_READY,
    STORE_REPAIR
  } store_state_t;

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_MULTIPLY,
    CHECK_ROWS,
    CHECK_DECIDE
  } check_state_t;

  // ==========================================================================
  // Store records
  // ==========================================================================

  store_state_t store_state [2];
  logic [15:0]  store_pseq [2];
  logic [7:0]   store_fcount [2];
  logic         store_fec [2];
  logic [7:0]   store_rsk [2];
  logic [7:0]   store_rsz [2];
  logic         store_bare [2];
  logic [13:0]  store_stride [2];
  logic         store_stride_set [2];
  logic [13:0]  store_last_len [2];
  logic [13:0]  store_length [2];
  logic [7:0]   store_received [2];
  logic [127:0] store_map [2];
  logic         older;
  logic [21:0]  timer;

  logic         fill_active;
  logic         fill_index;
  logic         pending [2];

  always_comb begin
    fill_active = 1'b0;
    fill_index  = 1'b0;
    for (int s = 0; s < 2; s++) begin
      pending[s] = (store_state[s] == STORE_CLOSED)
                 | (store_state[s] == STORE_CHECK)
                 | (store_state[s] == STORE_READY)
                 | (store_state[s] == STORE_REPAIR);
      if (store_state[s] == STORE_FILL) begin
        fill_active = 1'b1;
        fill_index  = 1'(s);
      end
    end
  end

  // ==========================================================================
  // Stage 1: FIFO word register
  // ==========================================================================

  logic        word1_valid;
  logic [73:0] word1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ready  <= 1'b0;
      word1_valid <= 1'b0;
      word1       <= '0;
    end else begin
      fifo_ready  <= 1'b1;
      word1_valid <= fifo_valid & fifo_ready;
      if (fifo_valid && fifo_ready) begin
        word1 <= fifo_word;
      end
    end
  end

  // ==========================================================================
  // Stage 2: placement product of a header
  // ==========================================================================

  logic        word2_valid;
  logic [73:0] word2;
  logic [20:0] product2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word2_valid <= 1'b0;
      word2       <= '0;
      product2    <= '0;
    end else begin
      word2_valid <= word1_valid;
      if (word1_valid) begin
        word2    <= word1;
        product2 <= word1[22:16] * word1[45:32];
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
  logic        head_single;
  logic        head_final;
  logic [14:0] head_first;
  logic [14:0] head_end;
  logic        head_fits;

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
  assign head_single = head_bare | (head_fcount == 8'd1);
  assign head_final  = head_findex == (head_fcount - 8'd1);

  // Fragment bounds in store bytes
  always_comb begin
    if (head_single) begin
      head_first = '0;
    end else if (head_final) begin
      head_first = STORE_BYTES - {1'b0, head_plen};
    end else begin
      head_first = product2[14:0];
    end
    if (head_bare) begin
      head_end = STORE_BYTES;
    end else begin
      head_end = head_first + {1'b0, head_plen};
    end
    if (head_single || head_final) begin
      head_fits = ({1'b0, head_plen} <= STORE_BYTES);
    end else begin
      head_fits = ({6'd0, product2} + {13'd0, head_plen}) <= {12'd0, STORE_BYTES};
    end
  end

  // Open fragment
  logic        frag_open;
  logic        frag_store;
  logic [6:0]  frag_findex;
  logic        frag_final;
  logic        frag_bare;
  logic [13:0] frag_plen;
  logic [9:0]  frag_first_word;
  logic [9:0]  frag_last_word;
  logic [2:0]  frag_first_lane;
  logic [2:0]  frag_last_lane;
  logic [10:0] frag_word;

  // Time-out of the filling store
  logic timeout_fire;
  logic fill_live;
  logic frag_live;

  assign timeout_fire = fill_active & (timer == TIMEOUT_LAST);
  assign fill_live    = fill_active & ~timeout_fire;
  assign frag_live    = frag_open & ~(timeout_fire & (frag_store == fill_index));

  // Header routing
  logic        fill_bare;
  logic [15:0] pseq_distance;
  logic        head_newer;
  logic        head_to_fill;
  logic        pending_match;
  logic        free_found;
  logic        free_index;
  logic        route_ok;
  logic        route_target;
  logic        route_open;
  logic        route_close_fill;
  logic        same_packet;
  logic        stride_clash;
  logic        bit_set;
  logic        head_accept;
  logic        head_drop;

  always_comb begin
    fill_bare     = store_bare[fill_index];
    pseq_distance = head_pseq - store_pseq[fill_index];
    head_newer    = head_bare | fill_bare | ((pseq_distance != 16'd0) & ~pseq_distance[15]);
    head_to_fill  = fill_live & ~head_bare & ~fill_bare & (head_pseq == store_pseq[fill_index]);

    pending_match = 1'b0;
    free_found    = 1'b0;
    free_index    = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (pending[s] && !store_bare[s] && !head_bare && (store_pseq[s] == head_pseq)) begin
        pending_match = 1'b1;
      end
      if (store_state[s] == STORE_FREE) begin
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
    if (route_open) begin
      same_packet  = 1'b1;
      stride_clash = 1'b0;
      bit_set      = 1'b0;
    end else begin
      same_packet  = (store_fcount[route_target] == head_fcount)
                   & (store_fec[route_target] == head_fec)
                   & (store_rsk[route_target] == head_rsk);
      stride_clash = ~head_single & ~head_final & store_stride_set[route_target]
                   & (store_stride[route_target] != head_plen);
      bit_set      = store_map[route_target][head_findex[6:0]];
    end

    head_drop   = is_header & (~head_fits | ~route_ok | ~same_packet | stride_clash);
    head_accept = is_header & head_fits & route_ok & same_packet & ~stride_clash & ~bit_set;
  end

  // Data word placement
  logic [10:0] data_word_address;
  logic [7:0]  data_mask;
  logic        data_write;

  always_comb begin
    data_word_address = {1'b0, frag_first_word} + frag_word;
    data_mask         = word2[71:64];
    for (int b = 0; b < 8; b++) begin
      if ((frag_word == 11'd0) && (3'(b) < frag_first_lane)) begin
        data_mask[b] = 1'b0;
      end
      if ((data_word_address == {1'b0, frag_last_word}) && (3'(b) > frag_last_lane)) begin
        data_mask[b] = 1'b0;
      end
    end
    if (data_word_address > {1'b0, frag_last_word}) begin
      data_mask = '0;
    end
    data_write = is_data & frag_live & (data_mask != 8'd0);
  end

  // Trailer
  logic [13:0] trailer_count;
  logic        trailer_good;
  logic        trailer_mark;
  logic        trailer_close;

  assign trailer_count = word2[29:16];
  assign trailer_good  = word2[0] & (frag_bare | (trailer_count == frag_plen));
  assign trailer_mark  = is_trailer & frag_live & trailer_good;
  assign trailer_close = is_trailer & frag_live
                       & (frag_bare | (trailer_good & ((store_received[frag_store] + 8'd1) == store_fcount[frag_store])));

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
        write_addr <= data_word_address[9:0];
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
      frag_plen       <= '0;
      frag_first_word <= '0;
      frag_last_word  <= '0;
      frag_first_lane <= '0;
      frag_last_lane  <= '0;
      frag_word       <= '0;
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
        frag_plen       <= head_plen;
        frag_first_word <= head_first[12:3];
        frag_last_word  <= 10'(((head_end - 15'd1) >> 3));
        frag_first_lane <= head_first[2:0];
        frag_last_lane  <= 3'(head_end - 15'd1);
        frag_word       <= '0;
      end
      if (is_data && frag_live) begin
        frag_word <= frag_word + 11'd1;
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
  logic [19:0]  check_product;
  logic [5:0]   check_rows;
  logic [13:0]  check_sum;
  logic         check_found;
  logic [13:0]  check_last;
  logic         check_pick;
  logic         check_pick_store;
  logic         check_finish;
  logic         check_ready;
  logic         check_incomplete;
  logic         check_overlap;
  logic         check_final_in;
  logic [6:0]   check_multiplier;
  logic [20:0]  check_total;
  logic [8:0]   row_bytes;
  logic [13:0]  sum_next;

  always_comb begin
    check_pick       = 1'b0;
    check_pick_store = 1'b0;
    for (int s = 1; s >= 0; s--) begin
      if (store_state[s] == STORE_CLOSED) begin
        check_pick       = (check_state == CHECK_IDLE);
        check_pick_store = 1'(s);
      end
    end
  end

  assign check_multiplier = 7'(store_fcount[check_store] - 8'd1);
  assign check_final_in   = store_map[check_store][check_multiplier];
  assign row_bytes        = {1'b0, store_rsk[check_store]} + PARITY_BYTES;
  assign sum_next         = check_sum + {5'd0, row_bytes};
  assign check_total      = {1'b0, check_product} + {7'd0, check_final_in ? store_last_len[check_store] : check_last};

  // Outcome of the checked store
  always_comb begin
    check_incomplete = 1'b0;
    check_overlap    = check_total > {6'd0, STORE_BYTES};
    if (store_bare[check_store]) begin
      check_incomplete = ~store_map[check_store][0];
    end else if (!store_fec[check_store]) begin
      check_incomplete = (store_received[check_store] != store_fcount[check_store]);
    end else begin
      check_incomplete = (store_received[check_store] == 8'd0)
                       | ((store_fcount[check_store] != 8'd1) & ~store_stride_set[check_store])
                       | ~check_found;
    end
    if (check_incomplete) begin
      check_overlap = 1'b0;
    end
  end

  assign check_finish = (check_state == CHECK_DECIDE) & ~head_drop;
  assign check_ready  = check_finish & ~check_incomplete & ~check_overlap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_state   <= CHECK_IDLE;
      check_store   <= 1'b0;
      check_step    <= '0;
      check_product <= '0;
      check_rows    <= '0;
      check_sum     <= '0;
      check_found   <= 1'b0;
      check_last    <= '0;
    end else begin
      case (check_state)
        CHECK_IDLE: begin
          if (check_pick) begin
            check_state   <= CHECK_MULTIPLY;
            check_store   <= check_pick_store;
            check_step    <= '0;
            check_product <= '0;
            check_rows    <= '0;
            check_sum     <= '0;
            check_found   <= 1'b0;
            check_last    <= '0;
          end
        end

        // Non-final length (Fcount - 1) x stride by shift and add
        CHECK_MULTIPLY: begin
          if (check_multiplier[check_step]) begin
            check_product <= check_product + ({6'd0, store_stride[check_store]} << check_step);
          end
          check_step <= check_step + 3'd1;
          if (check_step == 3'd6) begin
            check_state <= store_fec[check_store] ? CHECK_ROWS : CHECK_DECIDE;
          end
        end

        // Find c with c x (RSk + 48) equal to L, or the first above the
        // non-final length when the final fragment is missing
        CHECK_ROWS: begin
          check_sum  <= sum_next;
          check_rows <= check_rows + 6'd1;
          if (check_final_in) begin
            if ({7'd0, sum_next} == ({1'b0, check_product} + {7'd0, store_last_len[check_store]})) begin
              check_found <= 1'b1;
              check_state <= CHECK_DECIDE;
            end
          end else if ({6'd0, sum_next} > check_product) begin
            check_found <= ({6'd0, sum_next} - check_product) <= {6'd0, store_stride[check_store]};
            check_last  <= 14'(({6'd0, sum_next} - check_product));
            check_state <= CHECK_DECIDE;
          end
          if (check_rows == 6'd31) begin
            check_state <= CHECK_DECIDE;
          end
        end

        CHECK_DECIDE: begin
          if (check_finish) begin
            check_state <= CHECK_IDLE;
          end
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

  logic offer_found;
  logic offer_store;
  logic repair_active;
  logic repair_store;

  always_comb begin
    offer_found   = 1'b0;
    offer_store   = 1'b0;
    repair_active = 1'b0;
    repair_store  = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if ((store_state[s] == STORE_READY) && ((1'(s) == older) || !pending[1 - s])) begin
        offer_found = 1'b1;
        offer_store = 1'(s);
      end
      if (store_state[s] == STORE_REPAIR) begin
        repair_active = 1'b1;
        repair_store  = 1'(s);
      end
    end
  end

  assign pkt_valid    = offer_found & ~repair_active;
  assign pkt_store    = offer_store;
  assign pkt_fec      = store_fec[offer_store];
  assign pkt_rsk      = store_rsk[offer_store];
  assign pkt_rsz      = store_rsz[offer_store];
  assign pkt_fcount   = store_fcount[offer_store];
  assign pkt_stride   = store_stride[offer_store];
  assign pkt_last_len = store_last_len[offer_store];
  assign pkt_length   = store_length[offer_store];
  assign pkt_map      = store_map[offer_store];

  // ==========================================================================
  // Store records
  // ==========================================================================

  logic close_request [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      close_request[s] = (timeout_fire & (fill_index == 1'(s)))
                       | (is_header & route_close_fill & (fill_index == 1'(s)))
                       | (trailer_close & (frag_store == 1'(s)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= 1'b0;
      timer <= '0;
      for (int s = 0; s < 2; s++) begin
        store_state[s]      <= STORE_FREE;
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
      timer <= timer + 22'd1;

      for (int s = 0; s < 2; s++) begin
        // Open on a header
        if (head_accept && route_open && (route_target == 1'(s))) begin
          store_state[s]      <= STORE_FILL;
          store_pseq[s]       <= head_pseq;
          store_fcount[s]     <= head_fcount;
          store_fec[s]        <= head_fec;
          store_rsk[s]        <= head_rsk;
          store_rsz[s]        <= head_rsz;
          store_bare[s]       <= head_bare;
          store_stride[s]     <= '0;
          store_stride_set[s] <= 1'b0;
          store_last_len[s]   <= '0;
          store_length[s]     <= '0;
          store_received[s]   <= '0;
          store_map[s]        <= '0;
          timer               <= '0;
        end

        // Stride from the first non-final fragment
        if (head_accept && !head_single && !head_final && (route_target == 1'(s)) && !(store_stride_set[s] && !route_open)) begin
          store_stride[s]     <= head_plen;
          store_stride_set[s] <= 1'b1;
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
          store_state[s] <= STORE_CLOSED;
          if (!pending[1 - s]) begin
            older <= 1'(s);
          end
        end

        if (check_pick && (check_pick_store == 1'(s))) begin
          store_state[s] <= STORE_CHECK;
        end

        if (check_finish && (check_store == 1'(s))) begin
          if (check_ready) begin
            store_state[s]  <= STORE_READY;
            store_length[s] <= 14'(check_total);
            if (!check_final_in) begin
              store_last_len[s] <= check_last;
            end
          end else begin
            store_state[s] <= STORE_FREE;
          end
        end

        if (pkt_valid && pkt_ready && (offer_store == 1'(s))) begin
          store_state[s] <= STORE_REPAIR;
        end

        if (pkt_done && repair_active && (repair_store == 1'(s))) begin
          store_state[s] <= STORE_FREE;
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dropped    <= 1'b0;
      event_timeout    <= 1'b0;
      event_incomplete <= 1'b0;
    end else begin
      event_dropped    <= head_drop | (check_finish & check_overlap);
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

    assign use_access  = (store_state[s] == STORE_REPAIR);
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

  assign acc_rdata  = store_rdata[repair_store];
  assign acc_rvalid = store_rvalid[repair_store];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_one_filling: assert (!((store_state[0] == STORE_FILL) && (store_state[1] == STORE_FILL)));
      a_one_repair: assert (!((store_state[0] == STORE_REPAIR) && (store_state[1] == STORE_REPAIR)));
      a_write_not_repair: assert (!(write_req[0] && (store_state[0] == STORE_REPAIR)) && !(write_req[1] && (store_state[1] == STORE_REPAIR)));
      a_write_filling: assert (!data_write || (store_state[frag_store] == STORE_FILL));
      a_frag_filling: assert (!frag_open || (store_state[frag_store] == STORE_FILL));
      a_findex_range: assert (!head_accept || (head_findex < head_fcount));
      a_write_bounds: assert (!data_write || (data_word_address < 11'd1024));
      a_received: assert (store_received[0] <= store_fcount[0] && store_received[1] <= store_fcount[1]);
      a_done_target: assert (!pkt_done || repair_active);
    end
  end

endmodule
