source $::env(FLOW_SCRIPTS)/eco/fill.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NEW CELLS
set new_cells {}
set handle [open $eco_dir/eco_changes.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(added|cell) (\S+)$} $line -> kind name]} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend new_cells $inst
    }
  }
}
close $handle
puts "new cells to place: [llength $new_cells]"

# FILL NEAR THE NEW CELLS
puts "fill cells removed: [remove_fill_near $new_cells]"

# LEGALIZE THE NEW CELLS ONLY
# Every other placed cell is locked, so the detailed placer moves only the
# new ones, and gets its old status back afterwards.
set seeds [dict create]
foreach inst $new_cells {
  dict set seeds [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $seeds [$inst getName]]} {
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

# DISTANCE FROM THE SEEDS
set total 0.0
set longest 0.0
foreach inst $new_cells {
  lassign [dict get $seeds [$inst getName]] seed_x seed_y
  lassign [$inst getLocation] x y
  set distance [expr {double(abs($x - $seed_x) + abs($y - $seed_y)) / $dbu}]
  set total [expr {$total + $distance}]
  set longest [expr {max($longest, $distance)}]
}
puts [format "new cells moved from their seeds: mean %.1f um, largest %.1f um" \
  [expr {$total / max(1, [llength $new_cells])}] $longest]
write_db $eco_dir/3_place.odb
