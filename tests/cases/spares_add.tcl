# ==============================================================================
# spares_add.tcl : test layout with groups of tied spare cells
# ==============================================================================

# Each group is one cell of every spare kind and one tie cell that holds all of
# their inputs low, placed at a point of the south arm, the corridor or the
# narrow arm. The other cells are held in place while the detailed placer
# legalizes the spares, so a routed layout keeps its wiring. The spares get no
# wires of their own, so the result serves the checks, not the router. Their
# groups are numbered tNN, apart from the spares that a layout already has.
foreach name { SPARES_LEFS SPARES_DEF_IN SPARES_DEF_OUT } {
  if { ![info exists ::env($name)] } {
    error "setting $name is missing"
  }
}
set groups_per_region [expr { [info exists ::env(SPARES_GROUPS)] ? $::env(SPARES_GROUPS) : 2 }]

foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_DEF_IN)

set db    [ord::get_db]
set block [ord::get_db_block]
set kinds {
  inv   sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1
  mux2  sg13g2_mux2_1
  buf   sg13g2_buf_2
  flop  sg13g2_dfrbpq_1
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The notch from the die outline, as the DEF gives its corners
set def [open $::env(SPARES_DEF_IN)]
while { [gets $def line] >= 0 && ![string match "DIEAREA *" $line] } {}
close $def
set corners [regexp -all -inline -- {-?\d+} $line]
if { [llength $corners] != 12 } {
  error "no notched DIEAREA in $::env(SPARES_DEF_IN)"
}
set die_east [tcl::mathfunc::max {*}[lmap {x y} $corners { set x }]]
set wall 0
set notch [tcl::mathfunc::max {*}[lmap {x y} $corners { set y }]]
foreach {x y} $corners {
  if { $y == 0 } {
    set wall [expr { max($wall, $x) }]
  }
  if { $x == $die_east } {
    set notch [expr { min($notch, $y) }]
  }
}

set rows [lmap row [$block getRows] { $row getBBox }]
set core_west  [tcl::mathfunc::min {*}[lmap box $rows { $box xMin }]]
set core_east  [tcl::mathfunc::max {*}[lmap box $rows { $box xMax }]]
set core_south [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]]
set core_north [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]

# The SRAM column bounds the corridor on the west, the arm SRAMs the arm on the east
set column_east $core_west
set arm_east $core_east
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] <= $core_west } {
    set column_east [expr { max($column_east, [$box xMax]) }]
  } elseif { [$box xMin] >= $wall } {
    set arm_east [expr { min($arm_east, [$box xMin]) }]
  }
}

# Group points, spread over each region's height or width
set points {}
for { set group 0 } { $group < $groups_per_region } { incr group } {
  set share [expr { ($group + 1.0) / ($groups_per_region + 1) }]
  lappend points south    [expr { $core_west + $share * ($wall - $core_west) }] \
                          [expr { ($core_south + $notch) / 2 }]
  lappend points corridor [expr { ($column_east + $wall) / 2 }] \
                          [expr { $notch + $share * ($core_north - $notch) }]
  lappend points arm      [expr { ($wall + $arm_east) / 2 }] \
                          [expr { $notch + $share * ($core_north - $notch) }]
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Fill cells leave and come back after the spares, with the same masters
set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers

# The detailed placer takes FIRM cells as fixed, so the layout's own cells are
# FIRM while it runs and PLACED again before the DEF is written
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

set count {}
set spares {}
foreach {region x y} $points {
  set group spare_[format "%s_t%02d" $region [expr { [dict exists $count $region] ? [dict get $count $region] : 0 }]]
  dict incr count $region

  set cells [list [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${group}_tie0]]
  foreach {kind master} $kinds {
    lappend cells [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}0]
  }
  if { "NULL" in $cells } {
    error "$::env(SPARES_DEF_IN) has spare cells of group $group already"
  }

  # Every signal input on the tie cell's net
  set low [odb::dbNet_create $block ${group}_lo0]
  [[lindex $cells 0] findITerm L_LO] connect $low
  foreach cell [lrange $cells 1 end] {
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni { POWER GROUND } } {
        $iterm connect $low
      }
    }
  }

  # Side by side from the group's point, legalized below
  set step 0
  foreach cell $cells {
    $cell setLocation [expr { int($x) + $step }] [expr { int($y) }]
    $cell setOrient R0
    $cell setPlacementStatus PLACED
    incr step [[$cell getMaster] getWidth]
  }
  lappend spares {*}$cells
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if { [dict size $fill_masters] > 0 } {
  filler_placement -prefix FILLER_ [dict keys $fill_masters]
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
puts "Spares: [llength $spares] cells in [expr { [llength $points] / 3 }] groups"

write_def $::env(SPARES_DEF_OUT)
