// ============================================================================
// vigor_release_buffer.sv : eight frame slots over RB0 to RB2
// ============================================================================

module vigor_release_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         claim_valid,
  input  logic [2:0]   claim_slot,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [2:0]   wr_slot,
  input  logic [9:0]   wr_word,
  input  logic [63:0]  wr_data,
  input  logic         commit_valid,
  input  logic [2:0]   commit_slot,
  input  logic [12:0]  commit_count,
  input  logic [31:0]  commit_seconds,
  input  logic [23:0]  commit_ticks,
  input  logic         abandon_valid,
  input  logic [2:0]   abandon_slot,
  input  logic         rd_req,
  input  logic [2:0]   rd_slot,
  input  logic [9:0]   rd_word,
  output logic [63:0]  rd_data,
  output logic         rd_rvalid,
  input  logic         read_start_valid,
  input  logic [2:0]   read_start_slot,
  input  logic         free_valid,
  input  logic [2:0]   free_slot,
  output logic [15:0]  slot_state,
  output logic [103:0] slot_count,
  output logic [255:0] slot_seconds,
  output logic [191:0] slot_ticks
);

  localparam logic [1:0] StateFree    = 2'd0;
  localparam logic [1:0] StateFilling = 2'd1;
  localparam logic [1:0] StateFull    = 2'd2;
  localparam logic [1:0] StateReading = 2'd3;

  logic [10:0] rd_address;
  logic [10:0] wr_address;
  logic [1:0]  rd_macro;
  logic [1:0]  wr_macro;
  logic [2:0]  macro_req;
  logic [2:0]  macro_we;
  logic [2:0][10:0] macro_addr;
  logic [2:0][63:0] macro_rdata;
  logic [2:0]  macro_rvalid;
  logic [1:0]  read_macro;
  logic [1:0]  data_macro;
  logic        read_issued;
  logic [7:0]  field_clk;

  // Linear word, slot x 768 + word. The macro is linear div 2048 and the
  // address the sum modulo 2048.
  assign rd_address = {rd_slot[1:0], 9'd0} + {rd_slot, 8'd0} + {1'b0, rd_word};
  assign wr_address = {wr_slot[1:0], 9'd0} + {wr_slot, 8'd0} + {1'b0, wr_word};

  // The macro follows from the slot and the top word bits alone, so the
  // write stall does not wait for the address sum
  function automatic logic [1:0] macro_of(input logic [2:0] slot, input logic [1:0] word_top);
    case (slot)
      3'd0, 3'd1: macro_of = 2'd0;
      3'd2:       macro_of = word_top[1] ? 2'd1 : 2'd0;
      3'd3, 3'd4: macro_of = 2'd1;
      3'd5:       macro_of = (word_top != 2'd0) ? 2'd2 : 2'd1;
      default:    macro_of = 2'd2;
    endcase
  endfunction

  assign rd_macro = macro_of(rd_slot, rd_word[9:8]);
  assign wr_macro = macro_of(wr_slot, wr_word[9:8]);

  // Read first, a write to the same macro waits
  assign wr_ready = !(rd_req && (rd_macro == wr_macro));

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic read_hit;
    logic write_hit;

    assign read_hit      = rd_req && (rd_macro == 2'(m));
    assign write_hit     = wr_valid && wr_ready && (wr_macro == 2'(m));
    assign macro_req[m]  = read_hit || write_hit;
    assign macro_we[m]   = !read_hit;
    assign macro_addr[m] = read_hit ? rd_address : wr_address;

    vigor_sram_2048x64 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .req     (macro_req[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (wr_data),
      .bmask   (8'hFF),
      .rdata   (macro_rdata[m]),
      .rvalid  (macro_rvalid[m])
    );
  end

  // Read data select, two cycles behind the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_macro  <= '0;
      data_macro  <= '0;
    end else begin
      read_issued <= rd_req;
      if (rd_req) begin
        read_macro <= rd_macro;
      end
      if (read_issued) begin
        data_macro <= read_macro;
      end
    end
  end

  always_comb begin
    case (data_macro)
      2'd1:    rd_data = macro_rdata[1];
      2'd2:    rd_data = macro_rdata[2];
      default: rd_data = macro_rdata[0];
    endcase
  end

  assign rd_rvalid = |macro_rvalid;

  // Slot descriptors
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [1:0]  state;
    logic        load;
    logic [12:0] count;
    logic [31:0] seconds;
    logic [23:0] ticks;

    assign load = commit_valid && (commit_slot == 3'(s));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= StateFree;
      end else if (claim_valid && (claim_slot == 3'(s))) begin
        state <= StateFilling;
      end else if (load) begin
        state <= StateFull;
      end else if (abandon_valid && (abandon_slot == 3'(s))) begin
        state <= StateFree;
      end else if (read_start_valid && (read_start_slot == 3'(s))) begin
        state <= StateReading;
      end else if (free_valid && (free_slot == 3'(s))) begin
        state <= StateFree;
      end
    end

    // Commit fields, loaded only through the slot's own gate
    vigor_clock_gate u_field_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (field_clk[s])
    );

    always_ff @(posedge field_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        count   <= '0;
        seconds <= '0;
        ticks   <= '0;
      end else begin
        count   <= commit_count;
        seconds <= commit_seconds;
        ticks   <= commit_ticks;
      end
    end

    assign slot_state[2*s +: 2]     = state;
    assign slot_count[13*s +: 13]   = count;
    assign slot_seconds[32*s +: 32] = seconds;
    assign slot_ticks[24*s +: 24]   = ticks;
  end

endmodule
