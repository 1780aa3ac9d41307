# ============================================================================
# skew_schedule.toml : clock groups scheduled away from their registers
# ============================================================================

# Offsets count from the mean latency of the clock's own registers at the
# slow corner. Every register outside a group lies in the 0.6 ns skew window.
# The macro offset was -1.25 ns up to run route2, where the lead it called
# for put core_clk's latest register 38 ps under the 2.7 ns insertion cap.
# At -1.15 ns the lead may fall to 1.0 ns, and hold repair covers the last
# 0.05 to 0.11 ns on the macro inputs.

[[group]]
name         = "macros"
clock        = "core_clk"
pins         = "FS0 FS1 RB0 RB1 RB2 TI0 TI1 TI2 TI3 A_CLK"
offset_ns    = -1.15
tolerance_ns = 0.15
paths        = "register to macro A_DIN, A_BM, A_ADDR, A_MEN, A_WEN and A_REN, for 1.05 to 1.11 ns of macro hold at the slow corner; macro A_DOUT to the wrapper read register, for read setup"
