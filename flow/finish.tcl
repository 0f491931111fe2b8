source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/timing_groups.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
read_db $flow_dir/6_6_timing_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# FINAL DATABASE
# Cells added since the power grid (tree, repair, diodes, fill) get their
# supply pins here. The database and DEF are written before extraction, which
# drops the router's patches.
global_connect
check_placement
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $flow_dir/6_final.v
write_abstract_lef -bloat_occupied_layers $flow_dir/6_final.lef

# PARASITICS
read_extracted 6_final
file copy -force $flow_dir/6_final.spef $view_dir/$::env(DESIGN_TOP)_typ.spef
foreach corner {slow fast} {
  file copy -force $flow_dir/6_final_$corner.spef $view_dir/$::env(DESIGN_TOP)_$corner.spef
}

# REPORTS
report_corners 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.txt
report_design_area >> $report_dir/6_final_timing.txt
report_path_groups $report_dir/6_final_paths.txt
write_sdc -no_timestamp $view_dir/$::env(DESIGN_TOP).sdc
file copy -force $flow_dir/6_final.v $view_dir/$::env(DESIGN_TOP).v
