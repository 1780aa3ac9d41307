// ============================================================================
// sg13g2_slgcp_1.sv : scan clock gate model for the shift bench
// ============================================================================

// The kit's Liberty describes this cell as an integrated clock gate, which
// read_liberty leaves without a function
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
