source $::env(FLOW_SCRIPTS)/load_corners.tcl
source $::env(FLOW_SCRIPTS)/eco/fill.tcl
read_db $flow_dir/4_clock.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/margins.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
source $::env(FLOW_SCRIPTS)/wire_rc.tcl
set_clock_wire_layer $::env(CTS_MIN_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# NEW CELLS
set new_names [dict create]
set handle [open $flow_dir/eco_changes.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(added|cell) (\S+)$} $line -> kind name]} {
    dict set new_names $name 1
  }
}
close $handle

# REPAIR OF THE NEW LOGIC
# Nets without a new pin are held, so the repair buffers only nets of the
# patch. Setup is then repaired by sizing with every base cell held too, so
# only new cells change; a base driver may still be sized for its new loads.
# The new wires are estimated from placement.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set base_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend base_cells $inst
  }
}
puts "nets held: [llength $held_nets]"
estimate_parasitics -placement
report_corners 4_size_before
repair_design

set held_cells {}
foreach inst $base_cells {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
repair_timing -setup -sequence sizeup,swap -setup_margin 0 -max_passes $::env(ROUTE_SETUP_PASSES)
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGALIZE THE NEW CELLS ONLY
# Buffers of the repair and resized new cells find their places with every
# base cell locked. The base cells are known by name, since fill near the
# new cells goes first.
set base_names [dict create]
foreach inst $base_cells {
  dict set base_names [$inst getName] 1
}
set moving {}
foreach inst [$block getInsts] {
  if {![dict exists $base_names [$inst getName]]} {
    lappend moving $inst
  }
}
puts "fill cells removed: [remove_fill_near $moving]"
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners 4_size
write_db $flow_dir/4_size.odb
