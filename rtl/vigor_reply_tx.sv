// ============================================================================
// vigor_reply_tx.sv : whole-reply buffer and return stream sender
// ============================================================================

module vigor_reply_tx (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fifo_valid,
  input  logic [8:0] fifo_word,
  output logic       fifo_ready,
  input  logic       fifo_in_reset,

  output logic [7:0] ret_tdata,
  output logic       ret_tvalid,
  output logic       ret_tlast,
  input  logic       ret_tready
);

  logic [7:0] buffer [16];
  logic [3:0] fill_index;
  logic [3:0] last_index;
  logic [3:0] send_index;
  logic       overflow;
  logic       sending;
  logic       take;
  logic       word_last;
  logic       advance;
  logic       send_last;

  // ==========================================================================
  // Fill
  // ==========================================================================

  assign fifo_ready = ~sending;
  assign take       = fifo_valid & fifo_ready;
  assign word_last  = fifo_word[8];

  // A reply longer than the buffer is dropped whole up to its last byte.
  // A reply cut by a FIFO reset is dropped too, since its tail never comes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_index <= '0;
      last_index <= '0;
      overflow   <= 1'b0;
    end else if (fifo_in_reset) begin
      fill_index <= '0;
      overflow   <= 1'b0;
    end else if (take) begin
      if (word_last) begin
        fill_index <= '0;
        last_index <= fill_index;
        overflow   <= 1'b0;
      end else begin
        fill_index <= fill_index + 1'b1;
        if (&fill_index) begin
          overflow <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        buffer[i] <= '0;
      end
    end else if (take) begin
      buffer[fill_index] <= fifo_word[7:0];
    end
  end

  // ==========================================================================
  // Send
  // ==========================================================================

  assign advance   = ~ret_tvalid | ret_tready;
  assign send_last = (send_index == last_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      send_index <= '0;
    end else if (take && word_last && !overflow) begin
      sending    <= 1'b1;
      send_index <= '0;
    end else if (sending && advance) begin
      send_index <= send_index + 1'b1;
      if (send_last) begin
        sending <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_tvalid <= 1'b0;
      ret_tdata  <= '0;
      ret_tlast  <= 1'b0;
    end else if (advance) begin
      ret_tvalid <= sending;
      ret_tdata  <= buffer[send_index];
      ret_tlast  <= sending & send_last;
    end
  end

endmodule
