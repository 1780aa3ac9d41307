// ============================================================================
// vigor_rs_decoder.sv : RS(255,207) erasure decoder and AF packet reader
// ============================================================================

module vigor_rs_decoder #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  // The fragment store routes acc_* to the right macro itself.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pkt_store,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pkt_fec,
  input  logic [7:0]   pkt_rsk,
  input  logic [7:0]   pkt_rsz,
  input  logic [7:0]   pkt_fcount,
  input  logic [13:0]  pkt_stride,
  input  logic [13:0]  pkt_last_len,
  input  logic [13:0]  pkt_length,
  input  logic [127:0] pkt_map,

  output logic         acc_req,
  output logic         acc_we,
  output logic [9:0]   acc_addr,
  output logic [63:0]  acc_wdata,
  output logic [7:0]   acc_bmask,
  input  logic [63:0]  acc_rdata,
  input  logic         acc_rvalid,
  output logic         pkt_done,

  output logic         af_valid,
  input  logic         af_ready,
  output logic [7:0]   af_byte,
  output logic         af_first,
  output logic         af_last,

  output logic         busy,
  output logic         event_codeword,
  output logic         event_uncorrectable
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int PARITY    = 48;
  localparam int PASSES    = (PARITY + LANES - 1) / LANES;
  localparam int FIFO_SIZE = 4;

  localparam logic [1:0] FACTOR_ONE    = 2'd0;
  localparam logic [1:0] FACTOR_ZERO   = 2'd1;
  localparam logic [1:0] FACTOR_POINT  = 2'd2;
  localparam logic [1:0] FACTOR_SQUARE = 2'd3;
  localparam logic [1:0] POINT_HOLD    = 2'd0;
  localparam logic [1:0] POINT_BASE    = 2'd1;
  localparam logic [1:0] POINT_STEP    = 2'd2;
  localparam logic [1:0] POINT_LOAD    = 2'd3;
  localparam logic [1:0] DOT_HOLD      = 2'd0;
  localparam logic [1:0] DOT_CLEAR     = 2'd1;
  localparam logic [1:0] DOT_ADD       = 2'd2;

  // alpha^254, the locator of position 0
  localparam logic [7:0] FIRST_LOCATOR = 8'h8E;

  typedef enum logic [3:0] {
    S_IDLE,
    S_SIZE,
    S_CODEWORD_START,
    S_SYNDROME,
    S_SYNDROME_WAIT,
    S_FORNEY,
    S_CODEWORD_END,
    S_DROP,
    S_READ_START,
    S_READ,
    S_DONE
  } state_t;

  typedef enum logic [2:0] {
    F_IDLE,
    F_LOAD,
    F_EVALUATE,
    F_DERIVATIVE,
    F_DRAIN,
    F_FLUSH
  } forney_t;

  state_t      state;
  forney_t     forney_phase;

  // ==========================================================================
  // Packet description
  // ==========================================================================

  logic [7:0]   data_length;
  logic [6:0]   last_fragment;
  logic         single_fragment;
  logic [13:0]  stride;
  logic [12:0]  final_base;
  logic [127:0] fragment_map;
  logic [13:0]  size_remainder;
  logic [7:0]   code_length;
  logic [5:0]   rows;
  logic [5:0]   row;
  logic [5:0]   walk_increment;
  logic [13:0]  row_end;
  logic [13:0]  last_row_end;

  // ==========================================================================
  // Walker and row start
  // ==========================================================================

  logic [12:0]  walk_q;
  logic [6:0]   walk_fragment;
  logic [13:0]  walk_offset;
  logic [13:0]  walk_position;
  logic [4:0]   walk_pass;
  logic [7:0]   walk_locator;
  logic         walk_run;

  logic [12:0]  start_q;
  logic [6:0]   start_fragment;
  logic [13:0]  start_offset;

  logic         walk_wrap;
  logic [14:0]  walk_sum;
  logic [13:0]  walk_sum_less;
  logic         walk_step_wrap;
  logic         walk_final;
  logic [12:0]  walk_address;
  logic         walk_erased;
  logic         walk_settle;
  logic [6:0]   lookup_fragment;
  logic         lookup_erased;
  logic         walk_column;
  logic         walk_column_step;
  logic         walk_wrap_step;
  logic         walk_wrap_again;
  logic         walk_next_last;
  logic         walk_pass_end;
  logic         walk_row_last;
  logic         walk_row_end;
  logic         walk_go;
  logic         walk_issue_read;
  logic         walk_issue_write;
  logic         walk_push;
  logic         writeback_ready;
  logic         credit_ok;

  logic         start_wrap;
  logic [12:0]  start_next_q;
  logic [6:0]   start_next_fragment;
  logic [13:0]  start_next_offset;

  assign walk_final = !single_fragment && (walk_fragment == last_fragment);

  // A step crosses one fragment boundary in the same cycle, a second costs a stall
  assign walk_sum       = {1'b0, walk_offset} + 15'(walk_increment);
  assign walk_sum_less  = 14'(walk_sum - {1'b0, stride});
  assign walk_step_wrap = !single_fragment && (walk_fragment != last_fragment) && (walk_sum >= {1'b0, stride});

  assign walk_address   = walk_final ? (final_base + walk_offset[12:0]) : walk_q;
  assign lookup_erased  = !fragment_map[lookup_fragment];

  // walk_wrap and walk_column are registers, set up one step ahead so that
  // no comparison sits in the walker loop. A wrap follows a fragment step
  // only when the offset still reaches twice the stride.
  assign walk_column_step = (walk_position + 14'd1 < {6'd0, data_length}) || (walk_position >= 14'd206);
  assign walk_next_last   = walk_fragment + 7'd1 == last_fragment;
  assign walk_wrap_step   = !single_fragment && !walk_next_last && (walk_sum >= {stride, 1'b0});
  assign walk_wrap_again  = !single_fragment && !walk_next_last && ({1'b0, walk_offset} >= {stride, 1'b0});

  assign walk_pass_end  = walk_position == 14'd254;
  assign walk_row_end   = walk_position == (walk_row_last ? last_row_end : row_end);

  assign start_wrap          = !single_fragment && (start_fragment != last_fragment) && (start_offset + 14'd1 >= stride);
  assign start_next_q        = start_q + 13'd1;
  assign start_next_fragment = start_wrap ? start_fragment + 7'd1 : start_fragment;
  assign start_next_offset   = start_wrap ? 14'd0 : start_offset + 14'd1;

  // In the Forney state the walker writes the error values back, waiting at
  // each erased position until its value is out of the lanes. walk_erased
  // is a register so that the fragment map lookup stays out of this loop.
  // The lookup runs one fragment ahead from its own index register. After
  // a reload it points at the new fragment, and the walker settles for one
  // cycle to take it.
  always_comb begin
    walk_go = 1'b0;
    if (walk_run && !walk_wrap) begin
      case (state)
        S_SYNDROME: walk_go = !walk_settle;
        S_FORNEY:   walk_go = !walk_settle && (!(walk_column && walk_erased) || writeback_ready);
        S_READ:     walk_go = credit_ok;
        default:    walk_go = 1'b0;
      endcase
    end
  end

  assign walk_issue_read  = walk_go && ((state == S_READ) || ((state == S_SYNDROME) && walk_column && !walk_erased));
  assign walk_issue_write = walk_go && (state == S_FORNEY) && walk_column && walk_erased;
  assign walk_push       = walk_go && (state == S_SYNDROME) && (walk_pass == 5'd0) && walk_column && walk_erased;

  // ==========================================================================
  // Erasure list
  // ==========================================================================

  logic         write_valid;
  logic [5:0]   write_index;
  logic [7:0]   corrected;

  logic [6:0]   erasure_count;
  logic [6:0]   erasure_count_next;
  logic [6:0]   listed_count;
  // Entry k holds the locator of erasure k until its lane is loaded, then
  // its error value.
  logic [7:0]   erasure_list [PARITY];
  logic         list_clk [PARITY];
  logic         list_valid;
  logic [5:0]   list_index;
  logic [7:0]   list_data;
  logic [5:0]   locator_index;
  logic [7:0]   locator_read;
  logic [5:0]   value_count;
  logic [5:0]   writeback_index;

  assign erasure_count_next = erasure_count + {6'd0, walk_push};
  assign locator_read       = erasure_list[locator_index];

  // One registered write port for pushes and error values, which never
  // meet because they belong to different states.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid   <= 1'b0;
      list_index   <= 6'd0;
      list_data    <= 8'h00;
      listed_count <= 7'd0;
    end else begin
      list_valid   <= walk_push || write_valid;
      list_index   <= write_valid ? write_index : erasure_count[5:0];
      list_data    <= write_valid ? corrected : walk_locator;
      listed_count <= (state == S_CODEWORD_START) ? 7'd0 : erasure_count;
    end
  end

  for (genvar i = 0; i < PARITY; i++) begin : g_list
    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (list_valid && (list_index == 6'(i))),
      .scan_en (scan_en),
      .gclk    (list_clk[i])
    );

    logic [7:0] entry;

    always_ff @(posedge list_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 8'h00;
      end else begin
        entry <= list_data;
      end
    end

    assign erasure_list[i] = entry;
  end

  // ==========================================================================
  // Issue pipeline to the lanes and the output queue
  // ==========================================================================

  // Stage 1 is the cycle of the store request, stage 3 sees its read data.
  logic [3:1]   issue_valid;
  logic [3:1]   issue_read;
  logic [3:1]   issue_first;
  logic [3:1]   issue_last;
  logic [3:1]   issue_pass0;
  logic [3:1]   issue_output;
  logic [2:0]   issue_lane [3:1];
  logic [7:0]   issue_byte;
  logic         step_last;
  logic         capture;
  logic [4:0]   capture_pass;
  logic         pipe_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= '0;
      issue_read   <= '0;
      issue_first  <= '0;
      issue_last   <= '0;
      issue_pass0  <= '0;
      issue_output <= '0;
      for (int s = 1; s <= 3; s++) begin
        issue_lane[s] <= 3'd0;
      end
    end else begin
      issue_valid[1]  <= walk_go && (state != S_FORNEY);
      issue_read[1]   <= walk_issue_read;
      issue_first[1]  <= (state == S_READ) ? (walk_position == 14'd0) && (row == 6'd0) : (walk_position == 14'd0);
      issue_last[1]   <= (state == S_READ) ? walk_row_end && walk_row_last : walk_pass_end;
      issue_pass0[1]  <= walk_pass == 5'd0;
      issue_output[1] <= state == S_READ;
      issue_lane[1]   <= walk_address[2:0];
      for (int s = 2; s <= 3; s++) begin
        issue_valid[s]  <= issue_valid[s-1];
        issue_read[s]   <= issue_read[s-1];
        issue_first[s]  <= issue_first[s-1];
        issue_last[s]   <= issue_last[s-1];
        issue_pass0[s]  <= issue_pass0[s-1];
        issue_output[s] <= issue_output[s-1];
        issue_lane[s]   <= issue_lane[s-1];
      end
    end
  end

  assign issue_byte = (issue_read[3] && acc_rvalid) ? acc_rdata[8*issue_lane[3] +: 8] : 8'h00;

  // Last step of a pass reaches the lane accumulators two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_last <= 1'b0;
      capture   <= 1'b0;
    end else begin
      step_last <= issue_valid[3] && !issue_output[3] && issue_last[3];
      capture   <= step_last;
    end
  end

  assign pipe_empty = !(|issue_valid) && !step_last && !capture;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [1:0]   factor_select;
  logic [1:0]   point_select [LANES];
  logic [7:0]   lane_data;
  logic [7:0]   lane_data_next;
  logic [7:0]   coefficient;
  logic [1:0]   dot_select;
  logic [7:0]   lane_acc [LANES];
  logic [7:0]   lane_dot [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vigor_rs_lane #(
      .LANES (LANES),
      .INDEX (l)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .factor_select (factor_select),
      .data          (lane_data),
      .point_select  (point_select[l]),
      .point_value   (locator_read),
      .coefficient   (coefficient),
      .dot_select    (dot_select),
      .acc           (lane_acc[l]),
      .dot           (lane_dot[l])
    );
  end

  // ==========================================================================
  // Syndromes
  // ==========================================================================

  logic [7:0]   syndrome [PARITY];
  logic         syndrome_clk [PASSES];
  logic [7:0]   syndrome_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pass <= 5'd0;
    end else if (state == S_CODEWORD_START) begin
      capture_pass <= 5'd0;
    end else if (capture) begin
      capture_pass <= capture_pass + 5'd1;
    end
  end

  // One clock gate for the LANES syndromes of a pass
  for (genvar p = 0; p < PASSES; p++) begin : g_syndrome_gate
    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture && (capture_pass == 5'(p))),
      .scan_en (scan_en),
      .gclk    (syndrome_clk[p])
    );
  end

  for (genvar i = 0; i < PARITY; i++) begin : g_syndrome
    logic [7:0] entry;

    always_ff @(posedge syndrome_clk[i / LANES] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 8'h00;
      end else begin
        entry <= lane_acc[i % LANES];
      end
    end

    assign syndrome[i] = entry;
  end

  // ==========================================================================
  // Locator build, one coefficient a cycle while the syndromes run
  // ==========================================================================

  // Coefficient 0 is always one, and coefficient 48 is never needed.
  logic [7:0]   lambda [1:47];
  logic         lambda_clk [1:47];
  logic [5:0]   lambda_index;
  logic [5:0]   lambda_index_next;
  logic [7:0]   lambda_read;
  logic [7:0]   lambda_write;
  logic         lambda_clear;
  logic         lambda_load;
  logic [5:0]   lambda_load_read;
  logic [7:0]   lambda_value;
  logic         build_busy;
  logic [6:0]   build_index;
  logic [5:0]   build_read;
  logic [7:0]   build_locator;
  logic [7:0]   build_previous;
  logic [7:0]   build_product;
  logic         build_start;
  logic         build_done;

  assign lambda_read = (lambda_index == 6'd0) ? 8'h01 : lambda[lambda_index];

  // A locator joins the build once its list entry is written
  assign build_start = !build_busy && (build_index < listed_count) && (build_index < 7'd48) &&
                       ((state == S_SYNDROME) || (state == S_SYNDROME_WAIT));
  assign build_done  = !build_busy && (build_index == erasure_count);

  vigor_rs_gf_multiplier u_build (
    .a       (build_locator),
    .b       (lambda_read),
    .product (build_product)
  );

  // Coefficient t takes coefficient t - 1 times the locator, read one
  // index below the one written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_busy     <= 1'b0;
      build_index    <= 7'd0;
      build_read     <= 6'd0;
      build_locator  <= 8'h00;
      build_previous <= 8'h00;
    end else if (state == S_CODEWORD_START) begin
      build_busy  <= 1'b0;
      build_index <= 7'd0;
    end else if (build_start) begin
      // The new top coefficient starts from zero, except the 48th erasure
      // whose product term lands in the dropped coefficient 48.
      build_busy     <= 1'b1;
      build_locator  <= locator_read;
      build_read     <= (build_index == 7'd47) ? 6'd46 : build_index[5:0];
      build_previous <= (build_index == 7'd47) ? lambda[47] : 8'h00;
    end else if (build_busy) begin
      build_previous <= lambda_read;
      build_read     <= build_read - 6'd1;
      if (build_read == 6'd0) begin
        build_busy  <= 1'b0;
        build_index <= build_index + 7'd1;
      end
    end
  end

  // Coefficients, cleared at the codeword start. A new value is registered
  // before it fans out to the array, and it lands in time for the next
  // locator's first read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_load      <= 1'b0;
      lambda_load_read <= 6'd0;
      lambda_value     <= 8'h00;
    end else begin
      lambda_load      <= build_busy;
      lambda_load_read <= build_read;
      lambda_value     <= build_previous ^ build_product;
    end
  end

  assign lambda_clear = state == S_CODEWORD_START;
  assign lambda_write = lambda_clear ? 8'h00 : lambda_value;

  for (genvar i = 1; i < PARITY; i++) begin : g_lambda
    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (lambda_clear || (lambda_load && (lambda_load_read == 6'(i - 1)))),
      .scan_en (scan_en),
      .gclk    (lambda_clk[i])
    );

    logic [7:0] entry;

    always_ff @(posedge lambda_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 8'h00;
      end else begin
        entry <= lambda_write;
      end
    end

    assign lambda[i] = entry;
  end

  // ==========================================================================
  // Forney sequencer
  // ==========================================================================

  // The evaluator polynomial is never formed. With B_w the Horner value of
  // S_0..S_w at the locator X, the error value X Omega(1/X) / Lambda'(1/X)
  // equals sum(Lambda_(47-w) B_w) / sum(Lambda_t X^(47-t), t odd). Each lane
  // accumulates the numerator in its product register and ends holding the
  // denominator. A group of LANES erasures runs 48 evaluator steps, 24
  // derivative steps and LANES drain cycles in which the next points load.
  logic [5:0]   forney_step;
  logic [5:0]   forney_base;
  logic         forney_last_group;
  logic         forney_evaluate;
  logic         forney_derivative;
  logic         forney_drain;
  logic         point_loading;
  logic [5:0]   point_index;
  logic         mac_valid;
  logic [5:0]   mac_index;

  assign forney_evaluate   = forney_phase == F_EVALUATE;
  assign forney_derivative = forney_phase == F_DERIVATIVE;
  assign forney_drain      = forney_phase == F_DRAIN;
  assign point_loading     = (forney_phase == F_LOAD) || (forney_drain && !forney_last_group);

  // Each phase counts its own steps from zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forney_phase      <= F_IDLE;
      forney_step       <= 6'd0;
      forney_base       <= 6'd0;
      forney_last_group <= 1'b0;
      point_index       <= 6'd0;
    end else if (state != S_FORNEY) begin
      forney_phase      <= F_IDLE;
      forney_step       <= 6'd0;
      forney_base       <= 6'd0;
      forney_last_group <= 7'(LANES) >= erasure_count;
      point_index       <= 6'd0;
    end else begin
      if (point_loading) begin
        point_index <= point_index + 6'd1;
      end
      case (forney_phase)
        F_IDLE: begin
          forney_phase <= F_LOAD;
        end
        F_LOAD: begin
          if (forney_step == 6'(LANES - 1)) begin
            forney_phase <= F_EVALUATE;
            forney_step  <= 6'd0;
          end else begin
            forney_step <= forney_step + 6'd1;
          end
        end
        F_EVALUATE: begin
          if (forney_step == 6'd47) begin
            forney_phase <= F_DERIVATIVE;
            forney_step  <= 6'd0;
          end else begin
            forney_step <= forney_step + 6'd1;
          end
        end
        F_DERIVATIVE: begin
          if (forney_step == 6'd23) begin
            forney_phase <= F_DRAIN;
            forney_step  <= 6'd0;
          end else begin
            forney_step <= forney_step + 6'd1;
          end
        end
        F_DRAIN: begin
          if (forney_step == 6'(LANES - 1)) begin
            forney_step <= 6'd0;
            if (forney_last_group) begin
              forney_phase <= F_FLUSH;
            end else begin
              forney_phase      <= F_EVALUATE;
              forney_base       <= forney_base + 6'(LANES);
              forney_last_group <= 7'(forney_base) + 7'(2 * LANES) >= erasure_count;
            end
          end else begin
            forney_step <= forney_step + 6'd1;
          end
        end
        default: begin
          forney_step <= 6'd0;
        end
      endcase
    end
  end

  // Product accumulation runs one cycle behind the evaluator steps, reading
  // coefficient 47 - w for step w.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid   <= 1'b0;
      mac_index   <= 6'd0;
      coefficient <= 8'h00;
      dot_select  <= DOT_HOLD;
    end else begin
      mac_valid   <= forney_evaluate;
      mac_index   <= 6'd47 - forney_step;
      coefficient <= (mac_index == 6'd0) ? 8'h01 : lambda_read;
      if (!mac_valid) begin
        dot_select <= DOT_HOLD;
      end else if (mac_index == 6'd47) begin
        dot_select <= DOT_CLEAR;
      end else begin
        dot_select <= DOT_ADD;
      end
    end
  end

  // Shared read ports, indexed from registers only. The coefficient index
  // is registered from the next step of the build, the derivative or the
  // product accumulation, because its select fans out across the array.
  assign syndrome_read = syndrome[forney_step];

  always_comb begin
    if (build_start) begin
      lambda_index_next = (build_index == 7'd47) ? 6'd46 : build_index[5:0];
    end else if (build_busy && (build_read != 6'd0)) begin
      lambda_index_next = build_read - 6'd1;
    end else if (forney_evaluate && (forney_step == 6'd47)) begin
      lambda_index_next = 6'd1;
    end else if (forney_derivative && (forney_step != 6'd23)) begin
      lambda_index_next = {5'(forney_step + 6'd1), 1'b1};
    end else begin
      lambda_index_next = 6'd47 - forney_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_index <= 6'd0;
    end else begin
      lambda_index <= lambda_index_next;
    end
  end

  always_comb begin
    if (point_loading) begin
      locator_index = point_index;
    end else if (state == S_FORNEY) begin
      locator_index = writeback_index;
    end else begin
      locator_index = build_index[5:0];
    end
  end

  // Lane controls
  always_comb begin
    factor_select  = FACTOR_ONE;
    lane_data_next = 8'h00;
    for (int l = 0; l < LANES; l++) begin
      point_select[l] = POINT_HOLD;
    end
    if (state == S_FORNEY) begin
      if (forney_evaluate) begin
        factor_select  = (forney_step == 6'd0) ? FACTOR_ZERO : FACTOR_POINT;
        lane_data_next = syndrome_read;
      end else if (forney_derivative) begin
        factor_select  = (forney_step == 6'd0) ? FACTOR_ZERO : FACTOR_SQUARE;
        lane_data_next = lambda_read;
      end
      for (int l = 0; l < LANES; l++) begin
        if (point_loading && (forney_step == 6'(l))) begin
          point_select[l] = POINT_LOAD;
        end
      end
    end else if (issue_valid[3] && !issue_output[3]) begin
      factor_select  = issue_first[3] ? FACTOR_ZERO : FACTOR_POINT;
      lane_data_next = issue_byte;
      for (int l = 0; l < LANES; l++) begin
        if (issue_first[3]) begin
          point_select[l] = issue_pass0[3] ? POINT_BASE : POINT_STEP;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= 8'h00;
    end else begin
      lane_data <= lane_data_next;
    end
  end

  // ==========================================================================
  // Error values and write-back
  // ==========================================================================

  logic         drain_valid;
  logic [2:0]   drain_lane;
  logic [5:0]   drain_index;
  logic         value_valid;
  logic [7:0]   value_denominator;
  logic [7:0]   value_numerator;
  logic [5:0]   value_index;
  logic [7:0]   write_inverse;
  logic [7:0]   write_numerator;
  logic [7:0]   denominator_inverse;
  logic         out_empty;
  logic [7:0]   drain_acc;
  logic [7:0]   drain_dot;

  always_comb begin
    drain_acc = 8'h00;
    drain_dot = 8'h00;
    for (int l = 0; l < LANES; l++) begin
      if (drain_lane == 3'(l)) begin
        drain_acc = lane_acc[l];
        drain_dot = lane_dot[l];
      end
    end
  end

  vigor_rs_gf_inverse u_inverse (
    .value   (value_denominator),
    .inverse (denominator_inverse)
  );

  vigor_rs_gf_multiplier u_value (
    .a       (write_numerator),
    .b       (write_inverse),
    .product (corrected)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid       <= 1'b0;
      drain_lane        <= 3'd0;
      drain_index       <= 6'd0;
      value_valid       <= 1'b0;
      value_denominator <= 8'h00;
      value_numerator   <= 8'h00;
      value_index       <= 6'd0;
      write_valid       <= 1'b0;
      write_inverse     <= 8'h00;
      write_numerator   <= 8'h00;
      write_index       <= 6'd0;
    end else begin
      drain_valid <= forney_drain && (7'(forney_base) + 7'(forney_step) < erasure_count);
      drain_lane  <= forney_step[2:0];
      drain_index <= forney_base + forney_step;

      value_valid       <= drain_valid;
      value_denominator <= drain_acc;
      value_numerator   <= drain_dot;
      value_index       <= drain_index;

      write_valid     <= value_valid;
      write_inverse   <= denominator_inverse;
      write_numerator <= value_numerator;
      write_index     <= value_index;
    end
  end

  assign out_empty = !drain_valid && !value_valid && !write_valid && !list_valid;

  // Values are produced in erasure order, so a count tells the walker
  // which entries it can write back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_count     <= 6'd0;
      writeback_index <= 6'd0;
    end else if (state != S_FORNEY) begin
      value_count     <= 6'd0;
      writeback_index <= 6'd0;
    end else begin
      value_count <= value_count + 6'(list_valid);
      if (walk_issue_write) begin
        writeback_index <= writeback_index + 6'd1;
      end
    end
  end

  assign writeback_ready = (writeback_index < value_count) && !point_loading;

  // ==========================================================================
  // Store access
  // ==========================================================================

  // The written byte goes out in every byte position and bmask picks one,
  // so a single byte register drives the whole data bus.
  logic [7:0]   write_byte;

  assign acc_wdata = {8{write_byte}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req    <= 1'b0;
      acc_we     <= 1'b0;
      acc_addr   <= 10'd0;
      acc_bmask  <= 8'h00;
      write_byte <= 8'h00;
    end else begin
      acc_req    <= walk_issue_read || walk_issue_write;
      acc_we     <= walk_issue_write;
      acc_addr   <= walk_address[12:3];
      write_byte <= locator_read;
      acc_bmask  <= 8'h00;
      if (walk_issue_write) begin
        acc_bmask[walk_address[2:0]] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // Entry 0 is the head and drives af_* straight from its flops. A read is
  // issued against a credit, which the output returns when it pops.
  logic [9:0]   queue [FIFO_SIZE];
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic [2:0]   queue_slot;
  logic [2:0]   queue_credit;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_issue;

  assign queue_push       = issue_valid[3] && issue_output[3];
  assign queue_pop        = af_valid && af_ready;
  assign queue_issue      = walk_go && (state == S_READ);
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
  assign queue_slot       = queue_count - 3'(queue_pop);
  assign credit_ok        = queue_credit != 3'd0;

  assign af_byte  = queue[0][7:0];
  assign af_first = queue[0][8];
  assign af_last  = queue[0][9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      af_valid     <= 1'b0;
      queue_count  <= 3'd0;
      queue_credit <= 3'(FIFO_SIZE);
      for (int i = 0; i < FIFO_SIZE; i++) begin
        queue[i] <= 10'd0;
      end
    end else begin
      if (queue_pop) begin
        for (int i = 0; i < FIFO_SIZE - 1; i++) begin
          queue[i] <= queue[i+1];
        end
      end
      if (queue_push) begin
        for (int i = 0; i < FIFO_SIZE; i++) begin
          if (queue_slot == 3'(i)) begin
            queue[i] <= {issue_last[3], issue_first[3], issue_byte};
          end
        end
      end
      queue_count  <= queue_count_next;
      queue_credit <= queue_credit - 3'(queue_issue) + 3'(queue_pop);
      af_valid     <= queue_count_next != 3'd0;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign pkt_ready = state == S_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= S_IDLE;
      data_length         <= 8'd0;
      last_fragment       <= 7'd0;
      single_fragment     <= 1'b1;
      stride              <= 14'd0;
      final_base          <= 13'd0;
      fragment_map        <= '0;
      size_remainder      <= 14'd0;
      code_length         <= 8'd0;
      rows                <= 6'd0;
      row                 <= 6'd0;
      walk_row_last       <= 1'b1;
      walk_increment      <= 6'd1;
      row_end             <= 14'd0;
      last_row_end        <= 14'd0;
      busy                <= 1'b0;
      pkt_done            <= 1'b0;
      event_codeword      <= 1'b0;
      event_uncorrectable <= 1'b0;
      erasure_count       <= 7'd0;
      walk_run            <= 1'b0;
      walk_q              <= 13'd0;
      walk_fragment       <= 7'd0;
      walk_offset         <= 14'd0;
      walk_position       <= 14'd0;
      walk_pass           <= 5'd0;
      walk_locator        <= FIRST_LOCATOR;
      walk_erased         <= 1'b0;
      walk_settle         <= 1'b0;
      lookup_fragment     <= 7'd0;
      walk_wrap           <= 1'b0;
      walk_column         <= 1'b0;
      start_q             <= 13'd0;
      start_fragment      <= 7'd0;
      start_offset        <= 14'd0;
    end else begin
      pkt_done            <= 1'b0;
      event_codeword      <= 1'b0;
      event_uncorrectable <= 1'b0;

      // Walker: one fragment wrap a cycle, else one position
      walk_settle <= 1'b0;
      if (walk_settle) begin
        walk_erased     <= lookup_erased;
        lookup_fragment <= lookup_fragment + 7'd1;
      end
      if (walk_run && walk_wrap) begin
        walk_offset     <= walk_offset - stride;
        walk_fragment   <= walk_fragment + 7'd1;
        walk_erased     <= lookup_erased;
        lookup_fragment <= lookup_fragment + 7'd1;
        walk_wrap       <= walk_wrap_again;
      end else if (walk_go) begin
        if ((state == S_READ) || walk_column) begin
          walk_q <= walk_q + 13'(walk_increment);
          if (walk_step_wrap) begin
            walk_offset     <= walk_sum_less;
            walk_fragment   <= walk_fragment + 7'd1;
            walk_erased     <= lookup_erased;
            lookup_fragment <= lookup_fragment + 7'd1;
            walk_wrap       <= walk_wrap_step;
          end else begin
            walk_offset <= walk_sum[13:0];
          end
        end
        if ((state == S_FORNEY) && (walk_position + 14'd1 == {6'd0, data_length})) begin
          walk_position <= 14'd207;
          walk_column   <= 1'b1;
        end else begin
          walk_position <= walk_position + 14'd1;
          walk_column   <= walk_column_step;
        end
        walk_locator  <= walk_locator[0] ? (((walk_locator ^ 8'h1D) >> 1) | 8'h80) : (walk_locator >> 1);
      end
      erasure_count <= (erasure_count_next > 7'd49) ? 7'd49 : erasure_count_next;

      case (state)
        // The description loads in every idle cycle, so that pkt_valid
        // only steers the state and never the wide enables.
        S_IDLE: begin
          data_length     <= pkt_rsk;
          last_fragment   <= 7'(pkt_fcount - 8'd1);
          single_fragment <= pkt_fcount <= 8'd1;
          stride          <= pkt_stride;
          final_base      <= 13'(14'd8192 - pkt_last_len);
          fragment_map    <= pkt_map;
          size_remainder  <= pkt_length;
          code_length     <= pkt_rsk + 8'd48;
          start_q         <= 13'd0;
          start_fragment  <= 7'd0;
          start_offset    <= 14'd0;
          row             <= 6'd0;
          walk_row_last   <= !pkt_fec;
          if (pkt_fec) begin
            rows         <= 6'd0;
            row_end      <= 14'(pkt_rsk) - 14'd1;
            last_row_end <= 14'(pkt_rsk) - 14'(pkt_rsz) - 14'd1;
          end else begin
            rows           <= 6'd1;
            walk_increment <= 6'd1;
            row_end        <= pkt_length - 14'd1;
            last_row_end   <= pkt_length - 14'd1;
          end
          if (pkt_valid) begin
            busy  <= pkt_fec;
            if (pkt_fec) begin
              state <= S_SIZE;
            end else begin
              state <= S_READ_START;
            end
          end
        end

        // Rows c = L / (RSk + 48) by repeated subtraction
        S_SIZE: begin
          if (size_remainder >= 14'(code_length)) begin
            size_remainder <= size_remainder - 14'(code_length);
            rows           <= rows + 6'd1;
          end else if (rows == 6'd0) begin
            busy  <= 1'b0;
            state <= S_DONE;
          end else begin
            walk_increment <= rows;
            walk_row_last  <= rows == 6'd1;
            state          <= S_CODEWORD_START;
          end
        end

        S_CODEWORD_START: begin
          erasure_count   <= 7'd0;
          walk_run        <= 1'b1;
          walk_q          <= start_q;
          walk_fragment   <= start_fragment;
          walk_settle     <= 1'b1;
          lookup_fragment <= start_fragment;
          walk_offset     <= start_offset;
          walk_position   <= 14'd0;
          walk_wrap       <= 1'b0;
          walk_column     <= data_length != 8'd0;
          walk_pass       <= 5'd0;
          walk_locator    <= FIRST_LOCATOR;
          state           <= S_SYNDROME;
        end

        // The walker reloads at every pass end. After the last pass it is
        // stopped, so the reload does not wait for the erasure count.
        S_SYNDROME: begin
          if (walk_go && walk_pass_end) begin
            walk_q          <= start_q;
            walk_fragment   <= start_fragment;
            walk_settle     <= 1'b1;
            lookup_fragment <= start_fragment;
            walk_offset     <= start_offset;
            walk_position   <= 14'd0;
            walk_wrap       <= 1'b0;
            walk_column     <= data_length != 8'd0;
            walk_pass       <= walk_pass + 5'd1;
            walk_locator    <= FIRST_LOCATOR;
            if ((walk_pass == 5'd0) && (erasure_count_next > 7'd48)) begin
              walk_run <= 1'b0;
              state    <= S_DROP;
            end else if ((walk_pass == 5'd0) && (erasure_count_next == 7'd0)) begin
              walk_run <= 1'b0;
              state    <= S_CODEWORD_END;
            end else if (walk_pass == 5'(PASSES - 1)) begin
              walk_run <= 1'b0;
              state    <= S_SYNDROME_WAIT;
            end
          end
        end

        S_SYNDROME_WAIT: begin
          if (pipe_empty && build_done) begin
            walk_run        <= 1'b1;
            walk_q          <= start_q;
            walk_fragment   <= start_fragment;
            walk_settle     <= 1'b1;
            lookup_fragment <= start_fragment;
            walk_offset     <= start_offset;
            walk_position   <= 14'd0;
            walk_wrap       <= 1'b0;
            walk_column     <= data_length != 8'd0;
            state           <= S_FORNEY;
          end
        end

        S_FORNEY: begin
          if (walk_issue_write && (7'(writeback_index) + 7'd1 == erasure_count)) begin
            walk_run <= 1'b0;
          end
          if ((forney_phase == F_FLUSH) && out_empty && !walk_run) begin
            state <= S_CODEWORD_END;
          end
        end

        S_CODEWORD_END: begin
          if (pipe_empty && out_empty) begin
            event_codeword <= 1'b1;
            if (walk_row_last) begin
              busy  <= 1'b0;
              state <= S_READ_START;
            end else begin
              row            <= row + 6'd1;
              walk_row_last  <= row + 6'd2 == rows;
              start_q        <= start_next_q;
              start_fragment <= start_next_fragment;
              start_offset   <= start_next_offset;
              state          <= S_CODEWORD_START;
            end
          end
        end

        S_DROP: begin
          if (pipe_empty) begin
            busy                <= 1'b0;
            event_uncorrectable <= 1'b1;
            pkt_done            <= 1'b1;
            state               <= S_IDLE;
          end
        end

        S_READ_START: begin
          row            <= 6'd0;
          walk_row_last  <= rows == 6'd1;
          start_q        <= 13'd0;
          start_fragment <= 7'd0;
          start_offset   <= 14'd0;
          walk_run       <= 1'b1;
          walk_q         <= 13'd0;
          walk_fragment  <= 7'd0;
          walk_offset    <= 14'd0;
          walk_position  <= 14'd0;
          walk_wrap      <= 1'b0;
          walk_column    <= data_length != 8'd0;
          state          <= S_READ;
        end

        S_READ: begin
          if (walk_go && walk_row_end) begin
            if (walk_row_last) begin
              walk_run <= 1'b0;
            end else begin
              row            <= row + 6'd1;
              walk_row_last  <= row + 6'd2 == rows;
              start_q        <= start_next_q;
              start_fragment <= start_next_fragment;
              start_offset   <= start_next_offset;
              walk_q         <= start_next_q;
              walk_fragment  <= start_next_fragment;
              walk_offset    <= start_next_offset;
              walk_position  <= 14'd0;
              walk_wrap      <= 1'b0;
              walk_column    <= data_length != 8'd0;
            end
          end
          if (queue_pop && af_last) begin
            state <= S_DONE;
          end
        end

        default: begin
          pkt_done <= 1'b1;
          state    <= S_IDLE;
        end
      endcase

      a_idle_quiet: assert (!((state == S_IDLE) && acc_req));
      a_write_in_order: assert (!walk_issue_write || (writeback_index < value_count));
      a_read_returns: assert (!issue_read[3] || acc_rvalid);
      a_count_bound: assert (erasure_count <= 7'd49);
      a_build_before_evaluate: assert (!(build_busy && (state == S_FORNEY)));
      a_queue_bound: assert (queue_count <= 3'(FIFO_SIZE));
      a_credit_bound: assert (queue_credit <= 3'(FIFO_SIZE));
    end
  end

endmodule
