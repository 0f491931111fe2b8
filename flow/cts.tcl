source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/timing_groups.tcl
source $::env(FLOW_SCRIPTS)/unchain.tcl
read_db $flow_dir/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# CLOCK WIRES
# Clock nets route on Metal4 and Metal5 only, so the trunk stays off the
# crowded lower layers and the tree is estimated with those layers' RC.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_clock_wire_layer $::env(CTS_MIN_LAYER)

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on the clock gates' tree. They are
# taken off here and hung on their own early branch once the tree is built.
set sram_pins {}
set ungated_registers {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_registers [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm A_CLK]
    lappend sram_pins $clock_pin
    $clock_pin disconnect
  }
}

# TREES
# The cluster size and buffer distance are repeated here as flags because the
# Liberty fanout limit of 8 binds clock nets too. The leaves are named: left
# to choose, the builder took sg13g2_buf_16 for every leaf, 35,500 um2 of
# the array region in build/s10.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets
set tree_time [clock seconds]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc add_clock_buffer {name master input_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output_net
}

# ROOT AT THE CORE CENTRE
# The buffers on the clock port are moved to the middle of the core, where the
# trunk splits east and west, and the port's wire comes down from the north gap.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  [$iterm getInst] setLocation {*}$centre
  puts "root buffer [[$iterm getInst] getName] moved to the core centre"
}

# SRAM BRANCH
# Each SRAM clock pin gets its own buffer, fed from the tree net
# CTS_SRAM_LEVELS levels above the leaf of the nearest register, or higher
# where that net already drives eight loads. The balance below then sets it
# early by CTS_SRAM_EARLY, which shortens the SRAM read path and covers part of
# the SRAM input hold.
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
foreach clock_pin $sram_pins {
  set sram [$clock_pin getInst]
  set box [$clock_pin getBBox]
  set nearest ""
  set best 1e30
  foreach register $ungated_registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  for {set level 0} {$level < $::env(CTS_SRAM_LEVELS) || [load_count $net] >= 8} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set offset [expr {20 * $dbu}]
  set location [list [$box xMin] [expr {[$box yMin] > [lindex $centre 1] ? [$box yMin] - $offset : [$box yMax] + $offset}]]
  set branch [add_clock_buffer "[$sram getName]_clock_buffer" $sram_master $net $location]
  $clock_pin connect $branch
}

# SPARE LEAF CAPACITY
# Leaves that clock the register file, the tracker or the settings copies
# keep two sinks free for the functional ECO. A fuller leaf gives part of its sinks to a copy of its
# buffer on the same parent net, or below itself where the parent already
# drives eight loads.
proc is_spare_sink {inst} {
  foreach pattern $::env(CTS_SPARE_PATTERNS) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set spare_limit $::env(CTS_SPARE_CLUSTER_SIZE)
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set spare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$inst isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* [[$inst getMaster] getName]])} {
      lappend sinks [list {*}[$inst getLocation] $iterm]
      incr spare [is_spare_sink $inst]
    }
  }
  if {$driver eq "" || $spare == 0 || [llength $sinks] <= $spare_limit} {
    continue
  }
  if {[load_count $net] != [llength $sinks] || [$driver findITerm A] eq "NULL"} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set source [expr {[load_count $parent] < 8 ? $parent : $net}]
  set moved [lrange [lsort -integer -index 0 $sinks] $spare_limit end]
  set copy_net [add_clock_buffer "[$driver getName]_spare" [$driver getMaster] $source [lrange [lindex $moved 0] 0 1]]
  foreach sink $moved {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr split_leaves
}
puts "leaves split for spare sinks: $split_leaves"

