# ------------------------------------------------------------------------------
# die.toml   What both grades of the Busia-ANC die share
# ------------------------------------------------------------------------------

# One RTL, one layout and one GDS are signed off at two core clocks: the
# standard grade (busia_anc.toml, 115 MHz) and the fast grade
# (busia_anc_130.toml, 130 MHz). Each grade's file includes this one with its
# own locked limits and gives its modes the core period.

# The layout's build folder; a trial layout is judged with -D layout=FOLDER.
[files]
synth = "$layout/synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# Beside the kit's decks, the space beside wide lines as the kit's layout
# rules word it, on TopMetal2 (section 5.25, TM2.bR) and on Metal1 to Metal5
# (sections 5.16 and 5.17, M1.e, M1.f, Mn.e and Mn.f): the kit's deck never
# measures two wide lines against each other. Items own/topmetal2/TM2.bR and
# own/metals/M1.e to own/metals/M5.f.
[decks]
own = ["signoff/rules/topmetal2.drc", "signoff/rules/metals.drc"]

# ------------------------------------------------------------------------------
# Corners and pads
# ------------------------------------------------------------------------------

# The pad cells' 1.2 V core views, one for each locked corner.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The kit's cell views and the pad ring's. The layout is read from its DEF,
# which names the pad and bond pad cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Fault bench
# ------------------------------------------------------------------------------

# Plants faults in the memory models under the top-level testbench, which may
# not reach inside the design itself, and checks the BIST result of each.
[[extra_bench]]
top      = "bist_fault_tb"
files    = ["tb/busia_anc_tb.sv", "tb/bist_fault_tb.sv"]
plusargs = ["+test=bist_fault"]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each patch breaks one rule of FLAGS[4] GAIN_LIMIT or IRQ_EN[4]. The mutant
# draw holds no mutant of this logic, so these faults stand in for it.
[[fault]]
patch = "tests/faults/gain_limit_event_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gain_limit_write_one_ignored.patch"
fails = "bench"

# Only the test-mode part of the reset_min run places a write of 1 on the
# clock edge of the last gain update, so that run alone catches this one.
[[fault]]
patch = "tests/faults/gain_limit_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gain_limit_irq_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gain_limit_reset_lost.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Output pads
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_smp_out_valid/pad", "u_pad_smp_out_data_*/pad", "u_pad_ring_dout/pad",
          "u_pad_ring_irq/pad", "u_pad_scan_out_*/pad"]
reason = "No output pad is rated for the 10 pF board load (sg13g2_IOPadOut16mA allows 2.1 pF at the slow corner), while its delay tables reach 15 pF. The outside pin is held to that range and to the constraints' own load and edge limits (design review, DR-9)."

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_smp/u_in_fifo/wr_gray", "u_core/u_smp/u_in_fifo/rd_gray",
          "u_core/u_smp/u_out_fifo/wr_gray", "u_core/u_smp/u_out_fifo/rd_gray"]
stages = 3
reason = "FIFO pointers cross in Gray code, one stage more than the reset synchronizers so that a clear masks their change"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_smp/u_rx/overrun_toggle", "u_core/u_smp/u_rx/frame_err_toggle",
          "u_core/u_smp/u_tx/underrun_toggle", "u_core/u_ring/req_toggle", "u_core/u_regs/ack_toggle"]
stages = 3
reason = "event, request and acknowledge toggles cross through three-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_seq/core_ready", "u_core/u_regs/ready_level", "u_core/u_regs/irq"]
reason = "the core-ready and interrupt levels cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_smp/u_in_fifo/g_word*", "u_core/u_smp/u_in_fifo/g_tag*",
          "u_core/u_smp/u_out_fifo/g_word*", "u_core/u_smp/u_out_fifo/g_header*"]
reason = "FIFO words, tags and first-word marks are read only after the synchronized Gray pointer releases them"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_ring/command", "u_core/u_regs/answer"]
reason = "the ring command and its answer are held stable until the toggle that releases them has crossed"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each reset pin is asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_core/u_clk_rst/u_core_rst_sync/u_sync/stage_q", "u_core/u_clk_rst/u_smp_rst_sync/u_sync/stage_q",
          "u_core/u_clk_rst/u_ring_rst_sync/u_sync/stage_q"]
modes  = ["func", "bist"]
reason = "each domain sees the reset of a neighbouring domain through a two-stage synchronizer, on assertion and release"

[[crossing]]
scheme = "other"
from   = ["rst_n", "smp_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins drive the clears directly and are timed against clk"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after the first global placement, so the RTL leaves the scan inputs unread and the scan outputs low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches join chain segments of different clock domains"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The power virus is the heavier of the functional workload and the BIST
# march. Each run prints the FIGURE lines that bound its window. The march
# drew 78.8 mW against 36.2 mW for one step of the workload (run 2), so it is
# the default. The workload is measured with
# -D power_run=workload -D power_mode=func -D power_window=window.
[vars]
layout       = "build/busia_anc"
power_run    = "bist"
power_mode   = "bist"
power_window = "bist_window"

[power]
mode     = "$power_mode"
workload = "test=$power_run"
from_ns  = "${power_window}_start_ns"
to_ns    = "${power_window}_end_ns"
