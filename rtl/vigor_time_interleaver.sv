// ============================================================================
// vigor_time_interleaver.sv : CIF bit delay by class in TI0 to TI3
// ============================================================================

module vigor_time_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // Ring of class k: d(k) x 54 words, with d(k) the 4-bit reversal of k.
  // Classes k and 15 - k have delays adding to 15, so two such pairs fill
  // 1,620 words of a macro: TI0 15, 7, 8; TI1 1, 14, 6, 9; TI2 2, 13, 5, 10;
  // TI3 3, 12, 4, 11. Address bits 12:11 select the macro.
  function automatic logic [12:0] ring_base(input logic [3:0] k);
    case (k)
      4'd1:    return 13'd2048;
      4'd2:    return 13'd4096;
      4'd3:    return 13'd6144;
      4'd4:    return 13'd6954;
      4'd5:    return 13'd4906;
      4'd6:    return 13'd2858;
      4'd7:    return 13'd810;
      4'd8:    return 13'd1566;
      4'd9:    return 13'd3182;
      4'd10:   return 13'd5446;
      4'd11:   return 13'd7062;
      4'd12:   return 13'd6792;
      4'd13:   return 13'd4312;
      4'd14:   return 13'd2480;
      default: return 13'd0;
    endcase
  endfunction

  function automatic logic [3:0] ring_delay(input logic [3:0] k);
    return {k[0], k[1], k[2], k[3]};
  endfunction

  localparam logic [9:0] WORDS_PER_FRAME = 10'd54;

  function automatic logic [9:0] ring_last(input logic [3:0] k);
    return {6'd0, ring_delay(k)} * WORDS_PER_FRAME - 10'd1;
  endfunction

  function automatic logic [1:0] ring_macro(input logic [3:0] k);
    return 2'(ring_base(k) >> 11);
  endfunction

  // Stream side
  logic        out_free;
  logic        ring_ready;
  logic        take;
  logic        take_cif;
  logic [4:0]  block_word;
  logic [3:0]  frames_seen;
  logic [15:1] history_valid;
  logic [31:0] cif_word;
  logic [63:0] class_bits [16];
  logic [15:1] class_clk;
  logic [15:1] class_load;

  // Ring access engine
  logic        engine_active;
  logic        engine_write;
  logic        engine_primed;
  logic [3:0]  engine_class;
  logic [9:0]  pointer [16];
  logic [15:1] pointer_clk;
  logic        rotate;
  logic        head_step;
  logic [12:0] base_q;
  logic [9:0]  last_q;
  logic [9:0]  head_next;
  logic [3:0]  class_next;
  logic [12:0] address;

  // Macro ports
  logic [3:0]  mem_req;
  logic        mem_we;
  logic [10:0] mem_addr;
  logic [63:0] mem_wdata;
  logic        wdata_clk;
  logic [63:0] mem_rdata [4];
  logic [3:0]  mem_rvalid;
  logic [3:0]  return_class [3];
  logic [2:0]  return_valid;

  assign out_free   = !out_valid || out_ready;
  assign ring_ready = !engine_active && (return_valid == 3'd0);
  assign in_ready   = out_free && (in_fic || ring_ready);
  assign take       = in_valid && in_ready;
  assign take_cif   = take && !in_fic;

  // Block and frame count. A class reads zero until as many frames as its
  // delay have passed since reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_word  <= '0;
      frames_seen <= '0;
    end else if (take_cif) begin
      block_word <= block_word + 5'd1;
      if (in_last && frames_seen != 4'd15) begin
        frames_seen <= frames_seen + 4'd1;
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
      cif_word[31-k] = class_bits[k][63] & history_valid[k];
      cif_word[15-k] = class_bits[k][62] & history_valid[k];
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

  // Class registers: two bits in and two bits out a word, loaded from the
  // ring between blocks
  assign class_bits[0] = '0;

  for (genvar k = 1; k < 16; k++) begin : g_class
    logic [63:0] bits_q;

    assign class_bits[k] = bits_q;
    assign class_load[k] = mem_rvalid[ring_macro(4'(k))] && (return_class[2] == 4'(k));

    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (take_cif || class_load[k]),
      .scan_en (scan_en),
      .gclk    (class_clk[k])
    );

    always_ff @(posedge class_clk[k]) begin
      if (class_load[k]) begin
        bits_q <= mem_rdata[ring_macro(4'(k))];
      end else begin
        bits_q <= {bits_q[61:0], in_data[31-k], in_data[15-k]};
      end
    end
  end

  // Ring access engine. After reset it only reads (prime). After each block
  // every class writes its new word at its pointer, steps the pointer and
  // reads the word for the next block. The head pointer loop (compare with
  // the ring end, select zero or pointer + 1) is kept register to register.
  assign class_next = engine_class + 4'd1;
  assign head_step  = engine_active && engine_write;
  assign rotate     = engine_active && !engine_write;
  assign head_next  = (pointer[1] == last_q) ? 10'd0 : pointer[1] + 10'd1;
  assign address    = base_q + {3'd0, pointer[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b1;
      engine_write  <= 1'b0;
      engine_primed <= 1'b0;
      engine_class  <= 4'd1;
      base_q        <= ring_base(4'd1);
      last_q        <= ring_last(4'd1);
    end else if (!engine_active) begin
      if (take_cif && block_word == 5'd31) begin
        engine_active <= 1'b1;
        engine_write  <= 1'b1;
        engine_class  <= 4'd1;
        base_q        <= ring_base(4'd1);
        last_q        <= ring_last(4'd1);
      end
    end else if (engine_write) begin
      engine_write <= 1'b0;
    end else begin
      engine_class <= class_next;
      base_q       <= ring_base(class_next);
      last_q       <= ring_last(class_next);
      engine_write <= engine_primed;
      if (engine_class == 4'd15) begin
        engine_active <= 1'b0;
        engine_primed <= 1'b1;
        engine_write  <= 1'b0;
      end
    end
  end

  // Pointers rotate one place a class, so the head always holds the
  // pointer of the class in service
  assign pointer[0] = '0;

  for (genvar p = 1; p < 16; p++) begin : g_pointer
    logic [9:0] pointer_q;
    logic       load;

    assign pointer[p] = pointer_q;
    assign load       = rotate || (p == 1 && head_step);

    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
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
  end

  // Macro requests, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req      <= '0;
      mem_we       <= 1'b0;
      mem_addr     <= '0;
      return_valid <= '0;
      return_class[0] <= '0;
      return_class[1] <= '0;
      return_class[2] <= '0;
    end else begin
      mem_req <= '0;
      if (engine_active) begin
        mem_req[address[12:11]] <= 1'b1;
      end
      mem_we          <= engine_write;
      mem_addr        <= address[10:0];
      return_valid    <= {return_valid[1:0], rotate};
      return_class[0] <= engine_class;
      return_class[1] <= return_class[0];
      return_class[2] <= return_class[1];
    end
  end

  vigor_clock_gate u_wdata_gate (
    .clk     (clk),
    .enable  (head_step),
    .scan_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mem_wdata <= class_bits[engine_class];
  end

  vigor_sram_2048x64 TI0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[0]),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .bmask   (8'hFF),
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
    .bmask   (8'hFF),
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
    .bmask   (8'hFF),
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
    .bmask   (8'hFF),
    .rdata   (mem_rdata[3]),
    .rvalid  (mem_rvalid[3])
  );

endmodule
