# ==============================================================================
# mctl_160_lp.toml : sign-off configuration of release 2.3
# ==============================================================================
#
# Written from mctl.toml and lp160/mctl_160_lp_frozen.toml by lp160/lp160.mk.

include = "signoff/mctl_160_lp.limits.toml"
design  = "build/lp160/design.json"

# ------------------------------------------------------------------------------
# Flow products
# ------------------------------------------------------------------------------

# The router's database is read as DEF
[files]
synth = "build/lp160/flow/synth/mctl.v"
def   = "build/lp160/flow/final.def"
gds   = "build/lp160/flow/results/ihp-sg13g2/mctl/base/6_final.gds"

# ------------------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------------------

# The tap select muxes of the delay segments take their corner's delays from
# the bench, so that the delay lines span the periods they measure
[sim]
models = ["build/lp160/src/tb/mctl_tb_delay_cells.sv"]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# Over 10,000 cells the kit's extra rules run on one core for over an hour;
# a release leaves them out too
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_160_lp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_160_lp.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Write buffer data and return buffer (four instances)
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Write buffer byte enables and tags
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# CE table
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Event log. The flow platform's copy of this Liberty gives A_DOUT a maximum
# capacitance of 6.4e-14 pF, so the views are named here as the kit ships them,
# which are those that the layout is made with.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib  = { slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["u_launch.lane_clear_n"]
modes  = ["func"]
reason = "the launcher's lane clear resets each lane's rck side through its own two-flop reset synchroniser"

# Sign-off does not search shift, where every scan enable is 1, so only the
# reset ports can be named here; the launcher's lane clear reaches the rck
# registers the same way in test mode.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_mem_n", "hresetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronisers so that scan controls every reset, the lane clear included; the tester holds the resets still while the chains shift"

# ------------------------------------------------------------------------------
# Synchronised levels and toggles
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_launch.u_op_fifo.wr_pointer_gray", "u_launch.u_op_fifo.rd_pointer_gray",
          "u_rpath.g_lane*.u_lane.u_capture_fifo.wr_pointer_gray",
          "u_rpath.g_lane*.u_lane.u_capture_fifo.rd_pointer_gray"]
reason = "Gray-coded pointers of the operation FIFO and the three capture FIFOs, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_launch.u_exec.wr_driven_gray"]
reason = "Gray-coded count of WRITE bursts driven, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_launch.flush_done", "u_sched.xing_hold"]
reason = "flush handshake levels after a core or memory reset, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_launch.launch_run", "u_launch.launch_idle", "u_launch.launch_init_done",
          "u_launch.cal_done", "u_launch.fill_done"]
reason = "launcher status levels, which change at most once in many clk_core cycles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_ctrl_reg.value[0]", "u_regs.u_ctrl_reg.value[5]"]
reason = "CTRL.ENABLE and CTRL.INJ_ARM, levels that software changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_launch.u_exec.tok_rise", "u_launch.u_exec.tok_fall"]
reason = "read token toggles, at least eight clk_mem cycles apart, into each lane's synchronisers directly and through the lane's delay segments"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_ahb.req_toggle", "u_regs.ack_toggle", "u_regs.irq_level"]
reason = "register request and acknowledge toggles, one of each per access, and the interrupt level"

# ------------------------------------------------------------------------------
# Qualified words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_launch.u_op_fifo.storage", "u_rpath.g_lane*.u_lane.u_capture_fifo.storage"]
reason = "FIFO words, read only behind the synchronised Gray write pointer that covers them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_ahb.hold_addr", "u_regs.u_ahb.hold_write", "u_regs.u_ahb.hold_strobe",
          "u_regs.u_ahb.hold_wdata", "u_regs.ack_rdata"]
reason = "register access words, held from before the request toggle until after the acknowledge and taken only behind the synchronised toggle"

# ------------------------------------------------------------------------------
# Static settings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_regs.u_timing0_reg.value", "u_regs.u_timing1_reg.value", "u_regs.u_timing2_reg.value",
          "u_regs.u_fill_lines_reg.value", "u_regs.u_inject_reg.value",
          "u_regs.u_ctrl_reg.value[1]", "u_regs.u_ctrl_reg.value[2]"]
reason = "settings that the clk_mem copies load only while ENABLE (INJECT: INJ_ARM) is 0 and software keeps them still"

[[crossing]]
scheme = "static"
from   = ["u_launch.cal_mode", "u_launch.cal_measure", "u_launch.cal_trial", "u_launch.cal_choose"]
reason = "calibration controls, changed only between calibration steps while no token or read data is in flight"

[[crossing]]
scheme = "static"
from   = ["u_launch.u_delay.lane_select"]
reason = "lane delay segment select, loaded once when the master line has been measured, before the phase measurement starts, and held until the next calibration"

