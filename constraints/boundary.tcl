# ==============================================================================
# boundary.tcl : port drivers and loads of mctl
# ==============================================================================

# Clock ports take the same driver as data
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
