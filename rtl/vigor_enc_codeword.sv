// ============================================================================
// vigor_enc_codeword.sv : word fetch and block sequencer of one codeword
// ============================================================================

module vigor_enc_codeword (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        source_zero,
  input  logic        source_fib,
  input  logic [9:0]  first_word,
  input  logic [10:0] l1,
  input  logic [4:0]  pi1,
  input  logic [9:0]  l2,
  input  logic [4:0]  pi2,
  output logic        done,
  output logic        fetch_req,
  output logic [9:0]  fetch_word,
  input  logic [63:0] rd_data,
  input  logic        rd_rvalid,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_take
);

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_FIRST,
    PH_SECOND,
    PH_TAIL0,
    PH_TAIL1,
    PH_FLUSH
  } phase_t;

  // Muted FIB: 0xFF, 29 zero bytes and the inverted CCITT CRC of those
  // 30 bytes, which is 0xA8A8
  localparam logic [63:0] FIB_HEAD = 64'h0000_0000_0000_00FF;
  localparam logic [63:0] FIB_TAIL = 64'hA8A8_0000_0000_0000;

  phase_t      phase;
  logic        busy;
  logic        zero_data;
  logic        fib_data;
  logic [9:0]  second_blocks;
  logic [4:0]  second_pi;
  logic [11:0] blocks_left;
  logic [2:0]  block_step;
  logic [4:0]  pi_index;
  logic [31:0] vector;
  logic [15:0] mask;
  logic        coding;
  logic        tail;
  logic        step;
  logic        step_ready;
  logic        coder_empty;
  logic        last_block_step;

  // Word fetch
  logic [9:0]  fetch_address;
  logic [9:0]  fetch_index;
  logic [11:0] words_left;
  logic        in_flight;
  logic        spare_full;
  logic [63:0] spare_word;
  logic [63:0] spare_next;
  logic        spare_load;
  logic        fetch_issue;
  logic        fetch_local;
  logic        spare_clk;
  logic [63:0] current_bits;
  logic [4:0]  current_nibbles;
  logic        current_more;
  logic        current_last;
  logic        current_load;

  assign busy       = (phase != PH_IDLE);
  assign step       = step_ready && (tail || (coding && current_more));
  assign last_block_step = (block_step == 3'd7);

  // Fetch, one word ahead
  assign fetch_issue = busy && (words_left != 12'd0) && !spare_full && !in_flight;
  assign fetch_local = zero_data || fib_data;
  assign fetch_req   = fetch_issue && !fetch_local;
  assign fetch_word  = fetch_address;
  assign spare_load  = (fetch_issue && fetch_local) || (in_flight && rd_rvalid);

  always_comb begin
    if (zero_data) begin
      spare_next = '0;
    end else if (fib_data && fetch_index[1:0] == 2'd0) begin
      spare_next = FIB_HEAD;
    end else if (fib_data && fetch_index[1:0] == 2'd3) begin
      spare_next = FIB_TAIL;
    end else if (fib_data) begin
      spare_next = '0;
    end else begin
      spare_next = rd_data;
    end
  end

  vigor_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_word <= spare_next;
  end

  assign current_load = spare_full && (!current_more || (step && coding && current_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_address <= '0;
      fetch_index   <= '0;
      words_left    <= '0;
      in_flight     <= 1'b0;
      spare_full    <= 1'b0;
    end else if (start) begin
      fetch_address <= first_word;
      fetch_index   <= '0;
      words_left    <= ({1'b0, l1} + {2'd0, l2}) >> 1;
      in_flight     <= 1'b0;
      spare_full    <= 1'b0;
    end else begin
      if (fetch_issue) begin
        fetch_address <= fetch_address + 10'd1;
        fetch_index   <= fetch_index + 10'd1;
        words_left    <= words_left - 12'd1;
      end
      if (fetch_req) begin
        in_flight <= 1'b1;
      end else if (rd_rvalid) begin
        in_flight <= 1'b0;
      end
      if (spare_load) begin
        spare_full <= 1'b1;
      end else if (current_load) begin
        spare_full <= 1'b0;
      end
    end
  end

  // Current word, bytes reordered so that the next nibble is in bits 63:60.
  // Flags for a nonzero count and a count of one are kept beside it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bits    <= '0;
      current_nibbles <= '0;
      current_more    <= 1'b0;
      current_last    <= 1'b0;
    end else if (start) begin
      current_nibbles <= '0;
      current_more    <= 1'b0;
      current_last    <= 1'b0;
    end else if (current_load) begin
      current_nibbles <= 5'd16;
      current_more    <= 1'b1;
      current_last    <= 1'b0;
      for (int b = 0; b < 8; b++) begin
        current_bits[63-8*b -: 8] <= spare_word[8*b +: 8];
      end
    end else if (step && coding) begin
      current_bits    <= {current_bits[59:0], 4'd0};
      current_nibbles <= current_nibbles - 5'd1;
      current_more    <= !current_last;
      current_last    <= (current_nibbles == 5'd2);
    end
  end

  // Block sequencer, coding and tail kept as flops beside the phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PH_IDLE;
      zero_data     <= 1'b0;
      fib_data      <= 1'b0;
      second_blocks <= '0;
      second_pi     <= '0;
      blocks_left   <= '0;
      block_step    <= '0;
      pi_index      <= '0;
      coding        <= 1'b0;
      tail          <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        phase         <= PH_FIRST;
        zero_data     <= source_zero;
        fib_data      <= source_fib;
        second_blocks <= l2;
        second_pi     <= pi2;
        blocks_left   <= {1'b0, l1};
        block_step    <= '0;
        pi_index      <= pi1;
        coding        <= 1'b1;
        tail          <= 1'b0;
      end else begin
        case (phase)
          PH_FIRST,
          PH_SECOND: begin
            if (step) begin
              block_step <= block_step + 3'd1;
              if (last_block_step) begin
                blocks_left <= blocks_left - 12'd1;
              end
              if (last_block_step && blocks_left == 12'd1 && phase == PH_FIRST) begin
                phase       <= PH_SECOND;
                blocks_left <= {2'd0, second_blocks};
                pi_index    <= second_pi;
              end else if (last_block_step && blocks_left == 12'd1) begin
                phase    <= PH_TAIL0;
                pi_index <= 5'd8;
                coding   <= 1'b0;
                tail     <= 1'b1;
              end
            end
          end
          PH_TAIL0: begin
            if (step) begin
              phase <= PH_TAIL1;
            end
          end
          PH_TAIL1: begin
            if (step) begin
              phase <= PH_FLUSH;
              tail  <= 1'b0;
            end
          end
          PH_FLUSH: begin
            if (coder_empty) begin
              phase <= PH_IDLE;
              done  <= 1'b1;
            end
          end
          default: begin
            phase  <= PH_IDLE;
            coding <= 1'b0;
            tail   <= 1'b0;
          end
        endcase
      end
    end
  end

  // Vector half by step, and the tail's 12 kept bits as PI_8 cut short
  vigor_enc_puncture_rom u_rom (
    .index  (pi_index),
    .vector (vector)
  );

  always_comb begin
    if (phase == PH_TAIL1) begin
      mask = {vector[31:24], 8'd0};
    end else if (block_step[0]) begin
      mask = vector[15:0];
    end else begin
      mask = vector[31:16];
    end
  end

  vigor_enc_coder u_coder (
    .clk        (clk),
    .rst_n      (rst_n),
    .restart    (start),
    .step       (step),
    .nibble     (current_bits[63:60]),
    .tail       (tail),
    .mask       (mask),
    .word_take  (word_take),
    .word_valid (word_valid),
    .word_data  (word_data),
    .step_ready (step_ready),
    .empty      (coder_empty)
  );

endmodule
