# ==============================================================================
# clock_power.tcl : clock tree power estimate of a stage database
# ==============================================================================

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { $::env(POWER_PARASITICS) eq "extraction" } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Tree cells by clock
# ------------------------------------------------------------------------------

# Cells above every clock gate run at the full clock rate, which the
# estimate assumes for all. Cells behind a gate run only while it is open,
# so they are summed apart and count for little in the workload.
set block [ord::get_db_block]
set groups {}
foreach clock {clk_core clk_mem rck0 rck1 rck2 hclk} {
  set queue [list [list [[$block findBTerm $clock] getNet] 0]]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net gated
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [string match *lgcp* $master] } {
        set kind gate
      } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
        set kind [expr { $gated ? "gated" : "tree" }]
      } else {
        continue
      }
      dict lappend groups "$clock $kind" [$inst getName]
      foreach output {X Y GCLK} {
        set out [$inst findITerm $output]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          lappend queue [list [$out getNet] [expr { $gated || $kind eq "gate" }]]
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

set output [open $::env(POWER_REPORT) w]
puts $output [format "%-9s %-6s %6s %10s %10s %10s" clock kind cells internal switching total]
set full 0.0
foreach key [lsort [dict keys $groups]] {
  lassign $key clock kind
  set names [lsort -unique [dict get $groups $key]]
  set internal  0.0
  set switching 0.0
  set scratch $::env(POWER_REPORT).json
  report_power -instances [get_cells $names] -format json > $scratch
  set file [open $scratch]
  set report [read $file]
  close $file
  file delete $scratch
  set fields [regexp -all -inline {"(internal|switching)"\s*:\s*([-0-9.eE+]+)} $report]
  if { [llength $fields] != 6 * [llength $names] } {
    error "power report of $key has [expr { [llength $fields] / 3 }] values for [llength $names] cells"
  }
  foreach { match field value } $fields {
    if { $field eq "internal" } {
      set internal [expr { $internal + $value }]
    } else {
      set switching [expr { $switching + $value }]
    }
  }
  set total [expr { $internal + $switching }]
  if { $kind ne "gated" } {
    set full [expr { $full + $total }]
  }
  puts $output [format "%-9s %-6s %6d %10.3f %10.3f %10.3f" $clock $kind [llength $names] \
                  [expr { 1e3 * $internal }] [expr { 1e3 * $switching }] [expr { 1e3 * $total }]]
}
puts $output [format "%-16s %6s %32.3f mW" "ungated and gates" "" [expr { 1e3 * $full }]]
close $output
