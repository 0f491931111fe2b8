source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl
# One round of repair reads REPAIR_FROM and writes REPAIR_TO, both with the
# extracted parasitics of each corner.
set repair_from $::env(REPAIR_FROM)
set repair_to $::env(REPAIR_TO)
read_db $flow_dir/$repair_from.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl
# Routed nets are held to a lower slew than the flow's, since a slow last
# stage ahead of a far flop cost 0.72 ns plus its setup time in build/s9.
set_max_transition $::env(ROUTE_MAX_SLEW) [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
set_clock_wire_layer $::env(CTS_MIN_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start_time [clock seconds]

# TIMING ON THE ROUTED WIRES
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/${repair_from}_$corner.spef
}
set opened [open_nets]
puts "open nets before the repair: [llength $opened] $opened"
set target $::env(ROUTE_HOLD_TARGET)

# CONNECTIONS BEFORE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# CLOCK PIN SLEW
# Sinks far from their leaf buffer passed the tree stage's estimate and then
# saw 0.30 ns at the slow corner once routed (253 ps typical, run build/s9).
# Sinks over CTS_PIN_SLEW on the extracted wires get a buffer beside them, fed
# from the leaf's input net where it has room, else from the leaf's own net.
set_propagated_clock [all_clocks]
set far_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {[string match $::env(CTS_BUFFER_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $::env(CTS_PIN_SLEW)} {
      lappend far $iterm
    }
  }
  if {$driver eq "" || [llength $far] == 0} {
    continue
  }

  # A net whose every sink is far keeps them: moving them all would leave its
  # driver without a load, which the router cannot guide (DRT-0222 on the
  # second round's buffer behind the first one's in build/release2).
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {[llength $far] == $loads} {
    puts "clock sinks over $::env(CTS_PIN_SLEW) ns on [$net getName]: all [llength $far] loads, left in place"
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set source $net
  if {[$driver findITerm A] ne "NULL"} {
    set parent [[$driver findITerm A] getNet]
    set parent_loads 0
    foreach iterm [$parent getITerms] {
      if {![$iterm isOutputSignal]} {
        incr parent_loads
      }
    }
    if {$parent_loads < 8} {
      set source $parent
    }
  }
  set master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
  set name "[$driver getName]_near_route_$far_nets"
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block "${name}_clk"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "clock sinks over $::env(CTS_PIN_SLEW) ns on [$net getName]: [llength $far], moved to $name"
  incr far_nets
}
puts "clock nets with far sinks: $far_nets"

# REPAIR ON THE ROUTED WIRES
# The global routes stay open, so that only the nets that the repair touches
# get new guides and everything else keeps its detailed wires.
remove_fill
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
global_route -start_incremental

# Slew and capacitance first: the extracted wires load some nets more than
# the global-route estimate did.
repair_design
swap_delay_buffers

# Setup by sizing and buffering, on the extracted wires of the untouched nets.
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  repair_timing -setup -sequence $::env(REPAIR_SEQUENCE) -setup_margin 0 \
    -max_passes $::env(ROUTE_SETUP_PASSES)
}

# Hold: a delay cell goes in front of each endpoint below the target, unless
# its setup slack could not take the cell's delay. repair_timing -hold on
# the routed design did not finish one pass in 13 minutes, while these
# endpoints need at most a few tens of picoseconds.
set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1]
puts "endpoints below the hold target of $target ns: [llength $paths]"
set endpoints {}
foreach path $paths {
  lappend endpoints [get_property $path endpoint]
}
set delayed 0
foreach pin $endpoints {
  if {[get_property $pin slack_max] < $::env(ROUTE_HOLD_SETUP_RESERVE)} {
    puts "no delay cell at [get_full_name $pin]: too little setup slack"
    continue
  }
  insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $pin \
    -buffer_name hold_delay_$delayed -net_name hold_delay_net_$delayed
  incr delayed
}
puts "delay cells inserted: $delayed"
# On the ECO revision (REPAIR_LOCK_UNCHANGED = 1) every cell that was placed
# before this round and kept its size stays locked, so that only new and
# resized cells move: unlocked, this legalization moved a clock tree buffer
# of the base, which sign-off's frozen clock tree rejects (build/eco4).
set unchanged {}
if {[info exists ::env(REPAIR_LOCK_UNCHANGED)] && $::env(REPAIR_LOCK_UNCHANGED)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations $name]
        && [lindex [dict get $locations $name] 2] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  puts "cells locked through legalization: [llength $unchanged]"
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Each net whose pins changed, or whose cells moved or changed size, loses its
# detailed wires, so that the router connects it again on its new global
# route. A resized cell's pins no longer meet the old wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set touched [expr {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]
                     || [lsearch -exact $opened [$net getName]] >= 0}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set place [list {*}[[$iterm getInst] getLocation] [[[$iterm getInst] getMaster] getName]]
    if {!$touched && (![dict exists $locations $name] || [dict get $locations $name] ne $place)} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach name $opened {
  mark_for_routing [$block findNet $name]
}
puts "nets rerouted after the repair: $rerouted"
if {$rerouted == 0} {
  filler_placement $::env(FILL_CELLS)
  write_db $flow_dir/$repair_to.odb
  read_extracted $repair_to
  report_corners ${repair_to}_extracted
  exit
}

# GLOBAL ROUTE OF THE TOUCHED NETS
global_route -end_incremental -congestion_report_file $report_dir/${repair_to}_congestion.rpt
filler_placement $::env(FILL_CELLS)

# ROUTE THE TOUCHED NETS
# The clock nets' non-default rule comes off first. With it, the router's
# repair passes re-routed clock nets that the repair had not touched and left
# 201 of them in pieces (run build/s7). Their wide wires stay as drawn.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off: $ndr_nets nets"
# New wires can break antenna rules again, so diodes and another route follow
# where they do.
detailed_route -verbose 1 -output_drc $report_dir/${repair_to}_drc.rpt
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets > 0 && $round < 2} {incr round} {
  remove_fill
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 30
  filler_placement $::env(FILL_CELLS)
  detailed_route -verbose 1 -output_drc $report_dir/${repair_to}_drc.rpt
  set antenna_nets [check_antennas]
}
set markers 0
if {[file exists $report_dir/${repair_to}_drc.rpt]} {
  set handle [open $report_dir/${repair_to}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $report_dir/$repair_to.txt w]
puts $handle "delay_cells $delayed"
puts $handle "nets_rerouted $rerouted"
puts $handle "markers $markers"
puts $handle "antenna_nets $antenna_nets"
puts $handle [format "repair_s %d" [expr {[clock seconds] - $start_time}]]
close $handle
puts [exec cat $report_dir/$repair_to.txt]

# The database is written before extraction, which drops the router's patches.
write_db $flow_dir/$repair_to.odb
read_extracted $repair_to
report_corners ${repair_to}_extracted
