source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl
read_db $flow_dir/6_5_mend.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_5_mend_$corner.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_time [clock seconds]
set hold_target $::env(ECO_HOLD_TARGET)
set report [open $report_dir/6_6_timing_eco.txt w]

# HOLD HISTOGRAM AT THE FAST CORNER
# Endpoints under 50 ps, in 10 ps bins, with the worst slack.
proc hold_histogram {label} {
  set bins [lrepeat 6 0]
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set bin [expr {$slack < 0 ? 0 : 1 + int($slack / 0.01)}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
  }
  set line [format "%s hold_fast below_0 %d 0_10ps %d 10_20ps %d 20_30ps %d 30_40ps %d 40_50ps %d worst_ns %s" \
    $label {*}$bins [expr {$worst == 1e9 ? "none" : [format %.3f $worst]}]]
  puts $::report $line
  puts $line
}

# SRAM INPUT SLEW
# Pins above ECO_SLEW_FRACTION of their Liberty limit at the slow corner, as
# read from the slow corner's SRAM views.
proc sram_pins_over {fraction} {
  set over {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![string match "A_*" $name] || [string match "*BIST*" $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$macro getName]/$name"]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $fraction * $::env(ECO_SRAM_SLEW_LIMIT)} {
        lappend over [list $macro $iterm $pin]
      }
    }
  }
  return $over
}

hold_histogram before
set opened [open_nets]
puts $report "open_nets_before [llength $opened] $opened"
set slow_sram [sram_pins_over $::env(ECO_SLEW_FRACTION)]
puts $report "sram_pins_over_fraction_before [llength $slow_sram]"

# CONNECTIONS AND PLACES BEFORE
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set before [$net getName] [lsort $pins]
  }
}
remove_fill
set cells_before [dict create]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] 1
  }
}

# The global routes stay open through the edits, as in the repair rounds:
# without them the resizer crashed on the first sizing pass (build/eco_t2).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

# SETUP BY SIZING
# Only below ECO_SETUP_TRIGGER (ps) of setup slack, because the delay cells
# and the reroute below also cost setup. Sizing and pin swaps keep the
# netlist's shape, and every net of a resized cell is routed again below.
# The margin covers the extraction of the new routes.
set setup_before [sta::worst_slack_scene [sta::find_scene slow] max]
puts $report [format "setup_wns_before_ns %.3f" [expr {1e9 * $setup_before}]]
if {1e12 * $setup_before < $::env(ECO_SETUP_TRIGGER)} {
  repair_timing -setup -sequence sizeup,swap -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ROUTE_SETUP_PASSES)
}

# LATER CAPTURE AT THE LAST SETUP MISSES
# Sizing leaves some endpoints near 0 where the clock reaches the
# capturing flop early (build/rel34: win_dx to cost_order, capture 0.36 ns
# before launch). Such a flop gets a buffer of its own on its clock pin when
# the paths it starts and the hold at its D pin can take the later edge.
set skewed 0
set late {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SKEW_BELOW) -group_path_count 1000 -endpoint_path_count 1] {
  lappend late [get_property $path endpoint]
}
foreach pin $late {
  set clock_pin ""
  set output ""
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    switch [get_property $other lib_pin_name] {
      CLK {set clock_pin $other}
      Q {set output $other}
    }
  }
  if {$clock_pin eq "" || $output eq ""} {
    continue
  }
  if {[get_property $output slack_max] < $::env(ECO_SKEW_AHEAD) || [get_property $pin slack_min] < $::env(ECO_SKEW_HOLD)} {
    puts "no later capture at [get_full_name $pin]"
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $clock_pin \
    -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
  puts "later capture at [get_full_name $pin]"
  incr skewed
}
puts $report "capture_buffers $skewed"

# BUFFERS IN FRONT OF SLOW SRAM PINS
# Each gets a buffer of its own, placed just outside the macro's halo.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set buffered 0
foreach entry $slow_sram {
  lassign $entry macro iterm pin
  set name "[$macro getName]_slew_$buffered"
  insert_buffer -buffer_cell $::env(ECO_SRAM_BUFFER) -load_pins $pin -buffer_name $name -net_name ${name}_net
  # insert_buffer may add a suffix to the name, so the buffer is found as the
  # pin's new driver.
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set master [$buffer getMaster]
  if {[$master getName] ne $::env(ECO_SRAM_BUFFER)} {
    error "no buffer in front of [get_full_name $pin]"
  }
  set box [$macro getBBox]
  set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$box yMin] - $halo - [$master getHeight]}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  puts "buffer $name in front of [get_full_name $pin]"
  incr buffered
}
puts $report "sram_buffers $buffered"

# DELAY CELLS AT HOLD ENDPOINTS
# This stage comes after the last routing of the repairs, so the delay cells
# see the wires that sign-off extracts. An endpoint whose setup slack could
# not take the cell's delay is left and counted.
set paths [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 100000 -endpoint_path_count 1]
# Endpoints are collected first, since each insertion invalidates the paths.
set endpoints {}
foreach path $paths {
  lappend endpoints [get_property $path endpoint]
}
set delayed 0
set skipped 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] < $::env(ROUTE_HOLD_SETUP_RESERVE)} {
    puts "no delay cell at [get_full_name $pin]: too little setup slack"
    incr skipped
    continue
  }
  insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $pin \
    -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
  incr delayed
}
puts $report "delay_cells $delayed"
puts $report "hold_endpoints_skipped $skipped"

# PLACEMENT OF THE NEW CELLS
# Cells that were placed and kept their size stay locked, so only new and
# resized cells move.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# ROUTING OF THE TOUCHED NETS
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set touched [expr {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $pins]
                     || [lsearch -exact $opened [$net getName]] >= 0}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {!$touched && (![dict exists $cells_before $name]
        || [dict get $cells_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]])} {
      set touched 1
    }
  }
  if {!$touched} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
foreach name $opened {
  mark_for_routing [$block findNet $name]
}
puts $report "nets_rerouted $rerouted"
global_route -end_incremental -congestion_report_file $report_dir/6_6_timing_eco_congestion.rpt
filler_placement $::env(FILL_CELLS)
detailed_route -verbose 1 -output_drc $report_dir/6_6_timing_eco_drc.rpt
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets > 0 && $round < 2} {incr round} {
  remove_fill
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30
  filler_placement $::env(FILL_CELLS)
  detailed_route -verbose 1 -output_drc $report_dir/6_6_timing_eco_drc.rpt
  set antenna_nets [check_antennas]
}
set markers 0
if {[file exists $report_dir/6_6_timing_eco_drc.rpt]} {
  set handle [open $report_dir/6_6_timing_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts $report "markers $markers"
puts $report "antenna_nets $antenna_nets"

# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/6_6_timing_eco.odb
read_extracted 6_6_timing_eco
set still [open_nets]
puts $report "open_nets [llength $still] $still"
hold_histogram after
puts $report "sram_pins_over_fraction_after [llength [sram_pins_over $::env(ECO_SLEW_FRACTION)]]"
puts $report [format "eco_s %d" [expr {[clock seconds] - $start_time}]]
close $report
puts [exec cat $report_dir/6_6_timing_eco.txt]
report_corners 6_6_timing_eco_extracted
