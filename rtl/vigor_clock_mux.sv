// ============================================================================
// vigor_clock_mux.sv : functional or scan clock select at a root
// ============================================================================

module vigor_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .X  (clk_out),
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (test_mode)
  );

endmodule
