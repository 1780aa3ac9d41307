// ============================================================================
// vigor_enc_coder.sv : dispersal, K=7 code, puncturing, word packing
// ============================================================================

module vigor_enc_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        step,
  input  logic [3:0]  nibble,
  input  logic        tail,
  input  logic [15:0] mask,
  input  logic        word_take,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        step_ready,
  output logic        empty
);

  logic [8:0]  prbs;
  logic [8:0]  prbs_next;
  logic [5:0]  history;
  logic [5:0]  history_next;
  logic [15:0] code;
  logic [3:0]  group [4];
  logic [2:0]  kept [4];
  logic [3:0]  offset [4];
  logic [15:0] chunk;
  logic [4:0]  chunk_count;
  logic [63:0] packed_bits;
  logic [5:0]  fill;
  logic [63:0] base_bits;
  logic [5:0]  base_fill;

  // Dispersal and convolutional code, four bits a step, bit 3 first.
  // history[0] is the previous bit, history[5] the one six bits back.
  always_comb begin
    logic [8:0] state;
    logic [5:0] taps;
    logic       prbs_bit;
    logic       data_bit;
    logic       x0;
    logic       x1;
    logic       x2;
    state = prbs;
    taps  = history;
    code  = '0;
    for (int j = 0; j < 4; j++) begin
      prbs_bit = state[8] ^ state[4];
      state    = {state[7:0], prbs_bit};
      data_bit = tail ? 1'b0 : nibble[3-j] ^ prbs_bit;
      x0       = data_bit ^ taps[1] ^ taps[2] ^ taps[4] ^ taps[5];
      x1       = data_bit ^ taps[0] ^ taps[1] ^ taps[2] ^ taps[5];
      x2       = data_bit ^ taps[0] ^ taps[3] ^ taps[5];
      code[15-4*j -: 4] = {x0, x1, x2, x0};
      taps     = {taps[4:0], data_bit};
    end
    prbs_next    = state;
    history_next = taps;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs    <= '1;
      history <= '0;
    end else if (restart) begin
      prbs    <= '1;
      history <= '0;
    end else if (step) begin
      prbs    <= prbs_next;
      history <= history_next;
    end
  end

  // Puncturing. Every vector nibble keeps a prefix of the four code bits
  // of one data bit (1000, 1100, 1110 or 1111), so the kept bits of each
  // data bit are gathered behind those of the bits before it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group[j] = code[15-4*j -: 4] & mask[15-4*j -: 4];
      kept[j]  = {2'd0, mask[15-4*j]} + {2'd0, mask[14-4*j]} + {2'd0, mask[13-4*j]} + {2'd0, mask[12-4*j]};
    end
    offset[0] = 4'd0;
    for (int j = 1; j < 4; j++) begin
      offset[j] = offset[j-1] + {1'b0, kept[j-1]};
    end
    chunk = '0;
    for (int j = 0; j < 4; j++) begin
      chunk = chunk | ({group[j], 12'd0} >> offset[j]);
    end
    chunk_count = {1'b0, offset[3]} + {2'd0, kept[3]};
  end

  // Word packing, oldest bit in bit 63. Bits past the fill level are zero.
  // A step is allowed below 48 bits whether or not a word leaves, so that
  // the output handshake stops at the packer.
  assign word_valid = fill[5];
  assign word_data  = packed_bits[63:32];
  assign step_ready = !(fill[5] && fill[4]);
  assign empty      = (fill == 6'd0);
  assign base_bits  = word_take ? {packed_bits[31:0], 32'd0} : packed_bits;
  assign base_fill  = word_take ? {1'b0, fill[4:0]} : fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_bits <= '0;
      fill        <= '0;
    end else if (step) begin
      packed_bits <= base_bits | ({chunk, 48'd0} >> base_fill);
      fill        <= base_fill + {1'b0, chunk_count};
    end else if (word_take) begin
      packed_bits <= base_bits;
      fill        <= base_fill;
    end
  end

endmodule
