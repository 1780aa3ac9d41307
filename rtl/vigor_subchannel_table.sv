// ============================================================================
// vigor_subchannel_table.sv : 64 sub-channel entries indexed by SubChId
// ============================================================================

module vigor_subchannel_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        rotate,
  input  logic        insert,
  input  logic [9:0]  wr_sad,
  input  logic        wr_option_b,
  input  logic [1:0]  wr_level,
  input  logic [7:0]  wr_n,
  input  logic [9:0]  wr_first,
  output logic        head_valid,
  output logic [9:0]  head_sad,
  output logic        head_option_b,
  output logic [1:0]  head_level,
  output logic [7:0]  head_n,
  output logic [9:0]  head_first
);

  // Entry fields, SAD in the low bits
  localparam int FIELDS = 31;

  // The entries form a ring that is only ever turned by whole revolutions.
  // At rest entry e holds SubChId e. During a revolution step t the head
  // holds entry t, and an insert replaces that entry as it passes to the
  // tail. This needs no read multiplexer and no write decoder.
  logic [FIELDS-1:0] wr_fields;
  logic [FIELDS-1:0] fields [65];
  logic [64:0]       valid;
  logic [63:0]       entry_clk;

  assign wr_fields  = {wr_first, wr_n, wr_level, wr_option_b, wr_sad};
  assign valid[64]  = insert || valid[0];
  assign fields[64] = insert ? wr_fields : fields[0];

  // One gate an entry. A clear drops every valid bit.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic              entry_valid;
    logic [FIELDS-1:0] entry_fields;

    assign valid[e]  = entry_valid;
    assign fields[e] = entry_fields;

    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (rotate || clear),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= valid[e+1] && !clear;
      end
    end

    always_ff @(posedge entry_clk[e]) begin
      entry_fields <= fields[e+1];
    end
  end

  assign head_valid    = valid[0];
  assign head_sad      = fields[0][9:0];
  assign head_option_b = fields[0][10];
  assign head_level    = fields[0][12:11];
  assign head_n        = fields[0][20:13];
  assign head_first    = fields[0][30:21];

endmodule
