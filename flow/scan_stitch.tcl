set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
set core_chains $::env(SCAN_CORE_CHAINS)
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]

# CLOCK OF EACH SCAN FLOP
# Walk from the clock pin back through buffers, inverters and clock gates to
# the input port. A chain must hold one clock and one edge.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 1024 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net "NULL"
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return {}
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [source_port [[$inst findITerm CLK] getNet]] clock inverted
  if {$inverted ne "0"} {
    error "scan flop [$inst getName] has no clock or an inverted one ($clock)"
  }
  set location [$inst getLocation]
  set item [list [lindex $location 0] [lindex $location 1] $inst]
  switch -- $clock {
    core_clk { lappend core_flops $item }
    reg_clk { lappend reg_flops $item }
    default { error "scan flop [$inst getName] is clocked by $clock" }
  }
}

# CLOCK GATES IN SHIFT
# Every clock gate's test enable must come from scan_en, so that shifting
# clocks every chain flop.
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SCE]
  if {$test_enable eq "NULL" || ![string match *gcp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [source_port [$test_enable getNet]] source
  if {$source ne "scan_en"} {
    error "clock gate [$inst getName] takes its test enable from '$source', not scan_en"
  }
}

# ORDER BY LOCATION
# Columns of SCAN_COLUMN_WIDTH run south to north and north to south in turn,
# so consecutive flops of a chain are neighbours.
proc serpentine {items column_width} {
  set keyed {}
  foreach item $items {
    lassign $item x y inst
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# A synchronizer's first stage must not end a chain, because the scan output
# would then be a second load on it. Swap it with its predecessor.
proc move_off_end {chain} {
  set last [lindex $chain end]
  if {[string match *stage1_q* [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# CHAINS
set core_order [serpentine $core_flops $column_width]
set core_count [llength $core_order]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $core_count / $core_chains}]
  set last [expr {($index + 1) * $core_count / $core_chains - 1}]
  lappend chains [move_off_end [lrange $core_order $first $last]]
}
lappend chains [move_off_end [serpentine $reg_flops $column_width]]

# PORT BUFFERS
proc port_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
  return [list $x $y]
}

proc place_buffer {name master location} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A port's old net goes with its tie cell once nothing else uses it.
proc release_net {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# STITCH
set handle [open $::env(FLOW_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set in_buffer [place_buffer "scan_in_buffer_$index" $scan_buffer [port_location $in_port]]
  [$in_buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_$index"]
  [$in_buffer findITerm X] connect $shift_net

  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$flop findITerm Q] getNet]
    puts $handle "$index [$flop getName]"
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  release_net $old_net
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $out_port connect $out_net
  set out_buffer [place_buffer "scan_out_buffer_$index" $scan_buffer [port_location $out_port]]
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm X] connect $out_net

  puts [format "scan chain %d: %d flops" $index [llength $chain]]
}
close $handle
