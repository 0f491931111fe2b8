source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/timing_groups.tcl
read_db $flow_dir/3_pdn.odb

# Scan enable and test mode are left free in the flow. Under case analysis
# neither buffer_ports nor repair_design buffers their die-wide nets, and shift
# paths would go untimed. Sign-off holds them by case analysis in each mode.
set ::scan_enable_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
source $::env(FLOW_SCRIPTS)/unchain.tcl

# Flow-only exception: scan_en is timed at 40 ns by the shift mode at sign-off
# and held at 0 in func, so its setup paths at the core period are not repaired.
# The net stays live, so repair_design still buffers it.
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set start_time [clock seconds]

# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# ARRAY PADDING
# The array's adders and comparators are pin dense. Flattening keeps names only
# on its flops, so its gates are padded by kind and its flops by name, which
# holds the array below the global density target.
set_placement_padding -masters $::env(DENSE_MASTERS) \
  -left $::env(ARRAY_PADDING) -right $::env(ARRAY_PADDING)
set array_flops [get_cells $::env(ARRAY_PATTERNS)]
puts "padded array flops [llength $array_flops]"
set_placement_padding -instances $array_flops -left $::env(ARRAY_PADDING) -right $::env(ARRAY_PADDING)

# REGISTER PORT AT THE EAST END
# The reg_clk side of the register port stays beside its pins at the east end.
# Left free, the core side pulled it 3.4 mm west, and the read data crossed the
# die to its pins. Its cells are set at the east end and held firm through
# global placement, so that the logic between them follows by wire length.
# The region constraint of global placement could not be used here, because it
# counts the macros into a region's area and diverges (GPL-0304).
set block [ord::get_db_block]
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend sinks $inst
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $sinks
}
set reg_pins_low 1e12
set reg_pins_high 0
foreach term [$block getBTerms] {
  if {[string match reg_* [$term getName]] && [$term getName] ne "reg_clk"} {
    set box [$term getBBox]
    set reg_pins_low [expr {min($reg_pins_low, [$box yMin])}]
    set reg_pins_high [expr {max($reg_pins_high, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set reg_cells [clock_sinks [[$block findBTerm reg_clk] getNet]]
set column_pitch [ord::microns_to_dbu $::env(REG_COLUMN_PITCH)]
set per_column [expr {int(ceil([llength $reg_cells] / double($::env(REG_COLUMNS))))}]
set row_step [expr {($reg_pins_high - $reg_pins_low) / $per_column}]
set index 0
foreach inst $reg_cells {
  set column [expr {$index / $per_column}]
  set x [expr {[$core xMax] - ($column + 1) * $column_pitch}]
  set y [expr {$reg_pins_low + ($index % $per_column) * $row_step}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "register port cells set at the east end: $index"

# GLOBAL PLACEMENT
# The pins are placed, so the placer sees them. With -skip_io it had left the
# port logic up to 3.4 mm from its pins and ran neither the routability nor
# the timing mode.
# The port buffers are named, since with sg13g2_buf_1 and _2 kept out of
# repair buffer_ports took the next smallest buffer, a delay cell of 0.9 ns.
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
set placement_modes [list -routability_driven]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_modes -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$placement_modes

foreach inst $reg_cells {
  $inst setPlacementStatus PLACED
}

# READ CAPTURE FLOPS
# A band SRAM's clock-to-output takes 6.9 ns of the cycle at the slow corner,
# and global placement left its capture flops up to 1.2 mm from the pins.
# Each flop that a read data pin drives is moved beside that pin, just
# outside the halo, and detailed placement legalizes it.
# Timing-driven placement may have buffered a data pin's net. Those buffers
# are removed first, so that each flop moves with its whole net.
set block [ord::get_db_block]
set read_buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match "*u_band_*" [$macro getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {$inst ne $macro && ![$sink isOutputSignal] && [string match $::env(PORT_BUFFER_PATTERN) [[$inst getMaster] getName]]} {
          lappend read_buffers [$inst getName]
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
}
puts "buffers removed from read data nets: [llength $read_buffers]"
if {[llength $read_buffers] > 0} {
  remove_buffers {*}$read_buffers
}
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match "*u_band_*" [$macro getName]]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      set height [[$inst getMaster] getHeight]
      if {[$macro getOrient] eq "R0"} {
        set y [expr {[$macro_box yMin] - $halo - $height}]
      } else {
        set y [expr {[$macro_box yMax] + $halo}]
      }
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "read capture flops moved beside their pins: $moved"
if {$moved != $::env(READ_CAPTURE_FLOPS)} {
  error "$moved read capture flops moved, $::env(READ_CAPTURE_FLOPS) expected"
}

# FLOPS PULLED TO THEIR LOGIC
# Some flops end a long logic path and start a short one, yet global
# placement leaves them by their loads: the mask stage's eligibility flops
# sat about 600 um from the mask logic beside the background select, which
# had 2 ns to spare (build/rel15: -0.50 ns on fg_mv_x to mask_eligible, 1.6 ns
# of it in the last wires). Each flop of
# PULL_FLOPS is pulled; so is each flop of PULL_SLACK_FLOPS whose D pin has
# less than PULL_SLACK ns of setup slack at this placement (the growth
# flops of the mask stage, which have about 5 ns to spare after them).
#
# A pulled flop goes to its last gate, the logic cell that drives its D pin.
# Where that gate drives the flop alone, the gate goes with it to the driver
# of its most critical input: global placement leaves the gate between its
# inputs, and in build/rel21 the last gate of mask_eligible[1] sat 250 um
# from its critical input (0.8 ns of wire and buffers), with 5.5 ns to spare
# on its other input and 1.1 ns after the flop.
#
# Timing-driven placement may have buffered these nets on the way to the
# cells' old places. Those buffers are removed first, since a buffer left
# there turns the pulled cell's input into a detour: in build/rel20
# mask_eligible[1] sat on its driver with its buffer 650 um away, and the
# stage read -0.92 ns after the tree, 0.7 ns of it in the detour.
proc pull_pattern_match {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
# The buffers between a pin's net and the logic cell that drives it
proc pull_buffers_before {iterm} {
  set buffers {}
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match $::env(PORT_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $buffers
}
proc pull_logic_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
  }
  if {[string match $::env(PORT_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still driven by buffer [[$driver getInst] getName]"
  }
  return $driver
}
proc pull_sta_pin {inst pin} {
  set cells [get_cells -quiet [$inst getName]]
  if {[llength $cells] != 1 || [sta::sta_to_db_inst [lindex $cells 0]] ne $inst} {
    error "no timing cell for [$inst getName]"
  }
  foreach sta_pin [get_pins -of_objects [lindex $cells 0]] {
    if {[get_property $sta_pin lib_pin_name] eq $pin} {
      return $sta_pin
    }
  }
  error "no timing pin [$inst getName]/$pin"
}

estimate_parasitics -placement
set pull_flops {}
set slack_flops 0
set slack_candidates 0
foreach inst [$block getInsts] {
  # A flop without a reset has a tie cell named after it.
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[pull_pattern_match $::env(PULL_FLOPS) [$inst getName]]} {
    lappend pull_flops $inst
  } elseif {[pull_pattern_match $::env(PULL_SLACK_FLOPS) [$inst getName]]} {
    incr slack_candidates
    set slack [get_property [pull_sta_pin $inst D] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      error "no setup slack on [$inst getName]/D"
    }
    if {$slack < $::env(PULL_SLACK)} {
      lappend pull_flops $inst
      incr slack_flops
    }
  }
}
if {$slack_candidates == 0} {
  error "no flop matches PULL_SLACK_FLOPS"
}
puts "flops of PULL_SLACK_FLOPS under $::env(PULL_SLACK) ns: $slack_flops of $slack_candidates"

# First the buffers on the flops' D nets
set buffers {}
foreach inst $pull_flops {
  set buffers [concat $buffers [pull_buffers_before [$inst findITerm D]]]
}
set buffers [lsort -unique $buffers]
puts "buffers removed from pulled flops' inputs: [llength $buffers]"
# remove_buffers with no argument would strip every buffer of the design.
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
  estimate_parasitics -placement
}

# Then the last gates that drive their flop alone, and the buffers on their
# critical inputs
set gate_moves {}
set buffers {}
foreach inst $pull_flops {
  set gate [[pull_logic_driver [$inst findITerm D]] getInst]
  set loads 0
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [[$gate getMaster] isSequential]} {
    continue
  }
  set worst ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set slack [get_property [pull_sta_pin $gate $pin] slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    error "no timed input on [$gate getName], the last gate of [$inst getName]"
  }
  lappend gate_moves [list $gate $worst]
  set buffers [concat $buffers [pull_buffers_before [$gate findITerm $worst]]]
}
set buffers [lsort -unique $buffers]
puts "buffers removed from last gates' critical inputs: [llength $buffers]"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
foreach move $gate_moves {
  lassign $move gate pin
  lassign [[[pull_logic_driver [$gate findITerm $pin]] getInst] getLocation] x y
  $gate setLocation $x $y
}
puts "last gates moved to their critical input's driver: [llength $gate_moves]"

set pulled 0
foreach inst $pull_flops {
  lassign [[[pull_logic_driver [$inst findITerm D]] getInst] getLocation] x y
  $inst setLocation $x $y
  incr pulled
}
puts "flops moved onto their drivers: $pulled"
if {$pulled != $::env(PULL_FLOP_COUNT) + $slack_flops} {
  error "$pulled flops moved, $::env(PULL_FLOP_COUNT) of PULL_FLOPS and $slack_flops by slack expected"
}

# SRAM INPUT BUFFERS
# The 64-bit write data reaches all eight band SRAMs along 3.4 mm, and the
# repair trees left two data pins at 0.749 ns against their 0.595 ns limit in
# build/s10. Each data and address pin of every SRAM gets a buffer of its own,
# placed just outside the halo in front of the pin, so the pin sees a short
# wire and the long nets end on cell inputs with Liberty's limit of 2.51 ns.
# They are left free of dont_touch, since hold repair could not put its delay
# cells in front of the SRAM pins behind such a buffer (RSZ-3009, tree stage).
set input_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set wanted 0
    foreach pattern $::env(SRAM_BUFFERED_PINS) {
      if {[string match $pattern $pin_name]} {
        set wanted 1
      }
    }
    if {$net eq "NULL" || !$wanted} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name "[$macro getName]_in_$input_buffers"
    insert_buffer -buffer_cell $::env(SRAM_INPUT_BUFFER) -load_pins [get_pins "[$macro getName]/$pin_name"] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a suffix to the name, so the buffer is found as
    # the pin's new driver.
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set master [$buffer getMaster]
    if {[$master getName] ne $::env(SRAM_INPUT_BUFFER)} {
      error "no buffer in front of [$macro getName]/$pin_name"
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    if {[$macro getOrient] eq "R0"} {
      set y [expr {[$macro_box yMin] - $halo - [$master getHeight]}]
    } else {
      set y [expr {[$macro_box yMax] + $halo}]
    }
    $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr input_buffers
  }
}
puts "SRAM input buffers placed in front of their pins: $input_buffers"
if {$input_buffers != $::env(SRAM_INPUT_BUFFERS)} {
  error "$input_buffers SRAM input buffers placed, $::env(SRAM_INPUT_BUFFERS) expected"
}

# PORT BUFFERS AT THEIR PINS
# Each port's buffer sits at its pin, so the port sees one strong cell and the
# long net behind it is an inner net that repair_design buffers.
set core [$block getCoreArea]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match $::env(PORT_BUFFER_PATTERN) [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$term getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  incr port_buffers
}
puts "port buffers moved to their pins: $port_buffers"

# SPARE CELLS
source $::env(FLOW_SCRIPTS)/spares.tcl

write_db $flow_dir/4_1_global.odb
set global_time [clock seconds]

# Hook for the scan chains, which are stitched by location once the cells
# have their global positions.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}
source $::env(FLOW_SCRIPTS)/share_ties.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
swap_delay_buffers

# SETUP REPAIR
repair_timing -setup -sequence $::env(SETUP_REPAIR_SEQUENCE) -verbose
remove_rebuffer_chains

# The unbuffer and buffer moves can leave long nets over the slew limit (one
# sg13g2_buf_4 was left driving eight gates over 2.6 mm), so the electrical
# repair runs again.
repair_design
swap_delay_buffers


# DETAILED PLACEMENT
detailed_placement

# A second, sizing-only round on the legal placement recovers what
# legalization cost without moving cells again.
repair_timing -setup -sequence $::env(SETUP_REPAIR_FINISH) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
set end_time [clock seconds]
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def

# TIMING
estimate_parasitics -placement
set handle [open $report_dir/4_place_timing.txt w]
puts $handle [format "global_placement_s %d" [expr {$global_time - $start_time}]]
puts $handle [format "placement_s %d" [expr {$end_time - $start_time}]]
close $handle
report_worst_slack -max -digits 3 >> $report_dir/4_place_timing.txt
report_tns -max -digits 3 >> $report_dir/4_place_timing.txt
report_path_groups $report_dir/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_electrical.txt
report_design_area >> $report_dir/4_place_timing.txt
puts [exec cat $report_dir/4_place_timing.txt]
puts [exec head -20 $report_dir/4_place_paths.txt]
