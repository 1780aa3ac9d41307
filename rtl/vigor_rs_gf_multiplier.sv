// ============================================================================
// vigor_rs_gf_multiplier.sv : GF(256) multiplier, field polynomial 0x11D
// ============================================================================

module vigor_rs_gf_multiplier (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [7:0] term;

  // Sum of a x alpha^i over the set bits of b
  always_comb begin
    term    = a;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (term & {8{b[i]}});
      term    = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
  end

endmodule
