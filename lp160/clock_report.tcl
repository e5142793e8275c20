# ==============================================================================
# clock_report.tcl : clock tree cells, levels and leaves by clock
# ==============================================================================

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(REPORT_DEF)

set block  [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set output [open $::env(REPORT_FILE) w]

# ------------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------------

# Every buffer, inverter and clock gate below a clock pin belongs to that
# clock's tree. A net is a leaf when a register or macro clock pin is among
# its loads.
proc driven_cells { net } {
  set cells {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend cells $pin
    }
  }
  return $cells
}

proc output_net { inst } {
  foreach name {X Y GCLK} {
    set pin [$inst findITerm $name]
    if { $pin ne "NULL" && [$pin getNet] ne "NULL" } {
      return [$pin getNet]
    }
  }
  return NULL
}

puts $output [format "%-9s %6s %6s %6s %5s %6s %6s  %s" \
  clock cells gates leaves depth sinks full masters]
foreach clock {clk_core clk_mem rck0 rck1 rck2 hclk} {
  set root [[$block findBTerm $clock] getNet]
  set queue [list [list $root 0 0]]
  set masters [dict create]
  set cells 0
  set gates 0
  set leaves 0
  set full 0
  set sinks 0
  set depth 0
  set fanouts [dict create]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net level gated
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set loads [driven_cells $net]
    set leaf 0
    foreach pin $loads {
      set inst [$pin getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [$master isBlock] || [string match *CLK [[$pin getMTerm] getName]] && ![string match sg13g2_*lgcp* $name] } {
        set leaf 1
        incr sinks
        continue
      }
      set next [output_net $inst]
      if { $next eq "NULL" } {
        continue
      }
      set is_gate [string match sg13g2_*lgcp* $name]
      if { $is_gate } {
        incr gates
      } elseif { [string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] } {
        incr cells
        dict incr masters $name
      } else {
        continue
      }
      lappend queue [list $next [expr { $level + 1 }] [expr { $gated || $is_gate }]]
    }
    if { $leaf } {
      incr leaves
      dict incr fanouts [llength $loads]
      if { [llength $loads] >= 8 } {
        incr full
      }
      set depth [expr { max($depth, $level) }]
    }
  }
  puts $output [format "%-9s %6d %6d %6d %5d %6d %6d  %s" $clock $cells $gates $leaves $depth \
    $sinks $full [join [lmap { name count } [lsort -stride 2 -index 0 $masters] { format "%s:%d" [string range $name 7 end] $count }] " "]]
  puts $output [format "%-9s leaf fanout %s" "" [join [lmap { count number } [lsort -integer -stride 2 -index 0 $fanouts] { format "%d:%d" $count $number }] " "]]
}
close $output
