# ==============================================================================
# mctl_eco2_registers.txt : ECO 2 registers and the patched RTL's names
# ==============================================================================
#
# One line per register of eco/mctl_eco2_logic.sv: its name there, and the
# register of the patched RTL that it holds. The equivalence job names the
# spare flop that holds it after the RTL's register, in its copy of the ECO
# netlist, so that the checker can pair them.
rck_toggle[0]        u_rpath.u_watch.rck_toggle[0]
rck_toggle[1]        u_rpath.u_watch.rck_toggle[1]
rck_toggle[2]        u_rpath.u_watch.rck_toggle[2]
toggle_stage1[0]     u_rpath.u_watch.u_toggle_sync.sync_stage1[0]
toggle_stage1[1]     u_rpath.u_watch.u_toggle_sync.sync_stage1[1]
toggle_stage1[2]     u_rpath.u_watch.u_toggle_sync.sync_stage1[2]
toggle_core[0]       u_rpath.u_watch.u_toggle_sync.sync_stage2[0]
toggle_core[1]       u_rpath.u_watch.u_toggle_sync.sync_stage2[1]
toggle_core[2]       u_rpath.u_watch.u_toggle_sync.sync_stage2[2]
toggle_before[0]     u_rpath.u_watch.toggle_before[0]
toggle_before[1]     u_rpath.u_watch.toggle_before[1]
toggle_before[2]     u_rpath.u_watch.toggle_before[2]
quiet[0]             u_rpath.u_watch.quiet[0]
quiet[1]             u_rpath.u_watch.quiet[1]
quiet[2]             u_rpath.u_watch.quiet[2]
quiet_twice[0]       u_rpath.u_watch.quiet_twice[0]
quiet_twice[1]       u_rpath.u_watch.quiet_twice[1]
quiet_twice[2]       u_rpath.u_watch.quiet_twice[2]
held[0]              u_rpath.u_watch.held[0]
held[1]              u_rpath.u_watch.held[1]
held[2]              u_rpath.u_watch.held[2]
stall_q              u_rpath.u_watch.stall_q
empty_q[0]           u_rpath.u_watch.empty_q[0]
empty_q[1]           u_rpath.u_watch.empty_q[1]
empty_q[2]           u_rpath.u_watch.empty_q[2]
backstop_dead_q[0]   u_rpath.u_watch.backstop_dead_q[0]
backstop_dead_q[1]   u_rpath.u_watch.backstop_dead_q[1]
backstop_dead_q[2]   u_rpath.u_watch.backstop_dead_q[2]
stall_count[0]       u_rpath.u_watch.stall_count[0]
stall_count[1]       u_rpath.u_watch.stall_count[1]
stall_count[2]       u_rpath.u_watch.stall_count[2]
stall_count[3]       u_rpath.u_watch.stall_count[3]
stall_count[4]       u_rpath.u_watch.stall_count[4]
stall_last           u_rpath.u_watch.stall_last
lane_dead[0]         u_rpath.u_watch.lane_dead[0]
lane_dead[1]         u_rpath.u_watch.lane_dead[1]
lane_dead[2]         u_rpath.u_watch.lane_dead[2]
lane_dead_before[0]  u_rpath.u_watch.lane_dead_before[0]
lane_dead_before[1]  u_rpath.u_watch.lane_dead_before[1]
lane_dead_before[2]  u_rpath.u_watch.lane_dead_before[2]
lane_dead_decoder_copy u_rpath.lane_dead_decoder
lane_dead_return_copy  u_rpath.lane_dead_return
lane_dead_line       u_rpath.lane_dead_line
lane_dead_seen_copy    u_scrub.u_walk.lane_dead_seen
lres_lost            u_rpath.lres_lost
lost_logged          u_rpath.lost_logged
