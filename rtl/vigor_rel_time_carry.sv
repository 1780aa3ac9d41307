// ============================================================================
// vigor_rel_time_carry.sv : tick sum carried into seconds
// ============================================================================

module vigor_rel_time_carry (
  input  logic [32:0] seconds,
  input  logic [24:0] raw_ticks,
  output logic [32:0] sum_seconds,
  output logic [23:0] sum_ticks
);

  localparam logic [24:0] TicksPerSecond = 25'd16_384_000;

  logic [23:0] wrapped_ticks;
  logic [32:0] next_seconds;
  logic        carry;

  // The raw sum of ticks and an offset below one second carries at most
  // once, and the wrapped sum then fits 24 bits
  assign carry         = (raw_ticks >= TicksPerSecond);
  assign wrapped_ticks = raw_ticks[23:0] - TicksPerSecond[23:0];
  assign sum_ticks     = carry ? wrapped_ticks : raw_ticks[23:0];

  // Carry select, the increment runs beside the compare
  assign next_seconds = seconds + 33'd1;
  assign sum_seconds  = carry ? next_seconds : seconds;

endmodule
