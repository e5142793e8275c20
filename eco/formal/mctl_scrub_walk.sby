# ==============================================================================
# mctl_scrub_walk.sby : window and period proofs of the scrub walk
# ==============================================================================

[tasks]
prove: proof walk patched
released: proof walk
scrub: proof
cover: walk patched

[options]
proof: mode prove
proof: depth 24
cover: mode cover
cover: depth 40
multiclock on

[engines]
smtbmc --keep-going yices

[script]
plugin -i slang

# ------------------------------------------------------------------------------
# Walk alone, every input free
# ------------------------------------------------------------------------------

walk:
read_slang -D FORMAL sg13g2_slgcp_1.sv mctl_clock_gate.sv mctl_scrub_walk.sv mctl_scrub_walk_props.sv
prep -top mctl_scrub_walk
select -assert-count 1 mctl_scrub_walk/never_reserved_line
--

patched:
select -assert-count 1 mctl_scrub_walk/hot_line_charged
select -assert-count 1 mctl_scrub_walk/patrol_line_due
--

# The reserved line needs the table port as the scrubber drives it, so only
# the scrub task proves it
walk: chformal -remove mctl_scrub_walk/never_reserved_line

# ------------------------------------------------------------------------------
# Walk inside the scrubber
# ------------------------------------------------------------------------------

scrub:
read_slang -D FORMAL -D SCRUB_TOP sg13g2_slgcp_1.sv sram_stubs.sv mctl_clock_gate.sv mctl_scrub_walk.sv mctl_scrub.sv mctl_scrub_log.sv mctl_sram_1p_256x16.sv mctl_sram_1p_256x48.sv mctl_scrub_walk_props.sv
prep -top mctl_scrub
select -assert-count 1 mctl_scrub/u_walk.never_reserved_line
select -assert-count 1 mctl_scrub/u_walk.hot_line_charged
select -assert-count 1 mctl_scrub/u_walk.patrol_line_due
--

# The scrubber's own assertions need the read path and the log port as their
# drivers, so this task leaves them out
scrub: chformal -remove mctl_scrub/result_not_lost mctl_scrub/log_slot_free mctl_scrub/u_log.count_in_range

[files]
sg13g2_slgcp_1.sv
mctl_clock_gate.sv
mctl_scrub_walk.sv
mctl_scrub_walk_props.sv
scrub: sram_stubs.sv
scrub: mctl_scrub.sv
scrub: mctl_scrub_log.sv
scrub: mctl_sram_1p_256x16.sv
scrub: mctl_sram_1p_256x48.sv
