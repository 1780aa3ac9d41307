// ============================================================================
// vigor_sram_1024x64.sv : 1024x64 macro with registered read data
// ============================================================================

module vigor_sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic        we,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  bmask,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic [63:0] bit_mask;
  logic [63:0] macro_dout;
  logic        read_pending;
  logic [7:0]  byte_clk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{bmask[b]}};
    end
  end

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rvalid       <= 1'b0;
    end else begin
      read_pending <= req & ~we;
      rvalid       <= read_pending;
    end
  end

  // Read register, one gate a byte beside the DOUT pins
  for (genvar b = 0; b < 8; b++) begin : g_byte
    vigor_clock_gate u_gate (
      .clk     (clk),
      .enable  (read_pending),
      .scan_en (scan_en),
      .gclk    (byte_clk[b])
    );

    logic [7:0] read_byte;

    always_ff @(posedge byte_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        read_byte <= '0;
      end else begin
        read_byte <= macro_dout[8*b +: 8];
      end
    end

    assign rdata[8*b +: 8] = read_byte;
  end

endmodule
