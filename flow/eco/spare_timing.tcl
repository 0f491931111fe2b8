source $::env(FLOW_SCRIPTS)/load_corners.tcl
read_db $flow_dir/3_spares.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
set_clock_wire_layer $::env(CTS_MIN_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(ECO_BUFFER_SPAN) * $dbu}]
set hold_target $::env(ECO_HOLD_TARGET)

# PATCH
# The used spares and the changed registers, from the spare map and the
# changes, and the free spare buffers and delay cells.
set used {}
set handle [open $flow_dir/3_spare_map.txt]
set spare_map [string trimright [read $handle] "\n"]
close $handle
foreach line [split $spare_map "\n"] {
  if {[regexp {^use (\S+) } $line -> spare] && [$block findInst $spare] ne "NULL"} {
    lappend used [$block findInst $spare]
  }
}
set endpoints {}
set handle [open $flow_dir/eco_changes.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^changed (\S+)$} $line -> name]} {
    lappend endpoints [[$block findInst $name] findITerm D]
  }
}
close $handle
foreach inst $used {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    lappend endpoints [$inst findITerm D]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc free_spares {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_.+_${kind}_\\d+\$" [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Spares and their tie nets are dont_touch, so the flags are lifted for
# exactly one change.
proc reconnect {iterm net} {
  set held {}
  foreach item [list [$iterm getInst] [$iterm getNet] $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      lappend held $item
      $item setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach item $held {
    $item setDoNotTouch 1
  }
}

proc take_spare {spare input_net output_net} {
  reconnect [$spare findITerm A] $input_net
  reconnect [$spare findITerm X] $output_net
}

proc report_patch {stage} {
  report_corners $stage
  set handle [open $::report_dir/${stage}_timing.txt a]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach iterm $::endpoints {
    set pin [get_pins [$iterm getName]]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
  }
  puts $handle [format "patch setup_wns_ns %.3f" $worst_setup]
  puts $handle [format "patch hold_wns_ns %.3f" $worst_hold]
  # The tracker loop keeps ECO_LOOP_RESERVE of its period for the ECO.
  set loop_setup 1e9
  foreach pin [get_pins -quiet tk_r*/D] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set loop_setup [expr {min($loop_setup, $slack)}]
    }
  }
  puts $handle [format "loop setup_wns_ns %.3f reserve_ns %s" $loop_setup $::env(ECO_LOOP_RESERVE)]
  close $handle
  puts [exec cat $::report_dir/${stage}_timing.txt]
}

estimate_parasitics -placement
report_patch 4_timing_before

# LONG NETS
# A net of the patch whose loads lie more than ECO_BUFFER_SPAN from its
# driver reaches its far loads through a chain of free spare buffers, each
# hop at most ECO_BUFFER_SPAN long, found as the shortest path over the
# spares.
set patch_nets {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
        && ![regexp {_tie_|_tie(hi|lo)_} [$net getName]]} {
      dict set patch_nets [$net getName] $net
    }
  }
}
# Only loads of the patch move; a base load keeps its net and its timing.
set patch_pins [dict create]
foreach iterm $endpoints {
  dict set patch_pins [$iterm getName] 1
}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    dict set patch_pins [$iterm getName] 1
  }
}
set buffers [free_spares buf]
set chains 0
set chain_buffers 0
set chain_report {}
dict for {name net} $patch_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$net getBTermCount] > 0} {
    continue
  }
  set source [centre [$driver getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $patch_pins [$iterm getName]]
        && [distance $source [centre [$iterm getInst]]] > $span} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]

  # Dijkstra from the driver over the free buffers to the far loads
  set cost [dict create source 0]
  set previous [dict create]
  set open [list source]
  set best ""
  set best_cost 0
  while {[llength $open] > 0} {
    set current [lindex $open 0]
    foreach node $open {
      if {[dict get $cost $node] < [dict get $cost $current]} {
        set current $node
      }
    }
    set open [lsearch -all -inline -exact -not $open $current]
    set here [expr {$current eq "source" ? $source : [centre $current]}]
    set reach [distance $here $target]
    # Each buffer costs a hop's length, so fewer stages win on equal wire.
    if {$current ne "source" && $reach <= $span
        && ($best eq "" || [dict get $cost $current] + $reach < $best_cost)} {
      set best $current
      set best_cost [expr {[dict get $cost $current] + $reach}]
    }
    foreach buffer $buffers {
      set step [distance $here [centre $buffer]]
      set reached [expr {[dict get $cost $current] + $step + $span}]
      if {$step > $span || ([dict exists $cost $buffer] && [dict get $cost $buffer] <= $reached)} {
        continue
      }
      dict set cost $buffer $reached
      dict set previous $buffer $current
      lappend open $buffer
    }
  }
  if {$best eq ""} {
    puts "no chain of spare buffers reaches the far loads of $name"
    continue
  }
  set chain {}
  for {set node $best} {$node ne "source"} {set node [dict get $previous $node]} {
    set chain [linsert $chain 0 $node]
  }
  set upstream $net
  set index 0
  foreach buffer $chain {
    set downstream [odb::dbNet_create $block "${name}_eco_buffer_$index"]
    if {$downstream eq "NULL"} {
      error "cannot create the net ${name}_eco_buffer_$index"
    }
    incr index
    take_spare $buffer $upstream $downstream
    append spare_map "\nuse [$buffer getName] [$downstream getName]"
    set upstream $downstream
    set buffers [lsearch -all -inline -exact -not $buffers $buffer]
  }
  foreach iterm $far {
    reconnect $iterm $upstream
  }
  incr chains
  incr chain_buffers [llength $chain]
  lappend chain_report "$name [llength $far] loads [expr {[distance $source $target] / $dbu}] um: [lmap buffer $chain {$buffer getName}]"
}
puts "long nets buffered: $chains with $chain_buffers spare buffers"
puts [join $chain_report "\n"]

