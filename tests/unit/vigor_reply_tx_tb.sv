// ============================================================================
// vigor_reply_tx_tb.sv : testbench of whole replies across resets
// ============================================================================

`timescale 1ps / 1ps

module vigor_reply_tx_tb;

  localparam int CORE_HALF     = 5813;
  localparam int NET_HALF      = 4000;
  localparam int RESET_MINIMUM = 1_000_000;
  localparam int RESET_EXTRA   = 400_000;
  localparam int MAX_REPLIES   = 1 << 16;

  logic       core_clock;
  logic       net_clock;
  logic       core_reset_raw;
  logic       net_reset_raw;
  logic       core_reset;
  logic       net_reset;

  logic       wr_valid;
  logic [8:0] wr_word;
  logic       wr_ready;
  logic       wr_in_reset;
  logic       fifo_valid;
  logic [8:0] fifo_word;
  logic       fifo_ready;
  logic       fifo_in_reset;
  logic [7:0] ret_tdata;
  logic       ret_tvalid;
  logic       ret_tlast;
  logic       ret_tready;

  // ==========================================================================
  // Device
  // ==========================================================================

  vigor_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (core_reset)
  );

  vigor_reset_sync u_net_reset_sync (
    .clk       (net_clock),
    .rst_n_in  (net_reset_raw),
    .test_mode (1'b0),
    .rst_n_out (net_reset)
  );

  vigor_cdc_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (4)
  ) u_reply_fifo (
    .wr_clk      (core_clock),
    .wr_rst_n    (core_reset),
    .wr_valid    (wr_valid),
    .wr_data     (wr_word),
    .wr_ready    (wr_ready),
    .wr_in_reset (wr_in_reset),
    .rd_clk      (net_clock),
    .rd_rst_n    (net_reset),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_word),
    .rd_ready    (fifo_ready),
    .rd_in_reset (fifo_in_reset)
  );

  vigor_reply_tx u_reply_tx (
    .clk           (net_clock),
    .rst_n         (net_reset),
    .fifo_valid    (fifo_valid),
    .fifo_word     (fifo_word),
    .fifo_ready    (fifo_ready),
    .fifo_in_reset (fifo_in_reset),
    .ret_tdata     (ret_tdata),
    .ret_tvalid    (ret_tvalid),
    .ret_tlast     (ret_tlast),
    .ret_tready    (ret_tready)
  );

  initial begin
    core_clock = 1'b0;
    net_clock  = 1'b0;
    fork
      forever #(CORE_HALF) core_clock = ~core_clock;
      begin
        #(777);
        forever #(NET_HALF) net_clock = ~net_clock;
      end
    join_none
  end

  // ==========================================================================
  // Reply writer, behaving as the configuration unit
  // ==========================================================================

  int          errors;
  int unsigned write_id;
  int unsigned write_length;
  int unsigned write_index;
  bit          write_enable;
  int unsigned write_rate;
  int unsigned push_count;
  bit          pushed_whole [MAX_REPLIES];
  bit          oversized    [MAX_REPLIES];
  // Resets counted when the first byte of a reply was pushed
  int unsigned resets_at_push [MAX_REPLIES];
  int unsigned reset_count;
  int unsigned length_of [MAX_REPLIES];
  int unsigned replies_pushed;

  function automatic logic [7:0] byte_of(int unsigned id, int unsigned index, int unsigned length);
    if (index == 0) return id[7:0];
    if (index == 1) return id[15:8];
    if (index == 2) return 8'(length);
    return 8'(id * 7 + index * 13);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic int unsigned new_length();
    int unsigned pick;
    pick = $urandom % 20;
    if (pick == 0) return 20;
    if (pick < 10) return 9;
    return 3 + $urandom % 14;
  endfunction

  always @(posedge core_clock) begin
    if (wr_valid && wr_ready) begin
      push_count++;
      if (write_index == 0) resets_at_push[write_id] = reset_count;
      if (write_index == write_length - 1) begin
        pushed_whole[write_id] = 1'b1;
        oversized[write_id]    = (write_length > 16);
        length_of[write_id]      = write_length;
        replies_pushed++;
        write_id++;
        write_index  = 0;
        write_length = new_length();
      end else begin
        write_index++;
      end
    end else if (wr_in_reset && write_index != 0) begin
      write_id++;
      write_index  = 0;
      write_length = new_length();
    end
  end

  always @(negedge core_clock) begin
    wr_valid = write_enable && (($urandom % 100) < write_rate);
    wr_word  = {write_index == write_length - 1, byte_of(write_id, write_index, write_length)};
  end

  // ==========================================================================
  // Return stream checker
  // ==========================================================================

  logic [7:0]  received [32];
  int unsigned received_length;
  int unsigned last_id;
  bit          have_last_id;
  bit          held_previous;
  logic [8:0]  held_word;
  int unsigned replies_received;
  int unsigned ready_rate;

  always @(negedge core_reset_raw or negedge net_reset_raw) begin
    reset_count++;
  end

  always @(posedge net_clock) begin
    int unsigned id;
    if ($isunknown(ret_tvalid)) fail("unknown ret_tvalid");
    if (!net_reset && ret_tvalid) fail("ret_tvalid high in net reset");
    if (!net_reset) received_length = 0;

    if (held_previous && net_reset) begin
      if (!ret_tvalid || {ret_tlast, ret_tdata} !== held_word) fail("return byte changed while not ready");
    end
    held_previous = ret_tvalid && !ret_tready;
    held_word     = {ret_tlast, ret_tdata};

    if (ret_tvalid && ret_tready) begin
      if (received_length < 32) received[received_length] = ret_tdata;
      received_length++;
      if (received_length == 3) begin
        id = {received[1], received[0]};
        if (!pushed_whole[id]) fail($sformatf("reply %0d started before it was whole", id));
      end
      if (ret_tlast) begin
        id = {received[1], received[0]};
        replies_received++;
        if (received_length < 3 || received_length > 16) begin
          fail($sformatf("reply of %0d bytes", received_length));
        end else if (received[2] != received_length) begin
          fail($sformatf("reply %0d has %0d bytes, not %0d", id, received_length, received[2]));
        end else begin
          for (int i = 3; i < received_length; i++) begin
            if (received[i] != byte_of(id, i, received_length)) fail($sformatf("reply %0d byte %0d wrong", id, i));
          end
          if (oversized[id]) fail($sformatf("oversized reply %0d sent", id));
          if (have_last_id && id <= last_id) fail($sformatf("reply %0d after %0d", id, last_id));
          if (have_last_id) begin
            for (int unsigned k = last_id + 1; k < id; k++) begin
              if (pushed_whole[k] && !oversized[k] && resets_at_push[k] == reset_count) begin
                fail($sformatf("reply %0d lost without reset (length %0d, previous %0d)", k, length_of[k], length_of[k-1]));
              end
            end
          end
          last_id      = id;
          have_last_id = 1'b1;
        end
        received_length = 0;
      end
    end
  end

  always @(negedge net_clock) begin
    ret_tready = (($urandom % 100) < ready_rate);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic traffic(int unsigned length);
    int unsigned stop_time;
    stop_time = $time + length;
    while ($time < stop_time) begin
      write_rate = 30 + $urandom % 71;
      ready_rate = 10 + $urandom % 91;
      #(50_000 + $urandom % 300_000);
    end
  endtask

  task automatic reset_pulse(int unsigned mode, int unsigned offset);
    int unsigned start;
    int unsigned core_length;
    int unsigned net_length;
    core_length = RESET_MINIMUM + $urandom % RESET_EXTRA;
    net_length  = RESET_MINIMUM + $urandom % RESET_EXTRA;
    start = push_count;
    while (push_count == start) @(posedge core_clock);
    repeat (offset) @(posedge net_clock);
    #((offset * 1777) % (2 * NET_HALF));
    case (mode)
      0: begin
        net_reset_raw = 1'b0;
        #(net_length) net_reset_raw = 1'b1;
      end
      1: begin
        core_reset_raw = 1'b0;
        #(core_length) core_reset_raw = 1'b1;
      end
      default: begin
        core_reset_raw = 1'b0;
        net_reset_raw  = 1'b0;
        fork
          #(core_length) core_reset_raw = 1'b1;
          #(net_length) net_reset_raw = 1'b1;
        join
      end
    endcase
  endtask

  initial begin
    int unsigned received_before;
    errors          = 0;
    write_id        = 0;
    write_index     = 0;
    write_length    = 9;
    write_enable    = 1'b0;
    write_rate      = 100;
    ready_rate      = 100;
    wr_valid        = 1'b0;
    ret_tready      = 1'b0;
    core_reset_raw  = 1'b0;
    net_reset_raw   = 1'b0;
    #(RESET_MINIMUM);
    core_reset_raw  = 1'b1;
    net_reset_raw   = 1'b1;
    write_enable    = 1'b1;

    // Net reset alone, core reset alone and both, through a reply's cycles
    for (int mode = 0; mode < 3; mode++) begin
      for (int offset = 0; offset < 24; offset++) begin
        traffic(300_000 + $urandom % 1_000_000);
        received_before = replies_received;
        reset_pulse(mode, offset);
        traffic(1_500_000);
        if (replies_received == received_before) fail($sformatf("no reply after reset mode %0d offset %0d", mode, offset));
      end
    end

    // Drain
    write_enable = 1'b0;
    ready_rate   = 100;
    #(3_000_000);
    for (int unsigned k = last_id + 1; k < write_id; k++) begin
      if (pushed_whole[k] && !oversized[k]) fail($sformatf("reply %0d never sent", k));
    end

    $display("FIGURE replies_pushed %0d", replies_pushed);
    $display("FIGURE replies_received %0d", replies_received);
    if (errors == 0) $display("PASS vigor_reply_tx_tb");
    else             $display("FAIL vigor_reply_tx_tb errors %0d", errors);
    $finish;
  end

endmodule
