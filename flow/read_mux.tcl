# ==============================================================================
# read_mux.tcl : drivers of the register read mux sized for its wires
# ==============================================================================

# The register file's value registers sit beside the logic that uses them,
# so the read mux that gathers them into u_regs.ack_rdata spans the core,
# and its single-strength gates drive wires of a few hundred microns (an
# a22oi_1 into 123 fF took 1.35 ns of the 6.25 ns crossing bound). Every
# gate of the mux's fan-in whose net spans more than READ_MUX_SPAN um gets
# a buffer beside it, which drives the long wire.

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set span   [expr { [info exists ::env(READ_MUX_SPAN)] ? $::env(READ_MUX_SPAN) : 100 }]

set ends [get_pins -quiet u_regs.ack_rdata*/D]
if { ![llength $ends] } {
  utl::error FLW 951 "No D pin of u_regs.ack_rdata."
}

set long_nets {}
foreach cell [get_fanin -to $ends -flat -only_cells] {
  set inst   [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if { [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {df|lgcp|dll|sighold} $master] } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { ![$pin isOutputSignal] || [$pin getNet] eq "NULL" } {
      continue
    }
    set net [$pin getNet]
    set xs {}
    set ys {}
    foreach member [$net getITerms] {
      lassign [$member getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron) }]
    if { $length > $span } {
      lassign [$inst getLocation] x y
      lappend long_nets [list [$net getName] [expr { $x / double($micron) }] [expr { $y / double($micron) }]]
    }
  }
}

foreach entry [lsort -unique $long_nets] {
  lassign $entry net x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 -location [list $x $y] \
    -buffer_name readmux_buffer -net_name readmux_net
}

# Repair would size the buffers down again where the path has slack
foreach inst [$block getInsts] {
  if { [string match readmux_buffer* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts "Read mux: [llength [lsort -unique $long_nets]] buffers on nets over $span um"