# FANOUT
# A net with more loads than ECO_MAX_FANOUT, the kit's Liberty limit, hands
# groups of its loads to free spare buffers, each group to the buffer nearest
# its loads, until its driver is within the limit. Patch loads go first; base
# loads follow only where the patch has too few. Antenna diodes are not loads,
# as in sign-off's electrical check. Only nets that the patch touches can be
# over, since the base meets the limit.
set max_fanout $::env(ECO_MAX_FANOUT)
set fanout_report {}
set fanout_buffers 0
set fanout_left {}

proc is_load {iterm} {
  return [expr {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)}]
}

# Moves groups of the loads in $candidates behind spare buffers while the
# net's load count is over the limit; returns the new count.
proc split_loads {net candidates count} {
  upvar buffers buffers spare_map spare_map taken taken fanout_buffers fanout_buffers index index
  set block [ord::get_db_block]
  set limit $::env(ECO_MAX_FANOUT)
  set name [$net getName]
  while {$count > $limit && [llength $candidates] > 1 && [llength $buffers] > 0} {
    # A local group: the load farthest from the driver and the loads nearest
    # it, behind the free buffer nearest the group. A group around the mean of
    # loads spread over the die put one buffer 881 um from its loads.
    set source [centre [[$net getFirstOutput] getInst]]
    set seed [lindex $candidates 0]
    foreach iterm $candidates {
      if {[distance $source [centre [$iterm getInst]]] > [distance $source [centre [$seed getInst]]]} {
        set seed $iterm
      }
    }
    set seed_place [centre [$seed getInst]]
    set ranked [lsort -command [list apply {{place first second} {
      expr {[distance $place [centre [$first getInst]]] - [distance $place [centre [$second getInst]]]}
    }} $seed_place] $candidates]
    set moved [expr {min($limit, [llength $candidates], $count - $limit + 1)}]
    set sum_x 0
    set sum_y 0
    foreach iterm [lrange $ranked 0 [expr {$moved - 1}]] {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set target [list [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]]
    set nearest [lindex $buffers 0]
    foreach buffer $buffers {
      if {[distance $target [centre $buffer]] < [distance $target [centre $nearest]]} {
        set nearest $buffer
      }
    }
    set downstream [odb::dbNet_create $block "${name}_eco_fanout_$index"]
    if {$downstream eq "NULL"} {
      error "cannot create the net ${name}_eco_fanout_$index"
    }
    incr index
    take_spare $nearest $net $downstream
    append spare_map "\nuse [$nearest getName] [$downstream getName]"
    foreach iterm [lrange $ranked 0 [expr {$moved - 1}]] {
      reconnect $iterm $downstream
    }
    set candidates [lrange $ranked $moved end]
    set buffers [lsearch -all -inline -exact -not $buffers $nearest]
    set count [expr {$count - $moved + 1}]
    lappend taken [$nearest getName]
    incr fanout_buffers
  }
  return $count
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set patch_loads {}
  set base_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_load $iterm]} {
      if {[dict exists $patch_pins [$iterm getName]]} {
        lappend patch_loads $iterm
      } else {
        lappend base_loads $iterm
      }
    }
  }
  set count [expr {[llength $patch_loads] + [llength $base_loads] + [$net getBTermCount]}]
  if {$driver eq "" || $count <= $max_fanout} {
    continue
  }
  set before $count
  set index 0
  set taken {}
  set count [split_loads $net $patch_loads $count]
  if {$count > $max_fanout} {
    set rest {}
    foreach iterm [$net getITerms] {
      if {[is_load $iterm] && ([[$iterm getInst] getName] ni $taken)} {
        lappend rest $iterm
      }
    }
    set count [split_loads $net $rest $count]
  }
  lappend fanout_report "[$net getName] $before loads, now $count: $taken"
  if {$count > $max_fanout} {
    lappend fanout_left "[$net getName] $count"
  }
}
puts "nets over the fanout limit: [llength $fanout_report], spare buffers taken: $fanout_buffers, left over: [llength $fanout_left]"
puts [join $fanout_report "\n"]
estimate_parasitics -placement

