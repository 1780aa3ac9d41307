// ============================================================================
// vigor_cdc_fifo_tb.sv : testbench of the asynchronous FIFO under resets
// ============================================================================

`timescale 1ps / 1ps

module vigor_cdc_fifo_tb;

  localparam int WIDTH      = 32;
  localparam int DEPTH_LOG2 = 3;
  localparam int MAX_WORDS  = 1 << 20;

  // Reset lengths in ps, the interface minimum and a random extra
  localparam int RESET_MINIMUM = 1_000_000;
  localparam int RESET_EXTRA   = 400_000;

  int unsigned write_half;
  int unsigned read_half;

  logic             write_clock;
  logic             read_clock;
  logic             write_reset_raw;
  logic             read_reset_raw;
  logic             write_reset;
  logic             read_reset;

  logic             wr_valid;
  logic [WIDTH-1:0] wr_data;
  logic             wr_ready;
  logic             wr_in_reset;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready;
  logic             rd_in_reset;

  // ==========================================================================
  // Device and reset synchronizers
  // ==========================================================================

  vigor_reset_sync u_write_reset_sync (
    .clk       (write_clock),
    .rst_n_in  (write_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (write_reset)
  );

  vigor_reset_sync u_read_reset_sync (
    .clk       (read_clock),
    .rst_n_in  (read_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (read_reset)
  );

  vigor_cdc_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .wr_clk      (write_clock),
    .wr_rst_n    (write_reset),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (read_clock),
    .rd_rst_n    (read_reset),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .rd_in_reset (rd_in_reset)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("write_half=%d", write_half)) write_half = 4000;
    if (!$value$plusargs("read_half=%d", read_half)) read_half = 5813;
    write_clock = 1'b0;
    read_clock  = 1'b0;
    fork
      forever #(write_half) write_clock = ~write_clock;
      begin
        #(1234);
        forever #(read_half) read_clock = ~read_clock;
      end
    join_none
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          errors;
  int unsigned next_sequence;
  int unsigned write_epoch;
  int unsigned minimum_epoch;
  int unsigned written_epoch [MAX_WORDS];
  int unsigned last_read;
  bit          have_last_read;
  bit          read_held_since_read;
  int unsigned reads;
  int unsigned writes;
  bit          write_held_previous;
  bit          read_held_previous;
  bit          read_seen_during_write_hold;
  bit          write_seen_during_read_hold;
  bit          write_enable;
  int unsigned write_rate;
  int unsigned read_rate;
  int unsigned push_count;

  function automatic logic [WIDTH-1:0] word_of(int unsigned sequence_number);
    return {sequence_number[19:0] ^ 20'h5A5A5, sequence_number[11:0]};
  endfunction

  function automatic int unsigned sequence_of(logic [WIDTH-1:0] word);
    return int'(word[31:12] ^ 20'h5A5A5);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Write side
  always @(posedge write_clock) begin
    if ($isunknown({wr_ready, wr_in_reset})) fail("unknown write flags");
    if (wr_in_reset && wr_ready) fail("wr_ready high in reset");
    if (wr_valid && wr_ready) begin
      written_epoch[next_sequence] = write_epoch;
      next_sequence++;
      writes++;
      push_count++;
    end
    if (wr_in_reset && !write_held_previous) begin
      write_epoch++;
      read_seen_during_write_hold = rd_in_reset;
    end
    if (wr_in_reset && rd_in_reset) read_seen_during_write_hold = 1'b1;
    if (!wr_in_reset && write_held_previous && !read_seen_during_write_hold) begin
      fail("write side left reset without the read side being reset");
    end
    write_held_previous = wr_in_reset;
  end

  always @(negedge write_clock) begin
    wr_valid = write_enable && (($urandom % 100) < write_rate);
    wr_data  = word_of(next_sequence);
  end

  // Read side
  always @(posedge read_clock) begin
    int unsigned sequence_number;
    if ($isunknown({rd_valid, rd_in_reset})) fail("unknown read flags");
    if (rd_in_reset && rd_valid) fail("rd_valid high in reset");
    if (rd_in_reset) read_held_since_read = 1'b1;
    if (rd_in_reset && !read_held_previous) begin
      write_seen_during_read_hold = wr_in_reset;
    end
    if (rd_in_reset && wr_in_reset) write_seen_during_read_hold = 1'b1;
    if (!rd_in_reset && read_held_previous) begin
      if (!write_seen_during_read_hold) fail("read side left reset without the write side being reset");
      minimum_epoch = write_epoch;
    end
    read_held_previous = rd_in_reset;

    if (rd_valid && rd_ready) begin
      sequence_number = sequence_of(rd_data);
      reads++;
      if (rd_data !== word_of(sequence_number)) begin
        fail($sformatf("corrupt word %h", rd_data));
      end else if (sequence_number >= next_sequence) begin
        fail($sformatf("word %0d never written", sequence_number));
      end else begin
        if (have_last_read && sequence_number <= last_read) begin
          fail($sformatf("word %0d after %0d", sequence_number, last_read));
        end
        if (have_last_read && sequence_number != last_read + 1 && !read_held_since_read) begin
          fail($sformatf("gap from %0d to %0d without reset", last_read, sequence_number));
        end
        if (written_epoch[sequence_number] < minimum_epoch) begin
          fail($sformatf("word %0d from before the last reset", sequence_number));
        end
        last_read      = sequence_number;
        have_last_read = 1'b1;
      end
      read_held_since_read = 1'b0;
    end
  end

  always @(negedge read_clock) begin
    rd_ready = (($urandom % 100) < read_rate);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic traffic(int unsigned length);
    int unsigned stop_time;
    stop_time = $time + length;
    while ($time < stop_time) begin
      write_rate = 30 + $urandom % 71;
      read_rate  = 20 + $urandom % 81;
      #(50_000 + $urandom % 200_000);
    end
  endtask

  // Wait for a push, then a number of cycles and a fraction of a cycle
  task automatic align(bit on_write, int unsigned offset);
    int unsigned start;
    start = push_count;
    while (push_count == start) @(posedge write_clock);
    repeat (offset) begin
      if (on_write) @(posedge write_clock);
      else          @(posedge read_clock);
    end
    #((offset * 1777) % (2 * (on_write ? write_half : read_half)));
  endtask

  task automatic reset_pulse(int unsigned mode, int unsigned offset);
    int unsigned write_length;
    int unsigned read_length;
    write_length = RESET_MINIMUM + $urandom % RESET_EXTRA;
    read_length  = RESET_MINIMUM + $urandom % RESET_EXTRA;
    align(mode != 1, offset);
    case (mode)
      0: begin
        write_reset_raw = 1'b0;
        #(write_length) write_reset_raw = 1'b1;
      end
      1: begin
        read_reset_raw = 1'b0;
        #(read_length) read_reset_raw = 1'b1;
      end
      default: begin
        write_reset_raw = 1'b0;
        read_reset_raw  = 1'b0;
        fork
          #(write_length) write_reset_raw = 1'b1;
          #(read_length) read_reset_raw = 1'b1;
        join
      end
    endcase
  endtask

  initial begin
    int unsigned reads_before;
    errors          = 0;
    write_enable    = 1'b0;
    write_rate      = 100;
    read_rate       = 100;
    wr_valid        = 1'b0;
    rd_ready        = 1'b0;
    write_reset_raw = 1'b0;
    read_reset_raw  = 1'b0;
    #(RESET_MINIMUM);
    write_reset_raw = 1'b1;
    #($urandom % 100_000);
    read_reset_raw  = 1'b1;
    write_enable    = 1'b1;

    // Each reset alone and both, at every cycle offset after a push
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 14; offset++) begin
        traffic(500_000 + $urandom % 1_500_000);
        reads_before = reads;
        reset_pulse(mode, offset);
        traffic(1_000_000);
        if (reads == reads_before) fail($sformatf("no traffic after reset mode %0d offset %0d", mode, offset));
      end
    end

    // Drain and check that nothing went missing since the last reset
    write_enable = 1'b0;
    read_rate    = 100;
    #(2_000_000);
    if (!have_last_read || last_read != next_sequence - 1) begin
      fail($sformatf("last word read %0d of %0d", last_read, next_sequence - 1));
    end

    $display("FIGURE writes %0d", writes);
    $display("FIGURE reads %0d", reads);
    $display("FIGURE write_epochs %0d", write_epoch);
    if (errors == 0) $display("PASS vigor_cdc_fifo_tb");
    else             $display("FAIL vigor_cdc_fifo_tb errors %0d", errors);
    $finish;
  end

endmodule
