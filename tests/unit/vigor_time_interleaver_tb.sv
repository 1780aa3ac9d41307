// ============================================================================
// vigor_time_interleaver_tb.sv : interleaver and CIF port with random CIFs
// ============================================================================

`timescale 1ns / 1ps

module vigor_time_interleaver_tb;

  localparam int FIC_WORDS   = 72;
  localparam int CIF_WORDS   = 1728;
  localparam int FRAME_WORDS = FIC_WORDS + CIF_WORDS;
  localparam int RUN1        = 19;
  localparam int RUN2        = 18;
  localparam int HISTORY     = 64;
  localparam int STALL_LIMIT = 20000;

  logic        clk;
  logic        rst_n;
  logic        table_valid;
  logic [5:0]  table_id;
  logic        table_used;
  logic [9:0]  table_sad;
  logic [9:0]  table_size;
  logic        busy;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic        in_first;
  logic        in_last;
  logic        in_fic;
  logic [1:0]  in_phase;
  logic        mid_valid;
  logic        mid_ready;
  logic [31:0] mid_data;
  logic        mid_first;
  logic        mid_last;
  logic        mid_fic;
  logic [1:0]  mid_phase;
  logic [31:0] cif_data;
  logic        cif_valid;
  logic        cif_first;
  logic        cif_last;
  logic        cif_fic;
  logic [1:0]  cif_phase;
  logic        cif_ready;

  // Input frames since the last reset, FIC and CIF words
  logic [31:0] sent [HISTORY][FRAME_WORDS];
  int          send_frame;
  int          send_word;
  int          recv_frame;
  int          recv_word;
  int          errors;
  int          valid_percent;
  int          ready_percent;
  logic        hold_valid;
  logic [36:0] hold_word;
  int          idle_cycles;

  // Sub-channels that tile the CIF, the same in every frame, so that CIF
  // bit i is still bit i of frame r - d(i mod 16)
  localparam int SUBCHANNELS = 4;
  localparam int TILE_ID   [SUBCHANNELS] = '{0, 33, 7, 63};
  localparam int TILE_SAD  [SUBCHANNELS] = '{0, 100, 337, 701};
  localparam int TILE_SIZE [SUBCHANNELS] = '{100, 237, 364, 163};

  logic [9:0]  spare_sad  [64];
  logic [9:0]  spare_size [64];
  int          table_index;
  bit          table_sent;
  int          table_passes;

  vigor_time_interleaver dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .table_valid (table_valid),
    .table_id    (table_id),
    .table_used  (table_used),
    .table_sad   (table_sad),
    .table_size  (table_size),
    .busy        (busy),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_fic      (in_fic),
    .in_phase    (in_phase),
    .out_valid   (mid_valid),
    .out_ready   (mid_ready),
    .out_data    (mid_data),
    .out_first   (mid_first),
    .out_last    (mid_last),
    .out_fic     (mid_fic),
    .out_phase   (mid_phase)
  );

  vigor_cif_tx tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mid_valid),
    .in_ready  (mid_ready),
    .in_data   (mid_data),
    .in_first  (mid_first),
    .in_last   (mid_last),
    .in_fic    (mid_fic),
    .in_phase  (mid_phase),
    .cif_data  (cif_data),
    .cif_valid (cif_valid),
    .cif_first (cif_first),
    .cif_last  (cif_last),
    .cif_fic   (cif_fic),
    .cif_phase (cif_phase),
    .cif_ready (cif_ready)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [4:0] delay_of(int k);
    return {1'b0, k[0], k[1], k[2], k[3]};
  endfunction

  // Expected word: CIF bit i of frame r comes from frame r - d(i mod 16)
  function automatic logic [31:0] expected_word(int frame, int word);
    logic [31:0] value;
    if (word < FIC_WORDS) begin
      return sent[frame % HISTORY][word];
    end
    for (int t = 0; t < 32; t++) begin
      int source;
      source = frame - int'(delay_of(t % 16));
      if (source < 0) begin
        value[31-t] = 1'b0;
      end else begin
        value[31-t] = sent[source % HISTORY][word][31-t];
      end
    end
    return value;
  endfunction

  // Table pass
  // A frame starts only while busy is low, with one pass of the 64 entries
  // alongside its first FIC words, as the encoder sends it. Unused entries
  // carry random SAD and size, which the interleaver must ignore.
  always_comb begin
    table_valid = rst_n && (table_index < 64);
    table_id    = 6'(table_index);
    table_used  = 1'b0;
    table_sad   = spare_sad[table_id];
    table_size  = spare_size[table_id];
    for (int s = 0; s < SUBCHANNELS; s++) begin
      if (TILE_ID[s] == int'(table_id)) begin
        table_used = 1'b1;
        table_sad  = 10'(TILE_SAD[s]);
        table_size = 10'(TILE_SIZE[s]);
      end
    end
  end

  // Source with random gaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      table_index <= 64;
      table_sent  = 1'b0;
    end else begin
      if (table_index < 64) begin
        table_index <= table_index + 1;
      end
      if (!in_valid || in_ready) begin
        if (in_valid) begin
          send_word = send_word + 1;
          if (send_word == FRAME_WORDS) begin
            send_word  = 0;
            send_frame = send_frame + 1;
            table_sent = 1'b0;
          end
        end
        if (send_word == 0 && !table_sent && !busy) begin
          for (int w = 0; w < FRAME_WORDS; w++) begin
            sent[send_frame % HISTORY][w] = $urandom();
          end
          for (int e = 0; e < 64; e++) begin
            spare_sad[e]  = 10'($urandom());
            spare_size[e] = 10'($urandom());
          end
          table_index <= 0;
          table_sent  = 1'b1;
          table_passes++;
        end
        in_valid <= table_sent && ($urandom_range(99) < valid_percent);
        in_data  <= sent[send_frame % HISTORY][send_word];
        in_first <= (send_word == 0);
        in_last  <= (send_word == FRAME_WORDS - 1);
        in_fic   <= (send_word < FIC_WORDS);
        in_phase <= 2'(send_frame);
      end
    end
  end

  // Sink with random stalls, port rules and content
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cif_ready  <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      cif_ready <= ($urandom_range(99) < ready_percent);
      if (hold_valid && (!cif_valid || hold_word != {cif_data, cif_first, cif_last, cif_fic, cif_phase})) begin
        $error("CIF port changed while stalled");
        errors++;
      end
      hold_valid <= cif_valid && !cif_ready;
      hold_word  <= {cif_data, cif_first, cif_last, cif_fic, cif_phase};
      if (cif_valid && cif_ready) begin
        if (cif_data !== expected_word(recv_frame, recv_word)
            || cif_first !== (recv_word == 0)
            || cif_last !== (recv_word == FRAME_WORDS - 1)
            || cif_fic !== (recv_word < FIC_WORDS)
            || cif_phase !== 2'(recv_frame)) begin
          if (errors < 10) begin
            $error("frame %0d word %0d: got %08x, expected %08x", recv_frame, recv_word, cif_data,
                   expected_word(recv_frame, recv_word));
          end
          errors++;
        end
        recv_word++;
        if (recv_word == FRAME_WORDS) begin
          recv_word = 0;
          recv_frame++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n && cif_valid) begin
      $error("cif_valid high in reset");
      errors++;
    end
  end

  // Watchdog
  // A missing table pass or a stuck engine stops the stream without an error,
  // so a run ends when no word has left the CIF port for STALL_LIMIT cycles.
  always @(posedge clk) begin
    if (!rst_n || (cif_valid && cif_ready)) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (idle_cycles == STALL_LIMIT) begin
      $display("frame %0d word %0d: no CIF word for %0d cycles, busy %b, %0d table passes",
               recv_frame, recv_word, STALL_LIMIT, busy, table_passes);
      $display("BENCH FAIL time-out");
      $finish;
    end
  end

  task automatic restart_stream();
    send_frame = 0;
    send_word  = 0;
    recv_frame = 0;
    recv_word  = 0;
  endtask

  initial begin
    int cycles;
    errors        = 0;
    idle_cycles   = 0;
    table_passes  = 0;
    valid_percent = 100;
    ready_percent = 100;
    restart_stream();
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Full rate first, to measure the frame time
    cycles = 0;
    while (recv_frame < 2) begin
      @(posedge clk);
      cycles++;
    end
    $display("FIGURE interleaver_two_frames_cycles %0d", cycles);

    // Random gaps and stalls over the rest of the first run
    valid_percent = 70;
    ready_percent = 60;
    while (recv_frame < RUN1) begin
      @(posedge clk);
    end

    // Reset in the middle of a frame. History before it must read as zero.
    while (recv_word < 900) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    restart_stream();
    rst_n = 1'b1;
    valid_percent = 90;
    ready_percent = 80;
    while (recv_frame < RUN2) begin
      @(posedge clk);
    end

    $display("%0d frames before and %0d after a reset, %0d table passes, %0d errors",
             RUN1, RUN2, table_passes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
