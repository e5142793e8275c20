# ==============================================================================
# place_160.tcl : placement additions of the 160 MHz grade
# ==============================================================================

# DOUT registers held at their pins during global placement
foreach register $::macro_registers {
  $register setPlacementStatus PLACED
}

source [file join [file dirname [info script]] spares.tcl]
