// ============================================================================
// vigor_cdc_fifo.sv : asynchronous FIFO with Gray pointers and flop storage
// ============================================================================

// Each side's reset is also sampled as data by the other side's synchronizer
// verilator lint_off SYNCASYNCNET
module vigor_cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_in_reset,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_in_reset
);
// verilator lint_on SYNCASYNCNET

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Storage has no reset. A reset of one side must never disturb a word that
  // the other side is reading at that moment.
  logic [WIDTH-1:0] storage [DEPTH];

  // Pointers and flags
  logic                  read_reset_seen;
  logic [DEPTH_LOG2:0]   write_binary;
  logic [DEPTH_LOG2:0]   write_binary_next;
  logic [DEPTH_LOG2:0]   write_gray;
  logic [DEPTH_LOG2:0]   read_gray_sync;
  logic [DEPTH_LOG2:0]   read_gray_seen;
  logic                  full;
  logic                  push;
  logic                  store;
  logic                  write_reset_seen;
  logic [DEPTH_LOG2:0]   read_binary;
  logic [DEPTH_LOG2:0]   read_binary_next;
  logic [DEPTH_LOG2:0]   read_gray;
  logic [DEPTH_LOG2:0]   write_gray_sync;
  logic [DEPTH_LOG2:0]   write_gray_seen;
  logic                  empty;
  logic                  output_valid;
  logic                  load;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Read reset, held low here by the own reset
  vigor_sync u_read_reset_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (read_reset_seen)
  );

  // A reset must last until the other side has seen it and cleared its own
  // pointer, about three cycles of the slower clock. The 1 us minimum reset
  // length covers this with margin.
  assign wr_in_reset = ~read_reset_seen;

  // Read pointer
  vigor_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_read_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // The pointer takes one stage more than the reset, so a pointer cleared by
  // a read reset is never used before that reset holds this side. The write
  // side's pointers clear synchronously, under wr_in_reset, so that the
  // storage write below can only fall when wr_rst_n asserts.
  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      read_gray_seen <= '0;
    end else begin
      read_gray_seen <= read_gray_sync;
    end
  end

  // Full and push
  assign full              = (write_gray == {~read_gray_seen[DEPTH_LOG2 -: 2], read_gray_seen[DEPTH_LOG2-2:0]});
  assign wr_ready          = ~full & ~wr_in_reset;
  assign push              = wr_valid & wr_ready;
  assign write_binary_next = write_binary + 1'b1;

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_in_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage write
  assign store = wr_valid & ~full & ~wr_in_reset;

  always_ff @(posedge wr_clk) begin
    if (store) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Write reset, held low here by the own reset
  vigor_sync u_write_reset_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (write_reset_seen)
  );

  assign rd_in_reset = ~write_reset_seen;

  // Write pointer, one stage behind the reset as on the write side
  vigor_sync #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  // Output register load
  assign empty            = (read_gray == write_gray_seen);
  assign load             = ~empty & (~output_valid | rd_ready);
  assign read_binary_next = read_binary + 1'b1;

  // Read pointer and output register
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary  <= '0;
      read_gray    <= '0;
      output_valid <= 1'b0;
      rd_data      <= '0;
    end else if (rd_in_reset) begin
      read_binary  <= '0;
      read_gray    <= '0;
      output_valid <= 1'b0;
    end else if (load) begin
      read_binary  <= read_binary_next;
      read_gray    <= read_binary_next ^ (read_binary_next >> 1);
      output_valid <= 1'b1;
      rd_data      <= storage[read_binary[DEPTH_LOG2-1:0]];
    end else if (rd_ready) begin
      output_valid <= 1'b0;
    end
  end

  assign rd_valid = output_valid & ~rd_in_reset;

endmodule
