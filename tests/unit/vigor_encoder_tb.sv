// ============================================================================
// vigor_encoder_tb.sv : encoder unit testbench against generated frames
// ============================================================================

`timescale 1ns / 1ps

module vigor_encoder_tb;

  localparam int FRAMES      = 9;
  localparam int SLOT_WORDS  = 768;
  localparam int FRAME_WORDS = 1800;
  localparam int TIMEOUT     = 200000;

  // Frames of the generated set used again after a reset
  localparam int EMPTY_MUTED_FRAME = 5;
  localparam int BIG_FRAME         = 6;

  logic        clk;
  logic        rst_n;
  logic        start_valid;
  logic        start_muted;
  logic [12:0] start_count;
  logic        busy;
  logic        done;
  logic        rd_req;
  logic [9:0]  rd_word;
  logic [63:0] rd_data;
  logic        rd_rvalid;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        out_fic;
  logic [1:0]  out_phase;
  logic        event_stream_error;

  logic [63:0] slots [FRAMES*SLOT_WORDS];
  logic [31:0] controls [FRAMES];
  logic [31:0] expected [FRAMES*FRAME_WORDS];

  int          frame;
  int          word_count;
  int          errors;
  int          events;
  int          done_count;
  int          stall_percent;
  logic        header_pending;
  int          header_delay;
  logic [2:0]  req_pipe;
  logic [9:0]  word_pipe [3];

  vigor_encoder dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .start_valid        (start_valid),
    .start_muted        (start_muted),
    .start_count        (start_count),
    .busy               (busy),
    .done               (done),
    .rd_req             (rd_req),
    .rd_word            (rd_word),
    .rd_data            (rd_data),
    .rd_rvalid          (rd_rvalid),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_first          (out_first),
    .out_last           (out_last),
    .out_fic            (out_fic),
    .out_phase          (out_phase),
    .event_stream_error (event_stream_error)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Release buffer model: word 0 by the release unit, the rest two cycles
  // after each request
  always_ff @(posedge clk) begin
    req_pipe     <= {req_pipe[1:0], rd_req};
    word_pipe[0] <= rd_word;
    word_pipe[1] <= word_pipe[0];
    if (rd_req && header_pending) begin
      $error("read request before word 0 arrived");
      errors++;
    end
  end

  always_comb begin
    rd_rvalid = req_pipe[1] || (header_pending && header_delay == 0);
    if (header_pending && header_delay == 0) begin
      rd_data = slots[frame*SLOT_WORDS];
    end else if (req_pipe[1]) begin
      rd_data = slots[frame*SLOT_WORDS + int'(word_pipe[1])];
    end else begin
      rd_data = 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end

  // Output check
  always_ff @(posedge clk) begin
    if (rst_n) begin
      out_ready <= ($urandom_range(99) >= stall_percent);
    end
    if (rst_n && out_valid && out_ready) begin
      if (word_count >= FRAME_WORDS) begin
        $error("frame %0d: extra word", frame);
        errors++;
      end else if (out_data !== expected[frame*FRAME_WORDS + word_count]
                   || out_first !== (word_count == 0)
                   || out_last !== (word_count == FRAME_WORDS - 1)
                   || out_fic !== (word_count < 72)
                   || out_phase !== start_count[1:0]) begin
        if (errors < 10) begin
          $error("frame %0d word %0d: got %08x first %b last %b fic %b phase %0d, expected %08x",
                 frame, word_count, out_data, out_first, out_last, out_fic, out_phase,
                 expected[frame*FRAME_WORDS + word_count]);
        end
        errors++;
      end
      word_count++;
    end
    if (event_stream_error) begin
      events++;
    end
    if (done) begin
      done_count++;
    end
  end

  initial begin
    string dir;
    string vector_files [3];
    int    cycles;
    int    first_cycles;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $fatal(1, "no +vectors=DIR");
    end
    vector_files[0] = "enc_slots.hex";
    vector_files[1] = "enc_frames.hex";
    vector_files[2] = "enc_expect.hex";
    foreach (vector_files[i]) begin
      int handle;
      handle = $fopen({dir, "/", vector_files[i]}, "r");
      if (handle == 0) begin
        $fatal(1, "missing %s/%s", dir, vector_files[i]);
      end
      $fclose(handle);
    end
    controls[FRAMES-1] = '1;
    $readmemh({dir, "/enc_slots.hex"}, slots);
    $readmemh({dir, "/enc_frames.hex"}, controls);
    $readmemh({dir, "/enc_expect.hex"}, expected);
    if (controls[FRAMES-1] == '1) begin
      $fatal(1, "vector files incomplete");
    end

    errors         = 0;
    events         = 0;
    done_count     = 0;
    frame          = 0;
    word_count     = 0;
    stall_percent  = 0;
    header_pending = 1'b0;
    header_delay   = 0;
    rst_n          = 1'b0;
    start_valid    = 1'b0;
    start_muted    = 1'b0;
    start_count    = '0;
    out_ready      = 1'b0;
    req_pipe       = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      frame         = f;
      word_count    = 0;
      events        = 0;
      done_count    = 0;
      stall_percent = (f % 2 == 1) ? 40 : 0;
      @(negedge clk);
      start_valid  = 1'b1;
      start_muted  = controls[f][31];
      start_count  = controls[f][28:16];
      header_delay = int'(controls[f][3:0]);
      header_pending = !controls[f][31];
      cycles = 0;
      @(negedge clk);
      start_valid = 1'b0;
      while (header_pending) begin
        if (header_delay == 0) begin
          header_pending = 1'b0;
        end else begin
          header_delay--;
        end
        if (!busy) begin
          $error("frame %0d: busy low while coding", f);
          errors++;
        end
        @(negedge clk);
        cycles++;
      end
      while (done_count == 0 && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles >= TIMEOUT) begin
        $fatal(1, "frame %0d: no done after %0d cycles", f, cycles);
      end
      if (busy) begin
        $error("frame %0d: busy high after done", f);
        errors++;
      end
      while (word_count < FRAME_WORDS && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      repeat (4) @(negedge clk);
      if (word_count != FRAME_WORDS) begin
        $error("frame %0d: %0d words", f, word_count);
        errors++;
      end
      if (events != int'(controls[f][15:8])) begin
        $error("frame %0d: %0d stream errors, expected %0d", f, events, controls[f][15:8]);
        errors++;
      end
      if (done_count != 1) begin
        $error("frame %0d: %0d done pulses", f, done_count);
        errors++;
      end
      $display("FIGURE encoder_frame%0d_cycles %0d (muted %0d, stalls %0d%%)", f, cycles, controls[f][31], stall_percent);
      if (f == 0) begin
        first_cycles = cycles;
      end
    end

    // Reset in the middle of the largest frame, then a muted frame must code
    // with an empty table, as after the frame without streams
    frame         = BIG_FRAME;
    word_count    = 0;
    stall_percent = 0;
    @(negedge clk);
    start_valid    = 1'b1;
    start_muted    = 1'b0;
    start_count    = controls[BIG_FRAME][28:16];
    header_delay   = 0;
    header_pending = 1'b1;
    @(negedge clk);
    start_valid    = 1'b0;
    header_pending = 1'b0;
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (busy || out_valid || rd_req) begin
      $error("outputs active in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    frame         = EMPTY_MUTED_FRAME;
    word_count    = 0;
    events        = 0;
    done_count    = 0;
    stall_percent = 20;
    start_valid = 1'b1;
    start_muted = 1'b1;
    start_count = controls[EMPTY_MUTED_FRAME][28:16];
    @(negedge clk);
    start_valid = 1'b0;
    repeat (20000) @(negedge clk);
    if (word_count != FRAME_WORDS || done_count != 1 || events != 0) begin
      $error("after reset: %0d words, %0d done pulses, %0d events", word_count, done_count, events);
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "FAIL vigor_encoder_tb: %0d errors", errors);
    end
    $display("PASS vigor_encoder_tb: %0d frames", FRAMES);
    $finish;
  end

endmodule
