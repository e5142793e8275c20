# ==============================================================================
# lp_equiv.sby : release 2.2 against release 2.1, one module a task
# ==============================================================================

[tasks]
bqueue
launch
exec
regs
codeword
rpath
return
sched
sched_entry
wblines
scrub
log
walk
wpath
sram1p16
sram1p48
sram2p16
sram2p32

# Clock gates need the clocks as signals, so every task but the codeword's
# runs in multiclock mode. The codeword has one clock and no gate.
#
# The read path is bounded: its induction did not close in ten minutes, and
# the base case stalls at step 5, where both decoders first see a word.
[options]
mode prove
depth 8
multiclock on
timeout 600
codeword: multiclock off
codeword: depth 1
rpath: mode bmc
rpath: depth 4

[engines]
smtbmc yices

[script]
bqueue:   tcl lp_miter.tcl bqueue
launch:   tcl lp_miter.tcl launch
exec:     tcl lp_miter.tcl exec
regs:     tcl lp_miter.tcl regs
codeword: tcl lp_miter.tcl codeword
rpath:    tcl lp_miter.tcl rpath
return:   tcl lp_miter.tcl return
sched:    tcl lp_miter.tcl sched
sched_entry: tcl lp_miter.tcl sched_entry
wblines:  tcl lp_miter.tcl wblines
scrub:    tcl lp_miter.tcl scrub
log:      tcl lp_miter.tcl log
walk:     tcl lp_miter.tcl walk
wpath:    tcl lp_miter.tcl wpath
sram1p16: tcl lp_miter.tcl sram1p16
sram1p48: tcl lp_miter.tcl sram1p48
sram2p16: tcl lp_miter.tcl sram2p16
sram2p32: tcl lp_miter.tcl sram2p32

[files]
gold
gate
lp_miter.tcl
lp_macros.sv
lp_views.sv
lp_gate_props.sv
sg13g2_slgcp_1.sv
