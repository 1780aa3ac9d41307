// ============================================================================
// vigor_rs_decoder.sv : RS(255,207) erasure decoder and AF packet reader
// ============================================================================

module vigor_rs_decoder #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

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
  localparam int DRAIN_END = 72 + LANES;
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

  typedef enum logic [1:0] {
    F_LOAD,
    F_RUN,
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
  logic         walk_in_data;
  logic         walk_in_parity;
  logic         walk_column;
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

  assign walk_wrap  = !single_fragment && (walk_fragment != last_fragment) && (walk_offset >= stride);
  assign walk_final = !single_fragment && (walk_fragment == last_fragment);

  // A step crosses one fragment boundary in the same cycle, a second costs a stall
  assign walk_sum       = {1'b0, walk_offset} + 15'(walk_increment);
  assign walk_sum_less  = 14'(walk_sum - {1'b0, stride});
  assign walk_step_wrap = !single_fragment && (walk_fragment != last_fragment) && (walk_sum >= {1'b0, stride});

  assign walk_address   = walk_final ? (final_base + walk_offset[12:0]) : walk_q;
  assign walk_erased    = !fragment_map[walk_fragment];
  assign walk_in_data   = walk_position < {6'd0, data_length};
  assign walk_in_parity = walk_position >= 14'd207;
  assign walk_column    = walk_in_data || walk_in_parity;
  assign walk_pass_end  = walk_position == 14'd254;
  assign walk_row_last  = row == rows - 6'd1;
  assign walk_row_end   = walk_position == (walk_row_last ? last_row_end : row_end);

  assign start_wrap          = !single_fragment && (start_fragment != last_fragment) && (start_offset + 14'd1 >= stride);
  assign start_next_q        = start_q + 13'd1;
  assign start_next_fragment = start_wrap ? start_fragment + 7'd1 : start_fragment;
  assign start_next_offset   = start_wrap ? 14'd0 : start_offset + 14'd1;

  // In the Forney state the walker writes the error values back, waiting at
  // each erased position until its value is out of the lanes.
  always_comb begin
    walk_go = 1'b0;
    if (walk_run && !walk_wrap) begin
      case (state)
        S_SYNDROME: walk_go = 1'b1;
        S_FORNEY:   walk_go = !(walk_column && walk_erased) || writeback_ready;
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
  // Entry k holds the locator of erasure k until its lane is loaded, then
  // its error value.
  logic [7:0]   erasure_list [PARITY];
  logic [5:0]   locator_index;
  logic [7:0]   locator_read;
  logic [5:0]   value_count;
  logic [5:0]   writeback_index;

  assign erasure_count_next = erasure_count + {6'd0, walk_push};

  always_comb begin
    locator_read = 8'h00;
    for (int i = 0; i < PARITY; i++) begin
      if (locator_index == 6'(i)) begin
        locator_read = erasure_list[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PARITY; i++) begin
        erasure_list[i] <= 8'h00;
      end
    end else if (walk_push) begin
      for (int i = 0; i < PARITY; i++) begin
        if (erasure_count == 7'(i)) begin
          erasure_list[i] <= walk_locator;
        end
      end
    end else if (write_valid) begin
      for (int i = 0; i < PARITY; i++) begin
        if (write_index == 6'(i)) begin
          erasure_list[i] <= corrected;
        end
      end
    end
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
  logic [5:0]   syndrome_index;
  logic [7:0]   syndrome_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pass <= 5'd0;
      for (int i = 0; i < PARITY; i++) begin
        syndrome[i] <= 8'h00;
      end
    end else if (state == S_CODEWORD_START) begin
      capture_pass <= 5'd0;
    end else if (capture) begin
      capture_pass <= capture_pass + 5'd1;
      for (int i = 0; i < PARITY; i++) begin
        if (capture_pass == 5'(i / LANES)) begin
          syndrome[i] <= lane_acc[i % LANES];
        end
      end
    end
  end

  always_comb begin
    syndrome_read = 8'h00;
    for (int i = 0; i < PARITY; i++) begin
      if (syndrome_index == 6'(i)) begin
        syndrome_read = syndrome[i];
      end
    end
  end

  // ==========================================================================
  // Locator build, one coefficient a cycle while the syndromes run
  // ==========================================================================

  // Coefficient 0 is always one, and coefficient 48 is never needed.
  logic [7:0]   lambda [1:47];
  logic [5:0]   lambda_index;
  logic [7:0]   lambda_read;
  logic         build_busy;
  logic [6:0]   build_index;
  logic [5:0]   build_term;
  logic [7:0]   build_locator;
  logic [7:0]   build_previous;
  logic [7:0]   build_product;
  logic         build_start;
  logic         build_done;

  always_comb begin
    lambda_read = (lambda_index == 6'd0) ? 8'h01 : 8'h00;
    for (int i = 1; i < PARITY; i++) begin
      if (lambda_index == 6'(i)) begin
        lambda_read = lambda[i];
      end
    end
  end

  assign build_start = !build_busy && (build_index < erasure_count) && (build_index < 7'd48) &&
                       ((state == S_SYNDROME) || (state == S_SYNDROME_WAIT));
  assign build_done  = !build_busy && (build_index == erasure_count);

  vigor_rs_gf_multiplier u_build (
    .a       (build_locator),
    .b       (lambda_read),
    .product (build_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_busy     <= 1'b0;
      build_index    <= 7'd0;
      build_term     <= 6'd0;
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
      build_term     <= (build_index == 7'd47) ? 6'd47 : build_index[5:0] + 6'd1;
      build_previous <= (build_index == 7'd47) ? lambda[47] : 8'h00;
    end else if (build_busy) begin
      build_previous <= lambda_read;
      build_term     <= build_term - 6'd1;
      if (build_term == 6'd1) begin
        build_busy  <= 1'b0;
        build_index <= build_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i < PARITY; i++) begin
        lambda[i] <= 8'h00;
      end
    end else if (state == S_CODEWORD_START) begin
      for (int i = 1; i < PARITY; i++) begin
        lambda[i] <= 8'h00;
      end
    end else if (build_busy) begin
      for (int i = 1; i < PARITY; i++) begin
        if (build_term == 6'(i)) begin
          lambda[i] <= build_previous ^ build_product;
        end
      end
    end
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
  logic [6:0]   forney_step;
  logic [5:0]   forney_base;
  logic         forney_last_group;
  logic         forney_evaluate;
  logic         forney_derivative;
  logic         forney_drain;
  logic [6:0]   drain_lane_wide;
  logic [4:0]   derivative_term;
  logic [5:0]   drain_next_index;
  logic         mac_valid;
  logic [5:0]   mac_term;

  assign forney_last_group = 7'(forney_base) + 7'(LANES) >= erasure_count;
  assign forney_evaluate   = (state == S_FORNEY) && (forney_phase == F_RUN) && (forney_step < 7'd48);
  assign forney_derivative = (state == S_FORNEY) && (forney_phase == F_RUN) && (forney_step >= 7'd48) && (forney_step < 7'd72);
  assign forney_drain      = (state == S_FORNEY) && (forney_phase == F_RUN) && (forney_step >= 7'd72);
  assign drain_lane_wide   = forney_step - 7'd72;
  assign derivative_term   = 5'(forney_step - 7'd48);
  assign drain_next_index  = forney_base + 6'(LANES) + drain_lane_wide[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forney_phase <= F_LOAD;
      forney_step  <= 7'd0;
      forney_base  <= 6'd0;
    end else if (state != S_FORNEY) begin
      forney_phase <= F_LOAD;
      forney_step  <= 7'd0;
      forney_base  <= 6'd0;
    end else begin
      case (forney_phase)
        F_LOAD: begin
          if (forney_step == 7'(LANES - 1)) begin
            forney_phase <= F_RUN;
            forney_step  <= 7'd0;
          end else begin
            forney_step <= forney_step + 7'd1;
          end
        end
        F_RUN: begin
          if (forney_step == 7'(DRAIN_END - 1)) begin
            forney_step <= 7'd0;
            if (forney_last_group) begin
              forney_phase <= F_FLUSH;
            end else begin
              forney_base <= forney_base + 6'(LANES);
            end
          end else begin
            forney_step <= forney_step + 7'd1;
          end
        end
        default: begin
          forney_step <= 7'd0;
        end
      endcase
    end
  end

  // Product accumulation runs one cycle behind the evaluator steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid   <= 1'b0;
      mac_term    <= 6'd0;
      coefficient <= 8'h00;
      dot_select  <= DOT_HOLD;
    end else begin
      mac_valid   <= forney_evaluate;
      mac_term    <= forney_step[5:0];
      coefficient <= (mac_term == 6'd47) ? 8'h01 : lambda_read;
      if (!mac_valid) begin
        dot_select <= DOT_HOLD;
      end else if (mac_term == 6'd0) begin
        dot_select <= DOT_CLEAR;
      end else begin
        dot_select <= DOT_ADD;
      end
    end
  end

  // Shared read ports
  always_comb begin
    syndrome_index = forney_step[5:0];
    if (build_busy) begin
      lambda_index = build_term - 6'd1;
    end else if (forney_derivative) begin
      lambda_index = {derivative_term, 1'b1};
    end else begin
      lambda_index = 6'd47 - mac_term;
    end
    if ((state == S_FORNEY) && (forney_phase == F_LOAD)) begin
      locator_index = forney_step[5:0];
    end else if (forney_drain && !forney_last_group) begin
      locator_index = drain_next_index;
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
        factor_select  = (forney_step == 7'd0) ? FACTOR_ZERO : FACTOR_POINT;
        lane_data_next = syndrome_read;
      end else if (forney_derivative) begin
        factor_select  = (forney_step == 7'd48) ? FACTOR_ZERO : FACTOR_SQUARE;
        lane_data_next = lambda_read;
      end
      for (int l = 0; l < LANES; l++) begin
        if ((forney_phase == F_LOAD) && (forney_step == 7'(l))) begin
          point_select[l] = POINT_LOAD;
        end
        if (forney_drain && (drain_lane_wide == 7'(l)) && !forney_last_group) begin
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
  logic [6:0]   drain_lane;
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
      if (drain_lane == 7'(l)) begin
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
      drain_lane        <= 7'd0;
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
      drain_valid <= forney_drain && (7'(forney_base) + drain_lane_wide < erasure_count);
      drain_lane  <= drain_lane_wide;
      drain_index <= forney_base + drain_lane_wide[5:0];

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

  assign out_empty = !drain_valid && !value_valid && !write_valid;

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
      value_count <= value_count + 6'(write_valid);
      if (walk_issue_write) begin
        writeback_index <= writeback_index + 6'd1;
      end
    end
  end

  assign writeback_ready = (writeback_index < value_count) && (forney_phase != F_LOAD) &&
                           !(forney_drain && !forney_last_group);

  // ==========================================================================
  // Store access
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req   <= 1'b0;
      acc_we    <= 1'b0;
      acc_addr  <= 10'd0;
      acc_wdata <= 64'd0;
      acc_bmask <= 8'h00;
    end else begin
      acc_req   <= walk_issue_read || walk_issue_write;
      acc_we    <= walk_issue_write;
      acc_addr  <= walk_address[12:3];
      acc_bmask <= 8'h00;
      if (walk_issue_write) begin
        acc_wdata                    <= {8{locator_read}};
        acc_bmask[walk_address[2:0]] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [9:0]   queue [FIFO_SIZE];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   queue_pending;
  logic         queue_push;
  logic         queue_pop;

  assign queue_push    = issue_valid[3] && issue_output[3];
  assign queue_pop     = af_valid && af_ready;
  assign queue_pending = 3'(issue_valid[1] && issue_output[1]) + 3'(issue_valid[2] && issue_output[2]) +
                         3'(issue_valid[3] && issue_output[3]);
  assign credit_ok     = queue_count + queue_pending < 3'(FIFO_SIZE);

  assign af_valid = queue_count != 3'd0;
  assign af_byte  = queue[queue_read][7:0];
  assign af_first = queue[queue_read][8];
  assign af_last  = queue[queue_read][9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
      for (int i = 0; i < FIFO_SIZE; i++) begin
        queue[i] <= 10'd0;
      end
    end else begin
      if (queue_push) begin
        queue[queue_write] <= {issue_last[3], issue_first[3], issue_byte};
        queue_write        <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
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
      start_q             <= 13'd0;
      start_fragment      <= 7'd0;
      start_offset        <= 14'd0;
    end else begin
      pkt_done            <= 1'b0;
      event_codeword      <= 1'b0;
      event_uncorrectable <= 1'b0;

      // Walker: one fragment wrap a cycle, else one position
      if (walk_run && walk_wrap) begin
        walk_offset   <= walk_offset - stride;
        walk_fragment <= walk_fragment + 7'd1;
      end else if (walk_go) begin
        if ((state == S_READ) || walk_column) begin
          walk_q <= walk_q + 13'(walk_increment);
          if (walk_step_wrap) begin
            walk_offset   <= walk_sum_less;
            walk_fragment <= walk_fragment + 7'd1;
          end else begin
            walk_offset <= walk_sum[13:0];
          end
        end
        if ((state == S_FORNEY) && (walk_position + 14'd1 == {6'd0, data_length})) begin
          walk_position <= 14'd207;
        end else begin
          walk_position <= walk_position + 14'd1;
        end
        walk_locator  <= walk_locator[0] ? (((walk_locator ^ 8'h1D) >> 1) | 8'h80) : (walk_locator >> 1);
      end
      erasure_count <= (erasure_count_next > 7'd49) ? 7'd49 : erasure_count_next;

      case (state)
        S_IDLE: begin
          if (pkt_valid) begin
            data_length     <= pkt_rsk;
            last_fragment   <= 7'(pkt_fcount - 8'd1);
            single_fragment <= pkt_fcount <= 8'd1;
            stride          <= pkt_stride;
            final_base      <= 13'(14'd8192 - pkt_last_len);
            fragment_map    <= pkt_map;
            size_remainder  <= pkt_length;
            code_length     <= pkt_rsk + 8'd48;
            rows            <= 6'd0;
            start_q         <= 13'd0;
            start_fragment  <= 7'd0;
            start_offset    <= 14'd0;
            row             <= 6'd0;
            if (pkt_fec) begin
              busy           <= 1'b1;
              row_end        <= 14'(pkt_rsk) - 14'd1;
              last_row_end   <= 14'(pkt_rsk) - 14'(pkt_rsz) - 14'd1;
              state          <= S_SIZE;
            end else begin
              rows           <= 6'd1;
              walk_increment <= 6'd1;
              row_end        <= pkt_length - 14'd1;
              last_row_end   <= pkt_length - 14'd1;
              state          <= S_READ_START;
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
            state          <= S_CODEWORD_START;
          end
        end

        S_CODEWORD_START: begin
          erasure_count <= 7'd0;
          walk_run      <= 1'b1;
          walk_q        <= start_q;
          walk_fragment <= start_fragment;
          walk_offset   <= start_offset;
          walk_position <= 14'd0;
          walk_pass     <= 5'd0;
          walk_locator  <= FIRST_LOCATOR;
          state         <= S_SYNDROME;
        end

        S_SYNDROME: begin
          if (walk_go && walk_pass_end) begin
            if ((walk_pass == 5'd0) && (erasure_count_next > 7'd48)) begin
              walk_run <= 1'b0;
              state    <= S_DROP;
            end else if ((walk_pass == 5'd0) && (erasure_count_next == 7'd0)) begin
              walk_run <= 1'b0;
              state    <= S_CODEWORD_END;
            end else if (walk_pass == 5'(PASSES - 1)) begin
              walk_run <= 1'b0;
              state    <= S_SYNDROME_WAIT;
            end else begin
              walk_q        <= start_q;
              walk_fragment <= start_fragment;
              walk_offset   <= start_offset;
              walk_position <= 14'd0;
              walk_pass     <= walk_pass + 5'd1;
              walk_locator  <= FIRST_LOCATOR;
            end
          end
        end

        S_SYNDROME_WAIT: begin
          if (pipe_empty && build_done) begin
            walk_run      <= 1'b1;
            walk_q        <= start_q;
            walk_fragment <= start_fragment;
            walk_offset   <= start_offset;
            walk_position <= 14'd0;
            state         <= S_FORNEY;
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
          start_q        <= 13'd0;
          start_fragment <= 7'd0;
          start_offset   <= 14'd0;
          walk_run       <= 1'b1;
          walk_q         <= 13'd0;
          walk_fragment  <= 7'd0;
          walk_offset    <= 14'd0;
          walk_position  <= 14'd0;
          state          <= S_READ;
        end

        S_READ: begin
          if (walk_go && walk_row_end) begin
            if (walk_row_last) begin
              walk_run <= 1'b0;
            end else begin
              row            <= row + 6'd1;
              start_q        <= start_next_q;
              start_fragment <= start_next_fragment;
              start_offset   <= start_next_offset;
              walk_q         <= start_next_q;
              walk_fragment  <= start_next_fragment;
              walk_offset    <= start_next_offset;
              walk_position  <= 14'd0;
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
    end
  end

endmodule
