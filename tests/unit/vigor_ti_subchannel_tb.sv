// ============================================================================
// vigor_ti_subchannel_tb.sv : interleaver against moving and resized sub-channels
// ============================================================================

`timescale 1ns / 1ps

module vigor_ti_subchannel_tb;

  localparam int FIC_WORDS   = 72;
  localparam int CIF_WORDS   = 1728;
  localparam int FRAME_WORDS = FIC_WORDS + CIF_WORDS;
  localparam int CIF_CUS     = 864;
  localparam int CIF_BITS    = CIF_CUS * 64;
  localparam int HISTORY     = 16;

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
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        out_fic;
  logic [1:0]  out_phase;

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
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_fic     (out_fic),
    .out_phase   (out_phase)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // Frame slot f % HISTORY holds the organisation and coded CIF of frame f
  bit          used [HISTORY][64];
  int          start [HISTORY][64];
  int          size [HISTORY][64];
  bit          cif [HISTORY][CIF_BITS];
  logic [31:0] expected [FRAME_WORDS];
  logic [31:0] fic [FRAME_WORDS];
  int          frames_since_reset;
  int          owner_of [CIF_CUS];

  function automatic int delay_of(int k);
    return ((k & 1) << 3) | ((k & 2) << 1) | ((k & 4) >> 1) | ((k & 8) >> 3);
  endfunction

  function automatic bit fits(int f, int cu, int length);
    if (cu + length > CIF_CUS) begin
      return 1'b0;
    end
    for (int e = 0; e < 64; e++) begin
      if (used[f][e] && cu < start[f][e] + size[f][e] && start[f][e] < cu + length) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Output of frame r, whose table and CIF are in slot r % HISTORY
  task automatic model_frame(int r);
    int f;
    int bit_index;
    int cu;
    int s;
    int k;
    int d;
    int offset;
    int g;
    logic [31:0] word;
    f = r % HISTORY;
    for (int c = 0; c < CIF_CUS; c++) begin
      owner_of[c] = -1;
    end
    for (int e = 0; e < 64; e++) begin
      if (used[f][e]) begin
        for (int c = start[f][e]; c < start[f][e] + size[f][e]; c++) begin
          owner_of[c] = e;
        end
      end
    end
    for (int w = 0; w < CIF_WORDS; w++) begin
      word = '0;
      for (int t = 0; t < 32; t++) begin
        bit_index = 32 * w + t;
        cu = bit_index / 64;
        s = owner_of[cu];
        k = bit_index % 16;
        d = delay_of(k);
        if (s >= 0 && d <= frames_since_reset) begin
          g = (r - d) % HISTORY;
          offset = bit_index - 64 * start[f][s];
          if (used[g][s] && offset < 64 * size[g][s]) begin
            word[31-t] = cif[g][64 * start[g][s] + offset];
          end
        end
      end
      expected[FIC_WORDS + w] = word;
    end
  endtask

  // ==========================================================================
  // Frame sources
  // ==========================================================================
  int frame_number;
  int errors;
  int checked_frames;
  int valid_percent;
  int ready_percent;
  int frame_cycles;
  bit muted;

  task automatic clear_table(int f);
    for (int e = 0; e < 64; e++) begin
      used[f][e] = 1'b0;
      start[f][e] = 0;
      size[f][e] = 0;
    end
  endtask

  task automatic copy_table(int to, int from);
    for (int e = 0; e < 64; e++) begin
      used[to][e] = used[from][e];
      start[to][e] = start[from][e];
      size[to][e] = size[from][e];
    end
  endtask

  task automatic place(int f, int e, int cu, int length);
    used[f][e] = 1'b1;
    start[f][e] = cu;
    size[f][e] = length;
  endtask

  // Random table of up to count sub-channels of 4 to max CUs
  task automatic random_table(int f, int count, int max);
    int e;
    int cu;
    int length;
    clear_table(f);
    for (int n = 0; n < count; n++) begin
      e = $urandom_range(63);
      length = $urandom_range(max, 4);
      cu = $urandom_range(CIF_CUS - length);
      if (!used[f][e] && fits(f, cu, length)) begin
        place(f, e, cu, length);
      end
    end
  endtask

  // Coded data inside the sub-channels, zero elsewhere as the encoder sends
  task automatic fill_cif(int f);
    for (int i = 0; i < CIF_BITS; i++) begin
      cif[f][i] = 1'b0;
    end
    if (!muted) begin
      for (int e = 0; e < 64; e++) begin
        if (used[f][e]) begin
          for (int i = 64 * start[f][e]; i < 64 * (start[f][e] + size[f][e]); i++) begin
            cif[f][i] = 1'($urandom_range(1));
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // The release starts a frame only while busy is low, and the encoder's
  // first search pass gives the table alongside the FIC
  // Inputs change 1 ns after a rising edge and outputs are sampled at the
  // falling edge, so that no driver races the design's flops
  task automatic send_table(int f);
    #1;
    for (int e = 0; e < 64; e++) begin
      table_valid = 1'b1;
      table_id    = 6'(e);
      table_used  = used[f][e];
      table_sad   = used[f][e] ? 10'(start[f][e]) : 10'($urandom_range(1023));
      table_size  = used[f][e] ? 10'(size[f][e]) : 10'($urandom_range(1023));
      @(posedge clk);
      #1;
    end
    table_valid = 1'b0;
  endtask

  task automatic send_words(int f, int r);
    logic [31:0] word;
    bit          accepted;
    #1;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      if (w < FIC_WORDS) begin
        word = $urandom;
      end else begin
        for (int t = 0; t < 32; t++) begin
          word[31-t] = cif[f][32 * (w - FIC_WORDS) + t];
        end
      end
      fic[w] = word;
      while ($urandom_range(99) >= valid_percent) begin
        in_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      in_valid = 1'b1;
      in_data  = word;
      in_first = (w == 0);
      in_last  = (w == FRAME_WORDS - 1);
      in_fic   = (w < FIC_WORDS);
      in_phase = 2'(r);
      do begin
        @(negedge clk);
        accepted = in_ready;
        @(posedge clk);
        #1;
      end while (!accepted);
    end
    in_valid = 1'b0;
  endtask

  task automatic check_words(int r);
    int w;
    w = 0;
    #1;
    while (w < FRAME_WORDS) begin
      out_ready = ($urandom_range(99) < ready_percent);
      @(negedge clk);
      if (out_valid && out_ready) begin
        if (w < FIC_WORDS && out_data !== fic[w]) begin
          errors++;
          if (errors < 20) $display("frame %0d FIC word %0d: %08x, expected %08x", r, w, out_data, fic[w]);
        end
        if (w >= FIC_WORDS && out_data !== expected[w]) begin
          errors++;
          if (errors < 20) $display("frame %0d CIF word %0d: %08x, expected %08x", r, w - FIC_WORDS, out_data, expected[w]);
        end
        if (out_first !== (w == 0) || out_last !== (w == FRAME_WORDS - 1) || out_fic !== (w < FIC_WORDS)
            || out_phase !== 2'(r)) begin
          errors++;
          if (errors < 20) $display("frame %0d word %0d: flags wrong", r, w);
        end
        w++;
      end
      @(posedge clk);
      #1;
    end
    out_ready = 1'b0;
  endtask

  // One frame: table and words in, every word checked, cycles counted from
  // the table to busy low again
  task automatic run_frame();
    int f;
    int r;
    int began;
    r = frame_number;
    f = r % HISTORY;
    fill_cif(f);
    model_frame(r);
    while (busy) begin
      @(posedge clk);
    end
    began = $time / 10;
    fork
      send_table(f);
      send_words(f, r);
      check_words(r);
    join
    @(posedge clk);
    while (busy) begin
      @(posedge clk);
    end
    frame_cycles = $time / 10 - began;
    frame_number++;
    frames_since_reset++;
    checked_frames++;
  endtask

  // Next frame keeps the table of the one before
  task automatic same_table();
    copy_table(frame_number % HISTORY, (frame_number + HISTORY - 1) % HISTORY);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (90) @(posedge clk);
    rst_n = 1'b1;
    frames_since_reset = 0;
  endtask

  // ==========================================================================
  // Ring addresses
  // ==========================================================================
  // Every ring write of frame R must fall in slot R mod (d(k) + 1) at word
  // block - 1, and every ring read in slot (R - d(k)) mod (d(k) + 1), R
  // counted from the last reset
  function automatic int ring_base_of(int k);
    int bases [16] = '{0, 2048, 4096, 6144, 7062, 5014, 2966, 864, 1674, 3344, 5608, 7224, 6846, 4366, 2534, 0};
    return bases[k];
  endfunction

  int ring_errors;
  int ring_reads;

  always @(negedge clk) begin
    int k;
    int d;
    int slot;
    k = int'(dut.engine_class);
    d = delay_of(k);
    if (rst_n && dut.issue_write && dut.state == dut.E_CLASS_FIRST) begin
      slot = frames_since_reset % (d + 1);
      if (int'(dut.issue_address) != ring_base_of(k) + 54 * slot + int'(dut.block) - 1) begin
        ring_errors++;
        if (ring_errors < 10) $display("class %0d ring write at %0d, slot %0d block %0d", k, dut.issue_address, slot, dut.block);
      end
    end
    if (rst_n && dut.issue_read && dut.state == dut.E_CLASS_RUN && dut.issue_kind == dut.TAG_SOURCE) begin
      ring_reads++;
      slot = (frames_since_reset - d + 16 * (d + 1)) % (d + 1);
      if (int'(dut.issue_address) < ring_base_of(k) + 54 * slot || int'(dut.issue_address) >= ring_base_of(k) + 54 * slot + 54) begin
        ring_errors++;
        if (ring_errors < 10) $display("class %0d ring read at %0d, slot %0d", k, dut.issue_address, slot);
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  int f;
  int steady_cycles;
  int full_cycles;
  int moved_cycles;
  int worst_cycles;

  initial begin
    errors = 0;
    ring_errors = 0;
    ring_reads = 0;
    checked_frames = 0;
    frame_number = 0;
    frames_since_reset = 0;
    muted = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    rst_n = 1'b0;
    table_valid = 1'b0;
    table_id = '0;
    table_used = 1'b0;
    table_sad = '0;
    table_size = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_fic = 1'b0;
    in_phase = '0;
    out_ready = 1'b0;
    void'($urandom(20261225));
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Three sub-channels in place, as the workload case lays them out, so
    // the output equals interleaving by CIF position
    clear_table(0);
    place(0, 1, 0, 24);
    place(0, 2, 24, 21);
    place(0, 3, 100, 24);
    for (int n = 0; n < 18; n++) begin
      if (n > 0) same_table();
      run_frame();
    end
    steady_cycles = frame_cycles;

    // Sub-channel 1 moves from CU 0 to CU 100 and 3 makes room at 300,
    // sub-channel 2 grows to 60 CUs, a new one takes the old place of 1
    f = frame_number % HISTORY;
    clear_table(f);
    place(f, 1, 100, 24);
    place(f, 2, 24, 60);
    place(f, 3, 300, 24);
    place(f, 9, 0, 20);
    run_frame();
    moved_cycles = frame_cycles;
    for (int n = 0; n < 17; n++) begin
      same_table();
      run_frame();
    end

    // Shrink, a move by a shift that is not a multiple of 16 CUs, a removed
    // sub-channel, then a muted frame and a return of the removed SubChId
    f = frame_number % HISTORY;
    copy_table(f, (frame_number + HISTORY - 1) % HISTORY);
    size[f][2] = 8;
    start[f][3] = 337;
    used[f][9] = 1'b0;
    run_frame();
    for (int n = 0; n < 4; n++) begin
      same_table();
      run_frame();
    end
    same_table();
    muted = 1'b1;
    run_frame();
    muted = 1'b0;
    f = frame_number % HISTORY;
    copy_table(f, (frame_number + HISTORY - 1) % HISTORY);
    place(f, 9, 500, 30);
    run_frame();
    for (int n = 0; n < 16; n++) begin
      same_table();
      run_frame();
    end

    // Two SubChIds swap places
    f = frame_number % HISTORY;
    copy_table(f, (frame_number + HISTORY - 1) % HISTORY);
    start[f][1] = 300;
    start[f][3] = 100;
    run_frame();
    for (int n = 0; n < 16; n++) begin
      same_table();
      run_frame();
    end

    // Random tables of many small sub-channels, changing every frame, with
    // stalls on both sides
    valid_percent = 70;
    ready_percent = 60;
    for (int n = 0; n < 24; n++) begin
      random_table(frame_number % HISTORY, 80, (n % 3 == 0) ? 40 : 12);
      run_frame();
    end

    // A full table in place, 64 sub-channels, at full rate
    valid_percent = 100;
    ready_percent = 100;
    f = frame_number % HISTORY;
    clear_table(f);
    for (int e = 0; e < 64; e++) begin
      place(f, e, 13 * e + 2, 4);
    end
    run_frame();
    for (int n = 0; n < 16; n++) begin
      same_table();
      run_frame();
    end
    full_cycles = frame_cycles;

    // 64 sub-channels of 13 CUs, all moved by 5 CUs,
    // so that most runs need two ring words
    f = frame_number % HISTORY;
    clear_table(f);
    for (int e = 0; e < 64; e++) begin
      place(f, e, 13 * e, 13);
    end
    for (int n = 0; n < 16; n++) begin
      if (n > 0) same_table();
      run_frame();
    end
    f = frame_number % HISTORY;
    for (int e = 0; e < 64; e++) begin
      place(f, e, 13 * e + 5, 13);
    end
    run_frame();
    worst_cycles = frame_cycles;

    // Core reset between frames: history reads as zero again
    core_reset();
    f = frame_number % HISTORY;
    random_table(f, 10, 60);
    for (int n = 0; n < 17; n++) begin
      if (n > 0) same_table();
      run_frame();
    end

    $display("FIGURE ti_frame_cycles_3_subchannels %0d", steady_cycles);
    $display("FIGURE ti_frame_cycles_3_subchannels_moved %0d", moved_cycles);
    $display("FIGURE ti_frame_cycles_64_subchannels %0d", full_cycles);
    $display("FIGURE ti_frame_cycles_64_subchannels_moved %0d", worst_cycles);
    $display("%0d frames checked, %0d errors, %0d ring reads checked, %0d outside their slot",
             checked_frames, errors, ring_reads, ring_errors);
    if (errors == 0 && ring_errors == 0 && checked_frames > 0 && ring_reads > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Time-out, since a stuck engine would hold every driver
  initial begin
    #400ms;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
