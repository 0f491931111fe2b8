source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl
read_db $flow_dir/6_4_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_4_repair_$corner.spef
}
set block [ord::get_db_block]

# OPEN NETS ROUTED AGAIN
# Their wires go and their guides stay, so the router draws them again.
set opened [open_nets]
puts "open nets after the repair: [llength $opened] $opened"
set handle [open $report_dir/6_5_mend.txt w]
puts $handle "open_before [llength $opened]"
if {[llength $opened] == 0} {
  close $handle
  write_db $flow_dir/6_5_mend.odb
  read_extracted 6_5_mend
  exit
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -start_incremental
foreach name $opened {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  mark_for_routing $net
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc $report_dir/6_5_mend_drc.rpt
puts $handle "antenna_nets [check_antennas]"

# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/6_5_mend.odb
read_extracted 6_5_mend
set still [open_nets]
puts $handle "open_after [llength $still] $still"
close $handle
puts [exec cat $report_dir/6_5_mend.txt]
