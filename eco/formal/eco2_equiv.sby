# ==============================================================================
# eco2_equiv.sby : ECO 2 against release 2.0 while no flag is set
# ==============================================================================
#
# One miter per changed module (eco2_miter.tcl). The assumptions are in
# eco2_gate_props.sv, on the rpath task alone; every other task holds only the
# patched-only inputs that its parent task proves.

[tasks]
codeword
fifo
lane
return
rpath
regs
walk
scrub
top

# The decoder has one clock and no clock gate, so it is proved on the global
# clock, where the induction takes seconds instead of minutes
[options]
mode prove
depth 2
multiclock on
codeword: multiclock off
codeword: depth 1

[engines]
smtbmc yices

[script]
codeword: tcl eco2_miter.tcl codeword
fifo:     tcl eco2_miter.tcl fifo
lane:     tcl eco2_miter.tcl lane
return:   tcl eco2_miter.tcl return
rpath:    tcl eco2_miter.tcl rpath
regs:     tcl eco2_miter.tcl regs
walk:     tcl eco2_miter.tcl walk
scrub:    tcl eco2_miter.tcl scrub
top:      tcl eco2_miter.tcl top

[files]
gold
gate
eco2_miter.tcl
eco2_macros.sv
eco2_gate_props.sv
sg13g2_slgcp_1.sv