# FANOUT OF TREE NETS
# The tree builder gives the root of a large gated branch up to 16 loads
# (run build/s8: clkbuf_0_u_reg_port.commit_clk and three more), over the
# Liberty fanout limit of 8. Such a net's loads are shared out by position
# between its driver and copies of it on the driver's own input net, so every
# sink keeps its depth in the tree.
proc split_clock_net {net limit} {
  set driver [net_driver $net]
  set loads [load_count $net]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"
      || ![string match $::env(CTS_BUFFER_PATTERN) [[$driver getMaster] getName]]} {
    puts "clock net [$net getName] keeps its $loads loads: its driver is no tree buffer"
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  set groups [expr {($loads + $limit - 1) / $limit}]
  if {[load_count $parent] + $groups - 1 > $limit} {
    puts "clock net [$net getName] keeps its $loads loads: its parent has no room"
    return 0
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend items [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  set items [lsort -integer -index 0 $items]
  set size [expr {($loads + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set part [lrange $items [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy_net [add_clock_buffer "[$driver getName]_split_$group" [$driver getMaster] $parent [$driver getLocation]]
    foreach item $part {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
  return 1
}

set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [load_count $net] > $::env(CTS_MAX_FANOUT)} {
    incr split_nets [split_clock_net $net $::env(CTS_MAX_FANOUT)]
  }
}
puts "tree nets split for fanout: $split_nets"

# BRANCH BALANCE
# The tree builder balances the branches behind clock gates only coarsely.
# Each gated branch is brought within the tolerance of the ungated registers'
# mean arrival, and each SRAM branch within the tolerance of CTS_SRAM_EARLY
# ahead of it. An early branch gets a buffer ahead of its input pin, and a
# late one takes its clock from one buffer further up, a round at a time.
proc sink_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *gcp* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc advance_branch {branch_pin} {
  set net [$branch_pin getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  if {[load_count $parent] >= 8} {
    return 0
  }
  $branch_pin disconnect
  $branch_pin connect $parent
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

proc delay_branch {branch_pin name master} {
  set input_net [$branch_pin getNet]
  $branch_pin disconnect
  $branch_pin connect [add_clock_buffer $name $master $input_net [[$branch_pin getInst] getLocation]]
  return 1
}

set_propagated_clock [all_clocks]

# CLOCK PIN SLEW
# Sign-off holds clock-pin slew to 150 ps at the typical corner, which this
# flow does not load. Sinks that see more than CTS_PIN_SLEW at the slow corner
# move to a buffer of their own at their centre, fed from the driver's input
# net where it has room, else from their net. Run build/s8 had three pins at
# 218 ps slow (169 ps typical) at the far end of a buf_16 leaf.
proc pin_slew {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

estimate_parasitics -placement
set slow_sinks 0
set slew_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match $::env(CTS_BUFFER_PATTERN) [[$inst getMaster] getName]]} {
      continue
    }
    if {[pin_slew $iterm] > $::env(CTS_PIN_SLEW)} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set location [list [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]]
  set source $net
  if {[$driver findITerm A] ne "NULL" && [load_count [[$driver findITerm A] getNet]] < 8} {
    set source [[$driver findITerm A] getNet]
  }
  set master [$driver getMaster]
  if {![string match $::env(CTS_BUFFER_PATTERN) [$master getName]]} {
    set master $sram_master
  }
  set branch [add_clock_buffer "[$driver getName]_near_$slew_buffers" $master $source $location]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  incr slow_sinks [llength $far]
  incr slew_buffers
}
puts "clock sinks over $::env(CTS_PIN_SLEW) ns moved to $slew_buffers buffers: $slow_sinks"

set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  array unset total
  array unset count
  array unset branch_pins
  array unset offsets
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst isBlock]} {
      set key [$inst getName]
      set branch_pins($key) [[net_driver [[$inst findITerm A_CLK] getNet]] findITerm A]
      set offsets($key) [expr {-$::env(CTS_SRAM_EARLY)}]
    } else {
      set gate [sink_gate $inst]
      set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
      if {$gate ne ""} {
        set branch_pins($key) [$gate findITerm CLK]
        set offsets($key) 0.0
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    set total($key) [expr {[info exists total($key)] ? $total($key) + $arrival : $arrival}]
    set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
  }
  set mean [expr {$total(ungated) / $count(ungated)}]
  set moved 0
  foreach key [array names branch_pins] {
    set error [expr {$total($key) / $count($key) - $mean - $offsets($key)}]
    if {$error < -$tolerance} {
      incr moved [delay_branch $branch_pins($key) "${key}_delay_$round" $delay_master]
    } elseif {$error > $tolerance} {
      incr moved [advance_branch $branch_pins($key)]
    }
  }
  puts [format "balance round %d: ungated mean %.3f ns, %d branches moved" $round $mean $moved]
  if {$moved == 0} {
    break
  }
}

# TRUNK RULE
# Nets that drive only clock buffers and span at least CTS_TRUNK_MIN_SPAN
# form the trunk. They get double width and double spacing on every routing
# layer. Short nets between neighbouring buffers gain nothing from the rule,
# and one of them beside the band SRAMs' pin row stopped the global router's
# antenna repair with GRT-0183 (heap underflow) in build/release1.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match $::env(CTS_BUFFER_PATTERN) [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  if {$trunk && $span >= $::env(CTS_TRUNK_MIN_SPAN)} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets with the double rule: $trunk_nets"

detailed_placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean arrival of the built tree. scan_en and
# test_mode are left free, so that the shift paths get hold repair along with
# the functional ones. Both are constants in each sign-off mode, so paths from
# them are not timed here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# REPAIR
repair_design
swap_delay_buffers
report_corners 5_1_tree
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(CTS_TNS_END_PERCENT) \
  -max_passes $::env(CTS_REPAIR_PASSES)
remove_rebuffer_chains
repair_design
swap_delay_buffers
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# RESET SYNCHRONIZER REMOVAL
# In shift mode core_rst_n is timed as data at the synchronizer's own flops,
# whose leaf is late, and repair_timing mends no removal check (run build/s8:
# -0.064 ns at the fast corner). A delay cell in front of their reset pins
# covers it, and the assertion keeps its one-period bound in func.
insert_buffer -buffer_cell $::env(RESET_DELAY_CELL) \
  -load_pins [get_pins {u_core_reset_sync.stage*/RESET_B}] \
  -buffer_name core_reset_delay -net_name core_reset_delay_net
detailed_placement
optimize_mirroring
check_placement -verbose
set end_time [clock seconds]

# REPORTS
estimate_parasitics -placement
report_corners 5_cts
report_path_groups $report_dir/5_cts_paths.txt
report_clock_skew > $report_dir/5_cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.txt
report_design_area >> $report_dir/5_cts_timing.txt
set handle [open $report_dir/5_cts_timing.txt a]
puts $handle [format "tree_s %d" [expr {$tree_time - $start_time}]]
puts $handle [format "cts_s %d" [expr {$end_time - $start_time}]]
close $handle

write_db $flow_dir/5_cts.odb
