# ==============================================================================
# mctl_eco2_hooks.txt : ECO 2 logic ports on release 2.0's nets
# ==============================================================================
#
# One line per port of eco/mctl_eco2_logic.sv:
#   input  PORT q REGISTER       the register's output net
#   input  PORT d REGISTER       the net on the register's D pin
#   input  PORT net NET...       a released net; of copies, the one nearest the cell
#   output PORT d REGISTER       the register's D pin moves to the port
#   input  PORT pin CELL PIN     the net on a released cell's input pin
#   output PORT pin CELL PIN     that input pin moves to the port
#   output PORT root NET         the port drives NET, whose released driver is released
#   output PORT loads REGISTER PATTERN...
#                                the functional loads of the register's output whose
#                                fan-out reaches only registers named by PATTERN move
#                                to the port
#   clock  PORT root ROOT        each flop takes the nearest ungated leaf of ROOT's tree
#   reset  PORT sync REGISTER    each flop takes the nearest RESET_B net of that
#                                synchroniser's tree
# Released nets named below by number were found by their function in release
# 2.0's netlist (scripts/eco_nets.py); the ECO netlist's equivalence with the
# patched RTL proves them.

# Where the ECO's flops gather, each from the cell named, with a weight:
# toggles beside their lanes' capture registers, FIFO levels and flags beside
# E0's pop, each lane's synchroniser beside the lane's FIFO, the rest of the
# monitors between E0, the decoder and the register file, the backstop
# beside E0's valid, and the line result's flops beside the line result.
# The flops take their spares at the least total weighted distance.
place  rck_toggle[0]*         near  u_rpath.g_lane[0].u_lane.capture[0]$_DFF_PP0_ 3
place  rck_toggle[1]*         near  u_rpath.g_lane[1].u_lane.capture[0]$_DFF_PP0_ 3
place  rck_toggle[2]*         near  u_rpath.g_lane[2].u_lane.capture[0]$_DFF_PP0_ 3
place  held*                  near  _25315_ 3
place  lane_dead[*            near  _25315_ 3
place  toggle_stage1[0]*      near  u_rpath.g_lane[0].u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1[0]$_DFF_PN0_ 2
place  toggle_core[0]*        near  u_rpath.g_lane[0].u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1[0]$_DFF_PN0_ 2
place  toggle_stage1[1]*      near  u_rpath.g_lane[1].u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1[0]$_DFF_PN0_ 2
place  toggle_core[1]*        near  u_rpath.g_lane[1].u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1[0]$_DFF_PN0_ 2
place  toggle_stage1[2]*      near  u_rpath.g_lane[2].u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1[0]$_DFF_PN0_ 2
place  toggle_core[2]*        near  u_rpath.g_lane[2].u_lane.u_capture_fifo.u_wr_pointer_sync.sync_stage1[0]$_DFF_PN0_ 2
place  toggle_before*         near  u_regs.u_status_sync.sync_stage2[1]$_DFF_PP0_ 1
place  quiet*                 near  u_regs.u_status_sync.sync_stage2[1]$_DFF_PP0_ 1
place  lane_dead_before*      near  u_regs.u_status_sync.sync_stage2[1]$_DFF_PP0_ 1
place  stall_*                near  u_rpath.e0_valid$_DFF_PN0_ 1
place  empty_q*               near  u_rpath.e0_valid$_DFF_PN0_ 1
place  backstop_dead_q*       near  u_rpath.e0_valid$_DFF_PN0_ 1
place  lane_dead_decoder_copy near  u_rpath.u_codeword_a.error_class[1]$_DFF_PP0_ 2
place  lane_dead_return_copy  near  u_rpath.e3_retry$_DFF_PN0_ 2
place  lane_dead_seen_copy    near  u_scrub.u_walk.scrub_req_valid$_DFF_PP0_ 2
place  lane_dead_line*        near  u_rpath.lres_valid$_DFF_PP0_ 1
place  lres_lost*             near  u_rpath.lres_valid$_DFF_PP0_ 1
place  lost_logged*           near  u_rpath.lres_valid$_DFF_PP0_ 1

# Clocks and resets
clock  clk_core              root  clk_core
clock  rck[0]                root  rck0
clock  rck[1]                root  rck1
clock  rck[2]                root  rck2
reset  core_rst_n            sync  u_core_reset_sync.sync_stage2
reset  lane_cal_rst_n[0]     sync  g_lane_reset[0].u_lane_cal_reset_sync.sync_stage2
reset  lane_cal_rst_n[1]     sync  g_lane_reset[1].u_lane_cal_reset_sync.sync_stage2
reset  lane_cal_rst_n[2]     sync  g_lane_reset[2].u_lane_cal_reset_sync.sync_stage2

# Monitors and E0. E0's pop is the released AND gate _25315_ of the three
# FIFOs' levels (a lane holds a beat) and the memory reset as E0 sees it; its
# inputs move to the ECO's ready and enable. E0's valid is the pop delayed.
input  cal_done              q     u_regs.u_status_sync.sync_stage2[1]
input  lane_holds[0]         pin   _25315_ D
input  lane_holds[1]         pin   _25315_ A
input  lane_holds[2]         pin   _25315_ C
input  mem_rst_core_n        pin   _25315_ B
input  beat_popped           q     u_rpath.e0_valid
output lane_ready[0]         pin   _25315_ D
output lane_ready[1]         pin   _25315_ A
output lane_ready[2]         pin   _25315_ C
output pop_enable            pin   _25315_ B

# Decoder classes into E3
input  class_a_next[0]       d     u_rpath.u_codeword_a.error_class[0]
input  class_a_next[1]       d     u_rpath.u_codeword_a.error_class[1]
input  class_b_next[0]       d     u_rpath.u_codeword_b.error_class[0]
input  class_b_next[1]       d     u_rpath.u_codeword_b.error_class[1]
output class_a_force[0]      d     u_rpath.u_codeword_a.error_class[0]
output class_a_force[1]      d     u_rpath.u_codeword_a.error_class[1]
output class_b_force[0]      d     u_rpath.u_codeword_b.error_class[0]
output class_b_force[1]      d     u_rpath.u_codeword_b.error_class[1]

# E3 retry bit and the return unit's bypass
input  e3_retry_next         d     u_rpath.e3_retry
input  line_stopped_next     d     u_rpath.u_return.line_stopped
input  line_bypass_next      d     u_rpath.u_return.line_bypass
input  line_stopped          q     u_rpath.u_return.line_stopped
output e3_retry_force        d     u_rpath.e3_retry
output line_bypass_force     d     u_rpath.u_return.line_bypass

# Line result register; the head tag's kind, bit by bit
input  head_kind[0]          net   _11712_
input  head_kind[1]          net   _11723_
input  lres_class_next[0]    d     u_rpath.lres_class[0]
input  lres_class_next[1]    d     u_rpath.lres_class[1]
input  lres_source_next[0]   d     u_rpath.lres_source[0]
input  lres_source_next[1]   d     u_rpath.lres_source[1]
input  lres_log_class_next[0] d    u_rpath.lres_log_class[0]
input  lres_log_class_next[1] d    u_rpath.lres_log_class[1]
input  lres_valid            q     u_rpath.lres_valid
output lres_class_force[0]   d     u_rpath.lres_class[0]
output lres_class_force[1]   d     u_rpath.lres_class[1]
output lres_source_force[0]  d     u_rpath.lres_source[0]
output lres_source_force[1]  d     u_rpath.lres_source[1]
output lres_log_class_force[0] d   u_rpath.lres_log_class[0]
output lres_log_class_force[1] d   u_rpath.lres_log_class[1]
output lres_scrub_valid      loads u_rpath.lres_valid u_scrub.*

# Scrub walk
input  scrub_req_valid_next  d     u_scrub.u_walk.scrub_req_valid
output scrub_req_valid_force d     u_scrub.u_walk.scrub_req_valid

# Register file: STATUS[9:7], the read address and the CAL_FAIL event
input  irq_cal_fail_next     d     u_regs.irq_status[4]
output irq_cal_fail_force    d     u_regs.irq_status[4]
input  status_dead_next[0]   d     u_regs.ack_rdata[7]
input  status_dead_next[1]   d     u_regs.ack_rdata[8]
input  status_dead_next[2]   d     u_regs.ack_rdata[9]
output status_dead_force[0]  d     u_regs.ack_rdata[7]
output status_dead_force[1]  d     u_regs.ack_rdata[8]
output status_dead_force[2]  d     u_regs.ack_rdata[9]
input  status_address[0]     q     u_regs.u_ahb.hold_addr[2]
input  status_address[1]     q     u_regs.u_ahb.hold_addr[3]
input  status_address[2]     q     u_regs.u_ahb.hold_addr[4]
input  status_address[3]     q     u_regs.u_ahb.hold_addr[5]
input  status_address[4]     q     u_regs.u_ahb.hold_addr[6]
input  status_mapped         net   _09646_ net10764 net4634 net4714