[[crossing]]
scheme = "static"
from   = ["u_launch.u_delay.code", "u_launch.u_delay.dline_fail"]
reason = "delay line results, set before the pattern write and read in clk_core only after CAL_DONE has crossed"

[[crossing]]
scheme = "static"
from   = ["u_rpath.g_lane*.u_lane.lane_delay", "u_rpath.g_lane*.u_lane.lane_edge",
          "u_rpath.g_lane*.u_lane.lane_fail", "u_rpath.g_lane*.u_lane.lane_dev_match"]
reason = "lane calibration results, set once at the end of calibration and read in clk_core only after CAL_DONE has crossed, and by the launcher's turnaround only outside RUN"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ and BUSY from IDLE; the register port starts a transfer on bit 1 alone, as an AHB-Lite slave without bursts may"

# ------------------------------------------------------------------------------
# Registers that synthesis rebuilt
# ------------------------------------------------------------------------------

# Their next state in the netlist rests on facts about the read-tag FIFO's
# pointers that hold from reset on, so a register-by-register comparison
# from free start states sees them differ. The equivalence check of the
# placement's netlist (make equivalence) proves them from reset.
[[retimed]]
registers = ["u_rpath.tag_retry", "u_rpath.e3_retry", "u_rpath.lres_log_class", "u_rpath.lres_source"]
reason    = "synthesis rests their next state on the read-tag pointers' relations from reset, which the sequential equivalence check of the placement proves"

# ------------------------------------------------------------------------------
# Drop-in for releases 1.1, 2.0 and 2.1
# ------------------------------------------------------------------------------

# Releases 2.2 and 2.3 are new base-layer layouts that take the place of
# release 2.1 in the chip top, so its outline and notch, every pin's shape,
# layer, place and order stay those of release 2.1's final layout, which keeps
# release 1.1's.
[frozen]
start  = "build/eco2/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the release drops into the chip top in place of releases 1.1, 2.0 and 2.1, whose abstract must still fit it"

# ------------------------------------------------------------------------------
# rck activity monitors
# ------------------------------------------------------------------------------

# ECO 2's monitors are ordinary registers in this release
[[crossing]]
scheme = "synchroniser"
from   = ["u_rpath.u_watch.rck_toggle"]
reason = "rck activity monitors: a toggle that changes on every rising rck edge, read by clk_core through a two-flop synchroniser, whose value only has to change, never to be sampled in step"

# ------------------------------------------------------------------------------
# Register access result
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_taken"]
reason = "whether the core carried out a register access, loaded with the acknowledge toggle and held until the next request, taken by hclk only behind the synchronised toggle"

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset port reaches only its own domain's synchronisers, and rst_core_n
# also those of the launcher's flags and the lanes' calibration results,
# which only a core reset clears. Another domain reads a reset only as the
# owning domain's synchronised level, through a level synchroniser.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset_sync.sync_stage*", "u_core_mem_reset_sync.sync_stage*",
          "g_lane_reset*.u_lane_cal_reset_sync.sync_stage*"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchroniser in clk_core, and in clk_mem and each rck domain for the launcher's flags and the calibration results that it clears"

[[crossing]]
scheme = "reset"
from   = ["rst_mem_n"]
to     = ["u_mem_reset_sync.sync_stage*"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchroniser in clk_mem; the rck domains take it through the launcher's lane clear"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_h_reset_sync.sync_stage*"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchroniser in hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mem_reset_sync.sync_stage2", "u_h_reset_sync.sync_stage2", "u_core_reset_sync.sync_stage2"]
to     = ["u_mem_up_sync.sync_stage1", "u_regs.u_up_sync.sync_stage1*", "u_regs.u_ahb.u_core_up_sync.sync_stage1"]
reason = "a domain's own reset level, read as data in another domain only through a two-flop level synchroniser, so that it changes there at a clock edge"

# ------------------------------------------------------------------------------
# Repair tests
# ------------------------------------------------------------------------------

# The port tests of the repairs of release 2.3 count in the coverage and the
# mutant draw beside the locked bench
[[extra_bench]]
top      = "mctl_tb_repair"
files    = ["build/lp160/src/tb/mctl_tb_ref_pkg.sv", "build/lp160/src/tb/mctl_tb_memory_pkg.sv",
            "build/lp160/src/tb/mctl_tb_score_pkg.sv", "build/lp160/src/tb/mctl_tb_sdram.sv",
            "build/lp160/src/tb/mctl_tb_board.sv", "build/lp160/src/tb/mctl_tb_axi.sv",
            "build/lp160/src/tb/mctl_tb_ahb.sv", "build/lp160/src/tb/mctl_tb_repair.sv"]
plusargs = ["+test=lane_cal_fail +seed=1", "+test=cl_change +seed=1", "+test=inject_core_reset +seed=1",
            "+test=twr_zero +seed=1"]
defines  = ["MCTL_TB_PORTS_ONLY"]
