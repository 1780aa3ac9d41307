# ============================================================================
# vigor_mfe.toml : sign-off configuration of the vigor_mfe level
# ============================================================================

include = "signoff/vigor_mfe.limits.toml"
design  = "design.json"
patience = 4

# The final stage of build/flow by default; -D stage=5_place judges an
# earlier database, -D flow=FOLDER another build folder
[vars]
flow  = "build/flow"
stage = "9_final"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/$stage.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow platform's copies of the SRAM Liberty give DOUT a maximum
# capacitance of 6.4e-14 pF; the kit's own views give 0.064 pF
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vigor_mfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vigor_mfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "net_rst_n", "ref_rst_n"]
reason = "asynchronous reset inputs, released through two-stage reset synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset_sync.stage2", "u_net_reset_sync.stage2", "u_ref_reset_sync.stage2"]
reason = "a domain's synchronized reset enters each peer domain through a vigor_sync and is applied there synchronously"

[[crossing]]
scheme = "synchroniser"
from   = ["rx_event_gray", "u_config_fifo.read_gray", "u_config_fifo.read_binary*", "u_config_fifo.u_write_gray_sync.d",
          "u_edi_fifo.read_gray", "u_edi_fifo.read_binary*", "u_edi_fifo.u_write_gray_sync.d",
          "u_reply_fifo.read_gray", "u_reply_fifo.read_binary*", "u_reply_fifo.u_write_gray_sync.d",
          "u_local_time.acknowledge", "u_local_time.request"]
reason = "Gray-coded FIFO pointers and event counters, and the toggles of the local time handshake, each through vigor_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_edi_fifo.storage", "u_config_fifo.storage", "u_reply_fifo.storage"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when read. The write pointer and the synchronized read pointer clear synchronously under wr_in_reset, which the write reset raises asynchronously and which gates the store, and every write valid clears at that reset, so a reset assertion can stop a store but never start one or move its address while the reader may still take a word"

[[crossing]]
scheme = "qualified"
from   = ["u_local_time.snapshot_valid", "u_local_time.snapshot_ticks", "u_local_time.snapshot_seconds",
          "u_local_time.snapshot_pending"]
reason = "the ref-side snapshot is held while the acknowledge toggle crosses, and the core side loads it only after the toggle arrives. Its load is made from request_seen and acknowledge, which clear synchronously, and is stopped by ref_hold, which ref_rst_n raises asynchronously, so a ref reset assertion can stop a load but never start one"

[[crossing]]
scheme = "qualified"
from   = ["u_local_time.request_seconds", "u_local_time.request_set"]
reason = "the TIME_SET value is held while the request toggle crosses, and the ref side loads it only after the toggle arrives. Its load is made from request and acknowledge_seen, which clear synchronously, and is stopped by core_hold, which core_rst_n raises asynchronously, so a core reset assertion can stop a load but never start one while the ref side may still take a request"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's main and extra rules, the command's default. The extra rules run
# on one core and take over an hour on a die of this size.