# HOLD
# An endpoint of the patch below the hold target takes the nearest free
# spare delay cell in front of its pin, if its setup slack keeps the reserve
# that the flow's hold repair keeps.
set delays [free_spares delay]
set hold_fixes {}
set setup_reserve $::env(ROUTE_HOLD_SETUP_RESERVE)
foreach iterm $endpoints {
  set pin [get_pins [$iterm getName]]
  if {[get_property $pin slack_min] >= $hold_target || [llength $delays] == 0} {
    continue
  }
  if {[get_property $pin slack_max] < $setup_reserve} {
    lappend hold_fixes "[$iterm getName] left: setup slack [format %.3f [get_property $pin slack_max]]"
    continue
  }
  set place [centre [$iterm getInst]]
  set nearest [lindex $delays 0]
  foreach delay $delays {
    if {[distance $place [centre $delay]] < [distance $place [centre $nearest]]} {
      set nearest $delay
    }
  }
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block "[$net getName]_eco_hold_[llength $hold_fixes]"]
  take_spare $nearest $net $delayed
  append spare_map "\nuse [$nearest getName] [$delayed getName]"
  reconnect $iterm $delayed
  set delays [lsearch -all -inline -exact -not $delays $nearest]
  estimate_parasitics -placement
  lappend hold_fixes "[$iterm getName] [$nearest getName] hold [format %.3f [get_property $pin slack_min]] setup [format %.3f [get_property $pin slack_max]]"
}
puts "hold fixes with spare delay cells: [llength $hold_fixes]"
puts [join $hold_fixes "\n"]

report_patch 4_timing
set handle [open $report_dir/4_timing.txt w]
puts $handle "long nets buffered: $chains with $chain_buffers spare buffers"
puts $handle [join $chain_report "\n"]
puts $handle "nets over the fanout limit: [llength $fanout_report], spare buffers taken: $fanout_buffers, left over: [llength $fanout_left]"
puts $handle [join $fanout_report "\n"]
puts $handle "hold fixes with spare delay cells: [llength $hold_fixes]"
puts $handle [join $hold_fixes "\n"]
close $handle
set handle [open $flow_dir/4_spare_map.txt w]
puts $handle $spare_map
close $handle
if {[llength $fanout_left] > 0} {
  error "nets still over the fanout limit of $max_fanout: $fanout_left"
}
write_db $flow_dir/4_timing.odb
