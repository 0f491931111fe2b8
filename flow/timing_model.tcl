set design $::env(VIEW_DESIGN)
set view_dir $::env(VIEW_DIR)
set flow_dir $::env(FLOW_DIR)

# CONSTRAINTS OF A MODE
# The port budgets count from the register nearest the mean clock arrival. It
# is chosen on the extracted wires of both corners, as the flow times them.
if {[info exists ::env(VIEW_MODE)]} {
  source $::env(FLOW_SCRIPTS)/load_corners.tcl
  read_db $flow_dir/6_final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $view_dir/${design}_$::env(VIEW_MODE).sdc
  exit
}

# TIMING MODEL OF A CORNER
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(SC_LIB_[string toupper $corner]) $::env(MACRO_LIBS_[string toupper $corner])] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
