source $::env(FLOW_SCRIPTS)/load_corners.tcl
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl

# SCAN IN ONE MODE
# scan_en and test_mode are left free, so that the shift paths get hold
# repair along with the functional ones. Both are constants in each sign-off
# mode, so paths from them are not timed here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
source $::env(FLOW_SCRIPTS)/unchain.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_time [clock seconds]

proc marker_count {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set handle [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

proc antenna_count {} {
  return [check_antennas -report_file $::report_dir/antenna_check.txt]
}

# ROUTING LAYERS AND CAPACITY
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_clock_wire_layer $::env(CTS_MIN_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 6_1_grt_before_repair

# REPAIR AT GLOBAL ROUTE
# The extracted wires load long nets more than the global-route estimate, so
# slew and capacitance keep a margin here.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
swap_delay_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(GRT_TNS_END_PERCENT) \
  -max_passes $::env(GRT_REPAIR_PASSES)
remove_rebuffer_chains
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
swap_delay_buffers

# Hold repair estimates wires from placement. With global-route parasitics
# every inserted delay buffer is routed again at once, and the repair of the
# SRAM data inputs did not finish one pass in 25 minutes. Placement estimates
# read hold about 0.1 ns better than the extracted wires, hence the larger
# margin. The incremental router must be open before the repair, or it
# crashes on the new nets when the placer moves their cells.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_1_congestion_timing.rpt

# ANTENNAS BEFORE DETAILED ROUTING
# Diodes go in on the global routes with a 30% margin on each ratio, so that
# the detailed routes rarely need another round.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 30
check_placement -verbose

# JUDGE AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_corners 6_1_grt
set overflow [marker_count $report_dir/6_1_congestion_timing.rpt]
set grt_time [clock seconds]
set handle [open $report_dir/6_1_grt_timing.txt a]
puts $handle "overflow_gcells $overflow"
puts $handle "antenna_nets [antenna_count]"
puts $handle [format "global_route_s %d" [expr {$grt_time - $start_time}]]
close $handle
write_db $flow_dir/6_1_grt.odb
if {$overflow > 0} {
  error "global route leaves $overflow congested gcells, see $report_dir/6_1_congestion_timing.rpt"
}

# DECAP
# Decap goes in where the static drop is highest, ahead of fill and detailed
# routing, and the later repairs take out only the plain fill.
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells $::env(DECAP_CELLS)
global_connect

# Fill placement in the session of insert_decap covers the decap (48,607
# overlaps in build/b11a). Made firm and passed through detailed placement,
# the decap is seen as placed cells, and the later stages read it so.
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

# DETAILED ROUTE
set route_arguments [list -verbose 1]
detailed_route {*}$route_arguments -output_drc $report_dir/6_2_route_drc.rpt
set first_markers [marker_count $report_dir/6_2_route_drc.rpt]
puts "markers after the first detailed route: $first_markers"
set first_route_time [clock seconds]

# SPREADING IN MARKER WINDOWS
if {$first_markers > 0} {
  source $::env(FLOW_SCRIPTS)/spread_markers.tcl
  detailed_route {*}$route_arguments -output_drc $report_dir/6_2_route_drc_spread.rpt
  set last_report $report_dir/6_2_route_drc_spread.rpt
} else {
  set last_report $report_dir/6_2_route_drc.rpt
}

# ANTENNAS AFTER DETAILED ROUTING
set antenna_nets [antenna_count]
for {set round 0} {$antenna_nets > 0 && $round < 2} {incr round} {
  remove_fill
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_arguments -output_drc $report_dir/6_2_route_drc_antenna.rpt
  set last_report $report_dir/6_2_route_drc_antenna.rpt
  set antenna_nets [antenna_count]
}


set end_time [clock seconds]

# REPORTS
set handle [open $report_dir/6_2_route.txt w]
puts $handle "markers_first_route $first_markers"
puts $handle "markers_final [marker_count $last_report]"
puts $handle "antenna_nets $antenna_nets"
puts $handle [format "first_detailed_route_s %d" [expr {$first_route_time - $grt_time}]]
puts $handle [format "route_s %d" [expr {$end_time - $start_time}]]
close $handle
puts [exec cat $report_dir/6_2_route.txt]

# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/6_2_route.odb

# EXTRACTED TIMING
source $::env(FLOW_SCRIPTS)/extract.tcl
read_extracted 6_2_route
report_corners 6_2_route_extracted
