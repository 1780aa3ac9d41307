# ============================================================================
# skew_schedule.toml : clock groups scheduled away from their registers
# ============================================================================

# Offsets count from the mean latency of the clock's own registers at the
# slow corner. Every register outside a group lies in the 0.6 ns skew window.

[[group]]
name         = "macros"
clock        = "core_clk"
pins         = "FS0 FS1 RB0 RB1 RB2 TI0 TI1 TI2 TI3 A_CLK"
offset_ns    = -1.25
tolerance_ns = 0.15
paths        = "register to macro A_DIN, A_BM, A_ADDR, A_MEN, A_WEN and A_REN, for 1.05 to 1.11 ns of macro hold at the slow corner; macro A_DOUT to the wrapper read register, for read setup"
